##################################
RTL and hand-off defects mended
##################################

.. sectnum::
   :suffix: .

========
Overview
========

Five defects of the RTL and one of the hand-off were mended in one change of
the design, which changed the netlist that both databases share. Each RTL
defect has a sequence in the testbench that fails on the RTL of release 1.1
(commit ca7acc0) and passes on the mended RTL. The sign-off command allows
twelve testbench runs, so the new sequences run at the end of existing runs,
each from a core reset: ``test=resets`` for the first three defects,
``test=credits`` for the fourth and ``test=multibucket`` for the fifth.

The table below gives each defect's figure before and after the mend. The
figures before come from the same sequences on the release 1.1 RTL, and the
figures after from the simulator's runs of the mended RTL.

=======================================  ==============================  ==============================
Figure                                   Release 1.1 RTL                 Mended RTL
=======================================  ==============================  ==============================
two-cycle reset of an idle block:        edges R+5 to R+12               none before the walk ends
fabric credits during the walk
table write offered during that reset    taken at R+6, SLVERR, lost      taken at L+266, OKAY, written
two-cycle reset in mid-traffic:          at edge R (L+2)                 none
dropped header at a home agent
slice request credit count after that    wraps to 0, assertion fires     63
pop abandoned by an AXI reset            log 6 to 5 entries              6 entries kept
table write abandoned the same way       entry written                   entry unchanged
port 1 requests per 500 cycles beside    0 from the second window        151 to 171
port 0's denied flood, 2 buffers
the same, port 0 flooding both channels  0 from the second window        136 to 154
longest wait of a port 0 completion      over 2,994 cycles               622 (bound 1,440)
2-bucket stream into one slice           0.400 headers per cycle         0.499 (749 in 1,500 cycles)
3-bucket stream into one slice           0.286 headers per cycle         0.333 (500 in 1,500 cycles)
=======================================  ==============================  ==============================

=====================
Causes and mends
=====================

Short core reset
----------------

The slice registers ``rst_n`` once more than the top's units. Its root gate
enable and its output registers took that local reset, so an idle slice's
gated ``ready`` was cleared only at the second edge of a two-cycle reset, the
top read the stale value once, started the ingress credits and released a
held bus access. The same extra register let ``ha_valid`` load a dropped
header at edge L+1, which the home agent took at edge R and credited. The
output registers, ``ready`` (now on the ungated clock) and the gate enable
take the slice's reset port, and the enable is held by either reset, so the
gate is open from edge R to edge R+2. A queue credit sent at edge L+1 was also
counted by an unreset crossbar register, which the same change removes.

Abandoned bus access
--------------------

The register file started a core-domain operation in its accept state
without looking at the valids at the handshake edge. A master that went into
reset right after ready rose still had its pop or table write carried out.
Both accept states now require the handshake, and an access without one
returns to idle with no effect.

Denied flood at a response port
-------------------------------

Each response port served writeback completions strictly first. A port whose
denied writebacks never ran out held its request completions at the heads of
the shared per-slice landing buffers, which stopped every other port's
completions, filled the request poison queues and so stopped permitted
requests. The port now serves the two classes in turn while both wait, which
bounds every completion (specification, section 7). The message model was
changed the same way and passes.

Multi-bucket rate
-----------------

A further pass takes bank slot t+1 and a new header slot t+2. After a pass,
the next new header left one slot empty, so one slot in five went unused for
2-bucket headers. A queue grant is now made at the same edge as the last
waiting pass of a header, unless a table operation is pending. The pipeline
model was changed the same way and passes, and the lone-header latencies stay
12, 13 and 14 edges.

Hand-off constraints
--------------------

``make handoff`` copied the project's SDC files, which source the sign-off
installation's procedure file and take each port budget's reference register
from the layout loaded. Each database's constraints are now written for each
mode and sign-off corner with the reference registers named, and each file is
read back alone and timed.

=====================
Found on the way
=====================

* The bench's order check had no exception for a table write between two
  denied completions, which the specification allows. A random run met the
  case once the arbiter changed (``test=random``, seed 1, a TBL_CMD write
  accepted at cycle 5674 and answered at 5696), and the check now follows the
  specification.
* A core-domain access whose handshake completes by edge L+3 of a core reset
  still ends with SLVERR, because the bus side learns of the reset through
  registers on ``axi_clk``. The interface description now states this window.
* Every run in the four-state simulator reports three start-up failures of
  the assertion at ``mfw_clk_rst.sv`` line 137 before reset has acted, so the
  simulator exits with 1 even on ``BENCH PASS``. The simulator's script reads
  the last line, and Verilator, which sign-off uses, does not report them.
  They were present in release 1.1 and are not mended.

==============================
Layout of the mended netlist
==============================

Both databases were built again from the mended RTL. Both slices are signed
off, and both tops are still open, so release 1.1 remains the signed-off
release. The figures below come from the builds named in the
table, at eight threads unless stated.

=====================  =============================  =====================================
Level and commit       Run                            Result
=====================  =============================  =====================================
base slice, 6bb2fab    whole sign-off, clean clone    SIGNOFF FAIL, ``clocks``: 63.2 ps at
                                                      23 register clock pins at the typical
                                                      corner, against 60
base slice, ca7b204    whole sign-off, clean clone    SIGNOFF PASS, setup +30.4 ps, hold
                       (run at 9c3620e)               +7.6 ps
refit slice, 6bb2fab   flow to GDS, four threads      19 router violations left, 12 shorts
                                                      on M6 over the segment SRAM
refit slice, ca7b204   flow to GDS                    236 router violations left
refit slice, 9c3620e   whole sign-off, clean clone    SIGNOFF PASS, setup +19.1 ps, hold
                                                      +7.2 ps, no router violation
base top, 9c3620e      whole sign-off, clean clone    SIGNOFF FAIL, ``electrical``: data
                                                      slew up to 243.4 ps on three pins,
                                                      ``slack``: shift hold -6.5 ps
base top, ad94c18      ECO with a shift round and a   ``slack`` and ``electrical`` pass,
                       slew round, two groups of      setup +12.7 ps, hold +6.4 ps
                       sign-off
refit top, 9c3620e     flow to GDS with the ECO       setup -6.0 ps (``ha5_wb_credit``),
                                                      clock slew 176.8 ps at
                                                      ``clock_branch_twin_0``
=====================  =============================  =====================================

The slice's gated branch of one writeback queue entry had its registers
spread over 46 um under one BUFx10, which read 78 ps at the slow corner in
the flow and 63.2 ps at the typical corner in sign-off. The clock tree now
aims at 60 ps at the register pins (``-max_sink_slew``), for 36 more clock
buffers.

In the refit, whose logic band is 1.9 um lower, about 600 nets crossed the
segment SRAM, because the placer put each queue and the verdict on both sides
of it. Global routing filled 136% of what detailed routing can over the SRAM.
Two changes of the placement density and of the SRAM's orientation left it
at 136% and 137%, and inclusive regions either side of the SRAM left no rows
for the other cells. With the SRAM 5.6 um from the west edge only the port
nets cross it, global routing fills at most 119%, and the router leaves no
violation.

At the base top, the two func rounds of the ECO left 6.5 ps of shift hold
at three scan inputs of the log and three data nets beside the register file
whose wires the router had detoured to 111 um. A shift round and a slew
round, as on the refit top, repair both, and sign-off's ``slack`` and
``electrical`` groups then pass. The flow's own report still reads 111.7 to
130.6 ps on the trunk net ``clknet_4_1_0_clk`` (a BUFx8 over 137 um), which
sign-off's extraction did not flag. The refit top was not analysed further,
and neither top has passed a whole sign-off on the mended netlist.
