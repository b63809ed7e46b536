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
* Every run in the four-state simulator reported three start-up failures of
  the AXI output force's assertion in ``mfw_clk_rst.sv``, at the first three
  ``clk`` edges. The divider's registers have no reset and stay unknown until
  the reset pins have been sampled, so the assertion's terms were unknown
  there. The simulator exited with 1 even on ``BENCH PASS``, and its script
  read only the last line; Verilator, which sign-off uses, keeps no unknown
  values. The assertion now fails only on a change that it sees with known
  terms, by case equality, and the script fails a run whose simulator exits
  with anything but 0 (``make bench-four-state``, in ``make ci`` and
  ``make signoff``). A first form with ``$isunknown`` failed sign-off's
  ``design`` check (a system task outside an assertion), and the mutant
  generator's reader could not elaborate it. All twelve runs pass with the
  mend and failed without it. With the output force allowed to change
  outside the phase cycle, ``test=resets`` fails the assertion three times,
  and the script fails the run. The top's synthesized netlist is the same,
  byte for byte, as release 1.3's, and sign-off's ``design``, ``bench``,
  ``coverage`` and ``mutants`` groups pass with the same mutant scores.

==============================
Layout of the mended netlist
==============================

Both databases were built again from the mended RTL. The runs below led to
release 1.2 (the last section), in which all four levels are signed off.
The figures below come from the builds named in the table, at eight
threads unless stated.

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
``electrical`` groups then pass.

==========================
Clock trees of both tops
==========================

The runs below came after the clean-clone run of 9c3620e, at eight threads,
each from the routed database of the stage before the change.

=============  ============================================  ======================================
Run            Change                                        Result (flow's final report, slow
                                                             corner; hold at the worse corner)
=============  ============================================  ======================================
top-22         base ECO may grow small clock buffers         setup +8.6 ps, hold +7.4 ps, clock
               (BUFx2 to BUFx8 to BUFx12f), at 4a2033d       slew 84.6 ps at most (130.5 before);
                                                             sign-off's ``slack`` and
                                                             ``electrical`` pass, setup +7.6 ps,
                                                             hold +6.4 ps
refit-top-16   split drivers halfway between their input's   setup +11.8 ps, hold +9.5 ps, clock
               driver and their half's centre, on the refit  slew 92.1 ps at the twin's input;
               netlist of 9c3620e                            sign-off's ``slack`` and
                                                             ``electrical`` pass, setup +11.7 ps,
                                                             hold +9.2 ps
refit-top-17   as refit-top-16, and nets of any buffer       setup +7.4 ps, hold +9.3 ps, clock
               split beyond 100 um, from the root down       slew 87.1 ps on the first-level net
refit-top-18   as refit-top-16, and nets of any buffer       setup -12.6 ps (``ha6_hdr[30]``),
               split beyond 75 um, from the root down        hold +9.2 ps, no clock slew over 75 ps
refit-top-19   refit-top-16's scripts on the refit netlist   setup +13.0 ps, hold +7.4 ps, clock
               of top-22 (4a2033d, the whole chain)          slew 75.2 ps at most; sign-off's
                                                             ``slack`` and ``electrical`` pass,
                                                             setup +19.5 ps, hold +7.4 ps
top-23         base ECO with two port rounds against         setup +15.0 ps, hold +7.4 ps, clock
               budgets 23 ps later, the first taking out     slew 84.6 ps; sign-off's ``slack``
               hold-cell chains of home-agent outputs        and ``electrical`` pass, setup
               (4e62390)                                     +14.2 ps, hold +6.4 ps; flat setup
                                                             -2.4 ps, hold -1.4 ps
refit-top-20   refit-top-19's scripts on the refit netlist   setup -21.3 ps, clock slew 137.0 ps
               after the base's port rounds, without the
               hold-cell step
=============  ============================================  ======================================

At the base top the tree left a BUFx8 driving five loads over 137 um of
wire, and the flow read 111.7 ps at its output and 130.5 ps at its far load,
against the SDC's 75 ps for clock pins. Sign-off holds every pin to the
specification's 150 ps and did not flag it. The ECO rounds now let such a
buffer grow, as the refit slice's round does.

In the refit top of 9c3620e (refit-top-15) the tree builder drove two
level-3 buffers from a level-2 buffer at y = 143 um, one at y = 29 um and
one at y = 226 um whose three loads reached 118 um. The split of long BUFx24
branches before global route put the twin at the centre of its half, at
y = 301 um, so the level-2 net ran 313 um to it. Sign-off read 182 ps at the
twin's input against 150 and 141 ps through the twin, and the north half of
the top's registers came so late that their mean arrival, to which the port
budgets refer, left -4.0 ps on ``ha5_wb_credit`` into slice 5. With each
split driver halfway between its input's driver and its half's centre, both
nets share the distance (refit-top-16). Splitting more nets (refit-top-17
and -18) moved the slices' clock pins against the budgets' reference
registers; refit-top-18 met the SDC's 75 ps on every clock pin but left
-12.6 ps on home-agent outputs, which the top's own cells cannot repair, so
neither was kept.

The refit netlist is the base top's ECO database without its buffers and
tree, and the base ECO's new sizes changed 319 of its cells between
refit-top-16 and -19. Refit-top-19 is the whole chain at 4a2033d.

Flat timing of top-22 with the slices (sign-off's extraction of both
levels, slow corner) read -21.1 ps of setup on slice outputs to the home
agents, 86.6 ps of clock transition and -0.4 ps of hold at fabric inputs.
The flat mean clock arrival, from which the port budgets count, stood
22.6 ps before the top's own registers' mean, and each failing output path
held four hold cells and a hold cell as port buffer from the repair after
the tree, where the routed top alone read 72 to 77 ps of hold at the fast
corner and flat timing 91 ps. Two port rounds in the base ECO, as on the
refit top, against budgets 23 ps later, took flat setup to -9.4 ps; taking
out, in the first of them, every hold-cell chain whose port keeps 15 ps
plus 12 ps a cell of hold (2,087 cells, of which the hold repair put one
back) took it to -2.4 ps on one fabric credit output (top-23). The base's
flat clock transition, 86.7 ps at a level-4 buffer's input, and its flat
hold, -1.4 ps at three fabric inputs, stay open.

The base's port rounds changed the refit netlist again, and the refit top
built on it read -21.3 ps and 137.0 ps of clock slew (refit-top-20). The
refit top now starts from the base ECO's database before the port rounds,
which gives refit-top-19's netlist byte for byte. Flat timing of
refit-top-19 reads -12.8 ps on ``ha5_hdr[30]`` and five more slices' bit 30,
whose path inside the refit slice leaves a late verdict register through
222 ps of the slice's own buffers, and 76.7 ps of clock transition; both
are listed.

=============
Release 1.2
=============

``make signoff`` in a clean clone of commit 4e62390 took 2 h 4 min at eight
threads for the layouts and twelve jobs for the whole sign-offs, and ended
with ``SIGNOFF STEPS PASSED``. Its layouts are those of top-23 and
refit-top-19, whose flow's final reports it reproduced line for line.

=================  ==============================  ======================================
Level              Verdict                         Own checks
=================  ==============================  ======================================
mfw_slice          SIGNOFF PASS, +30.4 / +7.6 ps   scan, four-state, SLVT 19.6%,
                                                   utilization 60.0%
mfw_top            SIGNOFF PASS, +14.2 / +6.4 ps   flat setup -2.4 ps, hold -1.4 ps,
                                                   clock transition 86.7 ps (listed);
                                                   idle power 12.2%, SLVT 16.0%
mfw_slice_refit    SIGNOFF PASS, +19.1 / +7.2 ps   SLVT 23.8%, utilization 63.7%
mfw_top_refit      SIGNOFF PASS, +19.5 / +7.4 ps   flat setup -12.8 ps, clock transition
                                                   76.7 ps (listed); idle power 11.9%,
                                                   pins 0 moved against the base
=================  ==============================  ======================================

A first clean-clone run of 4a2033d, started beside the trials of top-23,
passed the base slice, the base top and the refit slice, and failed the
base's flat timing (-21.1 ps, top-22); its refit top's sign-off was killed
by the machine's memory limit while both runs shared it, and it was
stopped. The pin tables, generated again from the release run, keep every
pin's edge, and 1,321 of the 2,057 signal pins moved along their edges
against release 1.1. The pictures ``mfw_top_route.png``,
``mfw_top_small.png``, ``mfw_slice_route.png`` and
``mfw_top_refit_route.png`` are this run's.

``make ci`` in a clean clone of b43de24 (57 min) failed at the project's own
equivalence check of the base top's final netlist (``top-equiv-final``):
the prover ended INCONCLUSIVE, having found no relation between the
registers (676 without a partner, the clock gates among them). Sign-off's
``equiv`` and ``rtl`` groups passed on the same layout in the release run.
The next section finds the cause.

=====================================
Equivalence of the top's netlists
=====================================

The runs below proved netlists of the release build of 4e62390 (the
clean clone's databases, unchanged) against the RTL with the project's
equivalence script, each on three or four threads. "Exit 2" is the
prover's INCONCLUSIVE verdict, no relation found between the registers,
after 12 to 13 minutes each time.

==================================================  =========================
Netlist                                             Result
==================================================  =========================
synthesized                                         equivalent, 12 s
placed                                              exit 2
routed, before the ECO                              exit 2
ECO after round 4 (the refit top's start)           exit 2
ECO after round 6, and final (round 7)              exit 2
placed, every scan flip-flop written as plain       equivalent, 9 s
placed, those of the register file and the clock    equivalent, 49 s
and reset unit written as plain
placed, those of the clock and reset unit only      exit 2
placed, all but those two units                     exit 2
placed, the register file's scan inputs fed from    equivalent, 71 s
each flip-flop's own data input
placed, every scan input tied low                   exit 2
placed, the job's crossings at best effort          equivalent, 20 s
final, the job's crossings at best effort           exit 2
final, the register file's and the clock and reset  equivalent, 66 s
unit's scan inputs fed from their data inputs,
crossings at best effort
final, every scan flip-flop written as plain,       equivalent, 12 s
crossings at best effort
==================================================  =========================

The ECO's port rounds and the hold-cell step were therefore not the cause,
as the previous section had supposed; the check fails from the placed
netlist on. The cause is the scan flip-flops of the register file, which
run on the divided AXI clock: the prover does not settle them while their
scan input stays live in its model, even with ``scan_en`` held at 0.
Every ``SE`` pin of the top's 17,420 scan flip-flops and 676 clock gates is
driven from ``scan_en`` through buffers alone. ``make ci`` last passed at
06fc332, before the register file's handshake mend.

The equivalence script now writes, in the copy of the top's netlist that is
proved, each scan flip-flop whose ``SE`` comes from ``scan_en`` through
buffers alone as the plain flip-flop of its flavour without ``SE`` and
``SI``. The library's next state of both is ``!D`` with ``SE`` at 0. Any
other ``SE`` is kept, so the proof still sees it. The scan chains are
checked by the scan flush. The slice is proved on its netlist as written.
With it, at 4e62390 on three threads:

==================================================  =========================
Netlist                                             Result
==================================================  =========================
top, placed                                         equivalent, 12 s
top, final (ECO)                                    equivalent, 13 s
slice, final (not reduced)                          equivalent, 20 s
top, final, ``SE`` of ``u_regfile.arready_q`` tied  not equivalent (exit 1),
high in a copy                                      ``axi_arready``, 12 s
==================================================  =========================

``make ci`` in a clean clone of cd07d2f, with an empty home folder, then
passed in 47 min 45 s. Its layouts of both base levels were the release
build's: the final netlists that it proved have the same SHA-256 as those
written from the clean-clone build of 4e62390. Its top's final netlist was
equivalent in 13 s.

=====================================
Flat timing of release 1.2, repaired
=====================================

Release 1.2 met each level alone but missed five flat-timing targets that
release 1.1 had met or come close to (``make signoff`` at 4e62390, flat
timing on sign-off's extraction, slow corner):

==============================  ==============  ===============================
Figure                          Release 1.1     Release 1.2
==============================  ==============  ===============================
base setup                      +6.0 ps         -2.4 ps at ``fab1_wb_credit``
base hold, func                 +7.3 ps         -1.4 ps at three fabric inputs
base clock transition           69.9 ps         86.7 ps
refit setup                     -1.3 ps         -12.8 ps on ``ha*_hdr[30]``
refit clock transition          74.3 ps         76.7 ps
==============================  ==============  ===============================

Causes read
-----------

* Mean clock arrival. Every port budget counts from the mean clock arrival
  at the registers timed: alone, the top's own; flat, the top's 17,419 and
  the slices' 44,080 together. The tree builder balances a slice's clock
  pin against the latency of its view, and the slices' registers came
  before the top's: flat timing of release 1.2 on the flow's extraction
  put the flat mean 22.1 ps before the top's own in the base, and flat
  timing on sign-off's extraction put it 13.6 ps before it in the refit. The ECO's
  port rounds repaired outputs against a fixed 23 ps (base) or 20 ps
  (refit) and inputs against nothing.
* Clock reconvergence. Flat, the register that the budgets count from
  stands in a slice copy, whose clock path shares only the tree's first
  stages with a top register's, so flat timing gives a top port path less
  clock reconvergence credit than the top alone does.
* Refit slice outputs. ``ha_hdr[30]`` leaves a verdict register that the
  slice's tree clocks late, and the slice met the port against its own
  400 ps with +15.0 ps, where flat timing read -12.8 ps.
* Clock branches. The base top split no long clock branch; the refit top
  split only nets whose driver was already a BUFx24 before global route,
  and the level-4 net at the refit's 76.7 ps had a BUFx12 there, with loads
  95 and 105 um away.
* A slice clock gate. Flat timing also read 76.4 ps in every base slice
  copy, at the far leaf buffer of an ICGx3 driving two leaf buffers over
  88 um; the flow's own report of the slice read 75.4 ps there. Release
  1.2's worst pin hid it.

Runs
----

Each run below ran in a working build at eight threads, from the stage that
its change touched, on the figures of the flow's own extraction unless it
says sign-off's.

=============  ============================================  ======================================
Run            Change                                        Result
=============  ============================================  ======================================
refit-slice-9  refit slice ECO against per-port home-agent   slice alone, flow +13.8 ps against the
               budgets from release 1.2's flat timing        budgets; sign-off's ``slack`` +24.5 /
               (415 to 500 ps)                               +7.2 ps
top-24         base ECO: a branch round after the refit's    flat mean moved 1.7 ps after the
               start, port rounds against 25 ps both ways    top's own; inputs held 25 ps early
                                                             lost setup: top +1.3 ps, flat -2.0 ps
                                                             on fabric inputs, 76.4 ps flat at the
                                                             slice's clock gate
refit-top-21   refit top on refit-slice-9's views, port      the new tree clocked the slices
               rounds against the measured flat offset       55 ps before the top's registers:
               and 3 ps                                      offset 42.0 ps, top -17.1 ps, flat
                                                             -29.7 ps
slice-13       base slice: slew round growing the ICGx3      slice alone +19.3 / +8.0 ps; sign-off
                                                             ``slack`` +29.3 / +7.7 ps
top-25         base top from synthesis on slice-13's views:  slices within 9 ps of the top's mean
               split after the tree, slices' clock pins      after the tree; offset 5.0 ps; top
               aimed at the top's mean, margin 3 ps          +4.6 ps; flat 93.3 ps at an ICGx2
                                                             that a twin loaded
top-26         as top-25, clock gates may grow after the     top +4.8 / +9.5 ps; flat +7.9 /
               refit's start                                 +8.4 ps, 71.5 ps; sign-off's
                                                             ``slack`` -0.3 ps at a clock gate's
                                                             enable, whose input crosses the die
refit-top-22   refit top with the same steps, margin 3 ps    offset 10.5 ps; top +17.3 / +9.9 ps;
                                                             flat -6.0 ps on ``fab3_rsp_hdr[29]``,
                                                             whose reference register in
                                                             ``u_slice6`` gave 4.6 ps of clock
                                                             reconvergence credit
top-27,        margin 10 ps, and a clock gate with less      base: top +13.1 / +9.5 ps; sign-off's
refit-top-23   than the setup margin at its enable takes     ``slack`` +18.1 / +9.3 ps, but
               its clock one buffer later                    ``clocks`` failed: 13 of 1,071 port
                                                             registers over 35.7 ps from the mean,
                                                             the worst 36.9 ps early, all on
                                                             leaves of one gated subtree; flat,
                                                             sign-off's extraction, +5.7 /
                                                             +8.6 ps, 71.7 ps. Refit: top +13.9 /
                                                             +9.9 ps; sign-off's ``slack``,
                                                             ``electrical`` and ``clocks`` pass,
                                                             +19.9 / +9.6 ps; flat +10.3 /
                                                             +5.8 ps, 72.5 ps
top-28         base: each clock net of a port register more  7 leaf nets of that subtree delayed;
               than 25 ps before the mean takes a buffer in  port registers -24.6 to +33.9 ps from
               front of its driver                           the mean in the flow; top +14.6 /
                                                             +9.5 ps; sign-off's ``slack``,
                                                             ``electrical`` and ``clocks`` pass,
                                                             +19.6 / +9.4 ps; flat +11.1 /
                                                             +8.4 ps, 70.2 ps
=============  ============================================  ======================================

The release run below rebuilt top-28 and refit-top-23, and each of its four
layouts' DEFs and final reports equals the working build's.

The refit slice's budgets are generated from release 1.2's tables
(``runs/home_budget/refit_4e62390_*``), with 5 ps over each port's largest
gap; against them the slice as released had 25 ports short, the worst
``ha_hdr[30]`` by 20.0 ps.

=============
Release 1.3
=============

``make signoff`` in a clean clone of commit 5a9fbb5, with an empty home
folder, took 1 h 47 min at eight threads for the layouts and twelve jobs
for the whole sign-offs, and ended with ``SIGNOFF STEPS PASSED``. Its four
final DEFs are those of the working build's slice-13, top-28,
refit-slice-9 and refit-top-23, byte for byte.

=================  ==============================  ======================================
Level              Verdict                         Own checks
=================  ==============================  ======================================
mfw_slice          SIGNOFF PASS, +29.3 / +7.7 ps   scan, four-state, SLVT 19.6%,
                                                   utilization 60.0%
mfw_top            SIGNOFF PASS, +19.6 / +9.4 ps   flat setup +5.0 ps, hold +8.6 ps,
                                                   clock transition 71.7 ps; idle power
                                                   12.7%, SLVT 16.2%, utilization 36.8%
                                                   (listed)
mfw_slice_refit    SIGNOFF PASS, +24.5 / +7.2 ps   SLVT 23.8%, utilization 63.7%
mfw_top_refit      SIGNOFF PASS, +19.9 / +9.6 ps   flat setup +10.3 ps, hold +5.8 ps,
                                                   clock transition 72.5 ps; idle power
                                                   12.0%, SLVT 15.0%, utilization 40.2%
                                                   (listed), pins 0 moved against the base
=================  ==============================  ======================================

Sign-off's port-skew check of the base top read its worst port register
33.8 ps from the mean at the slow corner, against 35.7 ps. The pin tables,
generated again from this run, keep every pin's edge; the top's netlist,
synthesized again on the slice's new views, moved 764 of the 2,057 signal
pins along their edges against release 1.2 (median 2.1 um, at most
29.6 um). The pictures ``mfw_top_route.png``, ``mfw_top_small.png``,
``mfw_top_place.png``, ``mfw_slice_route.png`` and
``mfw_top_refit_route.png`` are this run's.

``make ci`` in a clean clone of 4cd48e8, the documents of this run on the
layouts of 5a9fbb5, with an empty home folder, passed in 38 min 13 s. Its
base top's final DEF is the release run's, byte for byte, and the
project's own equivalence check proved the slice's and the top's final
netlists in 15 s and 10 s.

=============
Release 1.4
=============

Release 1.4 changes one assertion of ``mfw_clk_rst.sv`` and the
four-state simulator's script ("Found on the way"). ``make signoff`` in a
clean clone of commit 9b36cc7, with an empty home folder, took 2 h 4 min
at eight threads and ended with ``SIGNOFF STEPS PASSED``. It now also runs
``make bench-four-state``, whose twelve runs passed.

The synthesized netlists, the four final DEFs and the four GDS files are
release 1.3's, byte for byte, and every figure of the four sign-off reports
equals release 1.3's but the bench's simulation time. The own checks read
the same figures. The excerpts ``signoff_mfw_*.txt`` are this run's, and the
pictures and pin tables stay those of release 1.3, whose layouts these are.

``make ci`` in a clean clone of 6f21745, the documents of this release on
its RTL and scripts, with an empty home folder, passed in 47 min 2 s. Its
steps include the twelve four-state runs, which passed, and its base top's
final DEF is the release run's, byte for byte.
