=====================================
Slice placement at 714 ps, first pass
=====================================

1. What ran
===========

``make slice-synth slice-place`` on the slice's RTL with W = 8: synthesis,
floorplan at 60% starting utilization, power grid, scan swap, first global
placement, chain stitching, pin placement, global placement, slew repair,
detailed placement and one setup repair on the legal placement. Timing is the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the memories, and
wires estimated from the placement. The clock is ideal.

The first synthesis gave these cells.

==================  ========
Kind                Count
==================  ========
All cells           13,461
Flops               5,533
Clock gates         216
Buffers             4
Inverters           1,925
Memories            9
==================  ========

The outline came out at 208.224 by 46.170 um (171 rows). The segment memory
stands at 16% of the width, the banks fill 26% to 80% in two rows of four,
and the two lane channels are 21.7 um wide. The 5,533 flops form four chains
of 1,383 and 1,384.

2. Results
==========

The placed slice meets 714 ps at the slow corner within 1 ps, without SLVT.

========================  ============
Figure                    Value
========================  ============
Worst setup slack         -0.7 ps
Total negative slack      -1.3 ps
Worst hold slack          +23.3 ps
Utilization               68.9%
SLVT share                0%
========================  ============

The worst endpoints are the scan enables of the flops, since ``scan_en`` is
timed at speed in the functional mode and fans out to 5,533 flops and 215
clock gates. The 20 worst, grouped by unit:

==================================  =====  ========
Start unit -> end unit              Paths  Worst
==================================  =====  ========
``scan_en`` -> u_verdict            2      -0.7
``scan_en`` -> u_seg_lookup         1      -0.6
``scan_en`` -> u_wb_poison          17     +1.8
==================================  =====  ========

Between registers and memories the worst are these (depth in cells):

=======  =====  ====================================================================
Slack    Depth  Path
=======  =====  ====================================================================
+11.6    16     ``u_req_queue.valid[0]`` -> ``u_arbiter.grant_stage[62]``
+12.6    15     ``u_wb_queue.checked[3]`` -> ``u_segment_ram.u_ram/addr_in[2]``
+13.6    20     ``u_verdict.decode_pass[91]`` -> ``g_lane[3].u_lane.result[3]``
+14.1    18     ``u_wb_queue.valid[2]`` -> ``u_arbiter.req_credits[5]``
+15.1    14     ``u_segment_ram.u_ram/rd_out[4]`` -> ``u_seg_lookup.stage_bucket[6]``
=======  =====  ====================================================================

The segment correction (edge 6) rests on the memory's typical-only view, so
its slack is an estimate. The deepest logic is the lane compare fed from
``u_verdict.decode_pass`` (20 cells) and the arbiter's queue selection,
credit and grant logic (15 to 18 cells).

3. Cause and fix
================

The first placement, on the RTL as first landed (13,285 cells), missed by
115.7 ps. Repair for slew alone had strung small RVT buffers along the poison
records, which cross the slice from the poison queues at the east edge to
their west pins, and along the header between the write-back queue and
``u_arbiter.grant_stage``, which the placer had put near the east edge.

Locking every port register beside its pin during global placement made it
worse, because the crossing then fell into the read multiplexer of the poison
queues. A setup repair after detailed placement fixed the wires. It first ran
with SLVT open, since the detailed-placement stage reads no list of barred
cells, and took SLVT to 17.8% of the cells, so the list is now set there.
The runs compare as follows.

==========================================  ==========  ===========  =====
Run                                         WNS (ps)    TNS (ps)     SLVT
==========================================  ==========  ===========  =====
First RTL, slew repair only                 -115.7      -3,065.5     0%
Port registers locked beside their pins     -189.3      -72,403.1    0%
Setup repair after placement, SLVT open     +15.5       0            17.8%
Setup repair after placement, no SLVT       -12.8       -68.1        0%
Current RTL, same flow                      +15.8       0            0%
Current RTL, routing capped at M6           -0.7        -1.3         0%
==========================================  ==========  ===========  =====

4. Not checked
==============

Only placement was judged. The clock tree stage ran once after this
placement, with the memories hung on the register tree and SLVT let in: setup
+0.07 ps after repair, 1,909 hold buffers, latency 298 to 342 ps, skew 44 ps
and 24.9% SLVT. Routing, extraction and the full sign-off run have not been
done. The early sign-off run passes lock, placement, exceptions and
constrained, and fails sdc until the slice's configuration lists its port
budgets.

5. Second and third runs, on the finished RTL
=============================================

The finished slice RTL (commit 496ecc5) gave 13,591 cells with 5,533 flops
at synthesis. The outline now counts every flop as the scan flop it becomes,
so the slice grew to 223.344 by 46.170 um and starts at 60.0% with scan,
against 64.3% before. Its placement missed by 42.3 ps, with 37.5 ns of total
negative slack. The worst endpoints were again the scan enables, and the
worst path between registers came from a bank.

::

  -42.3  13  scan_en -> u_verdict.ha_hdr[90]$_DFFE_PP_/SE
  -30.7  10  g_bank[1].u_bank_ram.u_ram/rd_out[43] -> g_lane[1].u_lane.raw_parity_error$_DFFE_PP_/D
  -14.8  10  g_bank[0].u_bank_ram.u_ram/rd_out[36] -> g_lane[0].u_lane.raw_parity_error$_DFFE_PP_/D

Scan enable is low in the functional mode and only shifts at 10 ns, so the
functional constraints now hold it at 0, and the flow's own constraints leave
it free with no setup check, so that the chains still get hold repair
(commit 0eaf164). The range syndrome and parity were formed ahead of the raw
register, behind a 218 ps memory read and its 10% derate. The raw register now
holds the whole codeword beside its bank and the decode stage forms the
syndrome (commit c5e283a). Latency is unchanged.

The third run (commit 0eaf164) meets the period with margin.

==============================  ==========  ==========
Figure                          Run 2       Run 3
==============================  ==========  ==========
Worst setup slack (ps)          -42.3       +32.1
Total negative slack (ps)       -37,507     0
Worst hold slack (ps)           +24.2       +21.9
Logic cells after placement     18,262      17,928
Utilization at floorplan        60.0%       60.0%
Utilization after placement     64.3%       64.4%
SLVT share                      0%          0%
==============================  ==========  ==========

The worst paths of run 3 are the range decode stages (``g_lane[7].u_lane.raw``
to ``g_lane[7].u_lane.entry``, +32.1 ps, 14 cells). The floorplan check passes
on this placement with four chains of 1,383 and 1,384 flops.
