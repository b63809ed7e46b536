===================================
Top placement at 714 ps, first pass
===================================

1. What ran
===========

``make slice-views top-place top-congestion`` placed the top level with the eight slices as
hard blocks. The slice views are trial views. They were written from the
placed slice before its clock tree (``3_place.odb``), one session a corner,
from the slice's functional constraints without the driving cell, so their
arcs carry ideal clock latency and estimated wires. Every top figure below
rests on them, and through them on the memories' typical-only model, so
every figure is an estimate.

The top was synthesized with the slices as black boxes timed by the slow
view. The flow then ran floorplan, slice placement, rows, taps, power grid,
scan swap, a first global placement, chain stitching, pin placement, global
placement, repair, detailed placement and one setup repair on the legal
placement. Timing is the slow corner (SS, 0.63 V, 100 C) with 5% derates,
wires estimated from the placement and ideal clocks.

Synthesis gave the cells below, of which all but the eight slices are the
top's own.

==================  ========
Kind                Count
==================  ========
All cells           41,024
Own cells           41,016
Flops               17,415
Clock gates         683
Inverters           6,553
Slices              8
==================  ========

The 17,415 scan flops form 12 chains of 1,451 and 1,452 flops.

2. Outline
==========

The slice came out at 223.344 by 46.170 um (171 rows) on the RTL of this
run. The die follows from it.

* width: 60.048 (band) + 223.344 (slice) + 4.320 (strip) = 287.712 um
* height: 10 + 8 x 171 + 7 x 5 + 24 = 1,437 rows = 387.99 um
* aspect ratio (height over width): 1.35

Each slice stands on a multiple of 8 rows (2.16 um), where its M4 pins meet
the top's M4 tracks, so the slice pitch is 176 rows and the channels are
5 rows (1.35 um). The south margin of 24 rows leaves room for the refit,
whose slices of 164 rows and channels of 4 rows keep the same grid
(10 + 8 x 164 + 7 x 4 = 1,350 rows, 94% of 1,437). Rows are cut at the
column's edges, so the top's cells stand only in the band (60.048 um) and
the strip (3.888 um of rows beside the slices' halo).

3. Results
==========

The table lists each placement of this pass. Only the last one matches the
committed scripts.

====  ====================================================  ===========  ==========
Run   Change                                                Worst slack  TNS
====  ====================================================  ===========  ==========
1     first floorplan, scan enable timed in this mode       -348.5 ps    -885.3 ns
1a    same layout, scan enable and scan inputs held         -206.2 ps    -21.6 ns
3     rows cut at the column, density 0.55                  -653.8 ps    -50.7 ns
4     all logic in a band region                            -1163.7 ps   -2484.7 ns
5     no band region, density 0.70                          -322.6 ps    -21.8 ns
6     slice registers in regions beside each slice          -1575.6 ps   -906.9 ns
8     strip fenced for the home-agent port buffers          -541.5 ps    -4.8 ns
10    as 8, port buffers from the allowed cells             +5.1 ps      0
====  ====================================================  ===========  ==========

Run 10 gave these figures.

========================  ============
Figure                    Value
========================  ============
Worst setup slack         +5.1 ps
Total negative slack      0
Worst hold slack          +19.2 ps
Placed own cells          57,849
Own cell area             10,789 um2
Own rows (band, strip)    24,646 um2
Own cells over own rows   43.8%
SLVT share                0%
========================  ============

``signoff run signoff/mfw_top.toml --early build/mfw_top/place.def`` gives
SIGNOFF PARTIAL: lock, taps, sdc, constrained and exceptions pass, and the
two multicycle paths of the output force await the RTL's assertion.

4. Worst paths
==============

The 20 worst paths of ``clk`` group as follows. The ``axi_clk`` paths have
at least 145 ps of slack.

==================================  =====  ========
Start unit -> end unit              Paths  Worst
==================================  =====  ========
u_xbar -> u_slice0                  2      +5.1
``axi_aresetn`` -> u_clk_rst        1      +6.6
u_rsp_merge -> u_rsp_merge          12     +7.8
g_class[1] -> g_class[1]            1      +16.5
g_class[0] -> g_class[0]            1      +16.8
u_vlog -> u_vlog                    2      +19.6
u_tbl_ctl -> u_tbl_ctl              1      +19.7
==================================  =====  ========

The worst of each kind follow (depth in cells, buffers included).

=======  =====  ========================================================================================================
Slack    Depth  Path
=======  =====  ========================================================================================================
+5.1     11     ``u_xbar.g_class[0].g_slice[0].u_arbiter.hdr_q[75]`` -> ``u_slice0/in_req_hdr[75]``
+6.6     1      ``axi_aresetn`` -> ``u_clk_rst.axi_pin_q``
+7.8     17     ``u_rsp_merge.head_port_q[8][1]`` -> ``u_rsp_merge.count_q[1][2]``
+16.5    16     ``g_class[1].g_port[1].u_ingress.steer_valid_q`` -> ``g_class[1].g_port[3].u_ingress.credits_owed_q[3]``
+19.6    18     ``u_vlog.count_q[2]`` -> ``u_vlog.overflow_q[12]``
+19.7    14     ``u_tbl_ctl.tbl_done_q[6]`` -> ``u_tbl_ctl.result_data_q[20]``
=======  =====  ========================================================================================================

The response merge's round robin over sixteen landing buffers (17 to 19
cells), the log's overflow count and the table read-back select are the
deepest logic. The crossbar path to slice 0 is wire from a register that
also serves the other ports' steering registers. ``axi_aresetn`` reaches its
sampling register under its pin through the port buffer alone.

5. Cause and fix
================

Run 1 timed the scan enable at speed. It reaches 17,415 flops, 683 clock
gates and eight slices, so the functional constraints now hold it at 0, and
hold the scan inputs too, whose paths into the slices the slice view cannot
see as deselected. The chain ends are excluded in the functional mode.

Every later miss came from logic that the placer put east of the slice
column. It draws each slice's loads towards the slice's middle, so band
logic landed in the margins and channels (run 1) or, once those rows were
cut, in the east strip (runs 3 and 5), and paths crossed the column twice.
In run 5, 402 nets crossed the column and global routing found 6% of the die
over what detailed routing can fill, in the channels. Regions that held the
band's logic (run 4) or each slice's registers (run 6) kept the strip clear
but took the pull towards the slices away. The fix fences the east strip for
the 800 home-agent port buffers alone, which the flow inserts early for
that. Run 8 inserted them before the list of barred cells applied, and got slow
SLVT delay cells at every port, which the home-agent outputs could not
afford. Run 10 bars those cells first.

6. Congestion
=============

A global route of run 10 (M2 to M7, 25% adjustment, no timing) leaves 2,771
gcell edges over the adjusted capacity by 3,401 tracks, every one of them
with free tracks, and no area over what detailed routing can fill. No net
crosses the slice column. At the cut between slices 3 and 4, 2,400 of the
band's nets cross, against 3,857 vertical tracks on M3, M5 and M7 before the
supply straps. Run 5 had 12,237 edges over by 21,741 tracks, up to 135% in
the channel between slices 4 and 5.

7. Estimated, not run or open
=============================

- Every figure rests on trial slice views from a placed, untreed slice and
  on the memories' typical-only model inside them.
- The 60 um band holds 10,789 um2 of cells, 44% of its rows and about twice
  the specification's estimate, so half its width is not left free.
- No clock tree. The ``axi_clk`` registers will arrive about 100 ps after
  the ``clk`` registers unless the tree balances them, and that shift comes
  off the ``axi_aresetn`` sampling path (+6.6 ps now).
- No fast-corner timing, hold repair, detailed routing, IR drop or power.
- The aspect ratio (1.35) is over the floorplan rule's 1.3.
