=============================================
Slice clock tree and global route, first pass
=============================================

.. sectnum::
   :suffix: .

The slice was taken from its placement (run slice-3, +32.1 ps) through the
clock tree and into global routing. The tree closes at 714 ps with the
memories clocked at the registers' latency, but global routing overflows in
both placements tried, so detailed routing, the GDS and a routed sign-off
were not reached. Timing is the slow corner (SS, 0.63 V, 100 C) with 5%
derates and wires estimated from the placement, unless a line says
otherwise.

What ran
========

The targets below were run in this order. ``slice-cts`` works on the
placement that ``slice-place`` left, and the other targets on the variant
``routed``, which is floorplanned and placed again with the lane channels
open (section 3).

==================  ========================================================
Target              Result
==================  ========================================================
slice-cts (7 runs)  tree and repair on the CI placement, last run kept
slice-grt           global route of run 6, while the target still read
                    the CI placement, stopped by GRT-0116 (overflow)
slice-route-place   variant placement, +34.2 ps
slice-route-cts     variant tree and repair, +24.4 ps in the flow
slice-grt           stopped by GRT-0116 (overflow)
==================  ========================================================

Clock tree
==========

Cause
-----

The first tree on the current placement missed by 46.8 ps after repair and
took 2,187 hold buffers. The worst path started at the segment memory, which
was clocked 150 ps after the registers that read it.

::

  75.4  348.3 ^ clkbuf_5_0__f__06078_/Y (BUFx2_ASAP7_75t_R)
 142.3  490.6 ^ memory_clock_buffer_8/Y (BUFx2_ASAP7_75t_R)
   2.1  492.7 ^ u_segment_ram.u_ram/clk (fakeram7_256x32)
 239.8  732.5 v u_segment_ram.u_ram/rd_out[0] (fakeram7_256x32)
 ...
 -46.8  slack (VIOLATED)  u_seg_lookup.stage_bucket[3]$_DFFE_PP_/D

The hook that hangs each memory on the register tree copied the nearest
leaf buffer beside the memory's clock pin. The copy kept the leaf's size,
so a BUFx2 drove the pin's 23 fF at a slew of 195 ps, and the walk counted
buffers that feed only clock gates as leaves, which sit one or two levels
higher. The memories were therefore clocked anywhere from 200 to 490 ps,
against 317 to 354 ps at the registers.

Fix
---

``flow/clock_tree_post.tcl`` now takes only leaves that clock registers
themselves, places a BUFx12f twin fed from the leaf's input net, and swaps a
small buffer driving that net for a BUFx12f. A net feeds four twins at most,
and the segment memory chooses first. The runs compare as follows.

=============================  ==========  ==========  ==========
Figure                         Run 1       Run 2       Run 6
=============================  ==========  ==========  ==========
Twin                           leaf size   BUFx12f     BUFx12f
Feed net swapped up            no          no          yes
Worst setup slack (ps)         -46.8       -35.1       -4.6
Total negative slack (ps)      -606.0      -335.1      -25.7
Hold buffers                   2,187       2,055       1,637
Segment memory clock (ps)      493         477         366
Bank clocks (ps)               200-491     not read    291-364
Slew at the segment pin (ps)   146         34          31
Slew on the twin's feed (ps)   111         223         under 75
=============================  ==========  ==========  ==========

Memory clocks are the late arrival, and the bank range runs from the
earliest early arrival to the latest late one. Run 7, with the script as it
now stands, repeated run 6 exactly.

Run 6 misses only on the gating checks of the input stage, from
``in_req_valid`` and ``in_wb_valid`` to the enables of their clock gates
(-4.6 ps), which the tree clocks about 150 ps ahead of the registers. Its
tree builder reported a latency of 317 to 354 ps with 37 ps of skew, root
gate included. SLVT is 19.5% of 19,949 cells. In a session with the slow
corner alone, as sign-off times it, the same database reads -8.0 ps on the
``ha_hdr`` outputs and +1.5 ps of hold, since the port budgets then count
from another register.

Global route
============

CI placement
------------

Global routing of run 6 ended with 59,975 gcell edges over capacity, M6 at
104% and M4 at 74%:

::

  [WARNING GRT-1285] 1047 nets must cross the edge of the area from (0.0, 0.0)
  to (135.1, 46.2) um, but at these settings the router counts 493 tracks
  across it, so the route can't finish.

The memories block M1 to M4, and two banks fill 43.2 um of the slice's
46.17 um, so only M6 runs east to west across a bank column. A count of the
signal nets that span each column gave 1,045 at x = 108 um, and the read data
of every bank among them. The lanes' raw registers, which the specification
puts beside their banks, stood at x = 189 um, east of all the banks.

The platform's macro halo (``MACRO_PLACE_HALO`` of 10 um) soft-blocks 9.5 um
around each memory during global placement. The macro placement log reads
``cells keep off the fixed macros by their halos, up to 9.5 um``, and in each
25.8 um lane channel only 6.9 um were left, so the placer put the lane logic
at the east edge.

Channels opened
---------------

The variant ``routed`` keeps cells off the memories by the rows' halos
alone (``SLICE_OPEN_CHANNELS`` in ``config.mk``). The placement and tree
improved, and overflow fell by 28%, but the route still did not fit.

=============================  ==============  ==============
Figure                         CI placement    Channels open
=============================  ==============  ==============
Setup slack, placement (ps)    +32.1           +34.2
Logic cells, placement         17,928          17,490
Setup slack, tree, flow (ps)   -4.6            +24.4
Hold buffers                   1,637           1,702
Tree latency (ps)              317-354         308-348
Tree skew (ps)                 37.2            40.2
SLVT share                     19.5%           15.4%
Overflow, gcell edges          59,975          42,993
M6 use                         104%            89%
Nets across a column           1,047           897
Tracks across it               493             489
=============================  ==============  ==============

In a one-corner session of the variant's tree, as sign-off times it, setup
is +0.2 ps (``u_wb_queue`` to the segment memory's address) and hold +16.3
ps. At x = 131.7 um, 818 signal nets cross. Of these, 256 are the read data
of banks 0 to 3 going east to the table read-back multiplexer in
``u_tbl_port`` (``capture_codeword <= bank_codeword[access_bank]``), which
takes all eight banks' 64 bits in one place, and 64 are ``tbl_rdata`` on its
way back west. The rest are the header, poison records, grants and
home-agent data that cross the slice by design. With the layer adjustment
set to 0 for a trial, 14,622 edges were still over, by one track each.

The picture ``mfw_slice_route.png`` shows the variant after its tree, the
last stage that passed, with the lane logic now in both channels.

Lane regions
------------

Holding each lane's registers in its channel by an inclusive region made the
routing worse, since their logic stayed east (-208 ps at placement and up to
2,344 nets across a column). With the decode and compare cones added, the
regions did not fit beside the 9.5 um halos (GPL-0301). With the channels
open they placed at +2.9 ps, but the read-back multiplexer then spread over
the whole slice and up to 1,413 nets crossed a column. The script was
dropped.

Sign-off
========

``signoff run signoff/mfw_slice.toml -j 8`` ran on the state above, without
``build/mfw_slice/final.def``. It gave this verdict:

::

  SIGNOFF FAIL mfw_slice (not signed off): 6 passed; failed: gatesim, equiv,
  rtl, structure, crossings, placement, macros, grid, routing, antenna, power,
  ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
  constrained, exceptions, record

Lock, size, design, bench, coverage and mutants passed. Every layout and
timing group, with equiv, rtl, structure and crossings, stopped on the
missing file:

::

  ERROR routing      0 of 1 items passed, 0 s
          error run: files.def: there is no file build/mfw_slice/final.def

The gate-level simulation of the synthesized netlist failed in all 13 tests
at the first cycles:

::

  FAIL  gatesim      0 of 13 items passed, 210 s
          fail synth/test=basic: fails from seed1, seed2, seed3, ones: BENCH FAIL,
          after: ERROR cycle 1: home agent 0 got a writeback header with no credit

``record`` failed because ``runs/signoff.csv`` has no row for the slice yet.

Open
====

* The slice does not route at M6 in its floorplan. The read-back multiplexer
  alone takes about two thirds of the M6 tracks across a bank column. It
  could be fed from the lanes' raw registers in a chain along the slice, or
  the banks could leave a horizontal gap for M2 and M4. Both change the RTL
  or the floorplan.
* The variant's twin inputs see up to 82 ps of clock slew (limit 75), where
  four twins share one feed net.
* The gating checks of the input stage (-4.6 ps on the CI placement) were
  left to the repair at global route, which never ran.
* Detailed routing, fill, the GDS and the extracted timing of both modes at
  both corners did not run, so the ``slice-route`` and ``slice-final``
  targets are untested. Their timing script ran once on the variant's tree
  with estimated wires in place of the SPEF: func at the fast corner read
  +137.9 ps of setup and +9.7 ps of hold, and 40 ps of register skew.
* The gate-level failure at cycle 1 was not diagnosed.
