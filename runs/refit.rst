===================================
Refit of both levels to GDS
===================================

.. sectnum::
   :suffix: .

The refit lays out both levels again in the outline that gives the south
strip to the neighbor. The first refit runs (refit-slice-1 and -2,
refit-top-1 to -3) laid out the frozen synthesized netlists, and the refit
slice's first whole sign-off then failed the frozen logic check, as the last
sections tell. From refit-slice-3 and refit-top-4 on, each refit level lays
out its base level's final netlist without buffers and clock tree, with
every repair held to sizes and buffers. The levels are built with ``make
refit-slice-routed`` and ``make refit-top-routed``, which builds the slice
first.

Outline
=======

The refit keeps the base width and the north edge, and removes 87 rows from
the south. The two outlines compare as follows.

=================================  =====================  =====================
Figure                             Base                   Refit
=================================  =====================  =====================
Die (um)                           287.280 x 387.990      287.280 x 364.500
Rows                               1,437                  1,350
Die area (um2)                     111,462                104,714
Slice (um)                         222.912 x 46.170       222.912 x 44.280
Slice rows                         171                    164
Channels between slices (um)       1.350 (5 rows)         1.080 (4 rows)
North and south margins (rows)     10 and 24              9 and 1
Slice utilization at floorplan     60.1%                  62.7%
Top's own cells over own rows      36.8%                  39.1%
=================================  =====================  =====================

The strip is 23.490 um, 6.05% of the base height. The refit slice is 0.959
of the base slice's height and each channel 0.800 of its base width, and
the die area lies under the refit's goal of 105,850 um2. The slices stand on
the base outline's 8-row grid, as the configuration of the refit top states.

Refit slice
===========

The first rebuild (refit-slice-1) gave a DEF identical to the earlier refit
slice, with no router violation, setup +27.9 ps and hold +7.7 ps. Its final
report also listed four clock pins over the 75 ps limit, which the earlier
reading had missed:

::

  memory_clock_buffer_0/A                75.0   85.6  -10.6 (VIOLATED)
  memory_clock_buffer_8/A                75.0   79.4   -4.4 (VIOLATED)
  memory_clock_buffer_7/A                75.0   78.3   -3.3 (VIOLATED)
  u_wb_queue.port[3][0]$_DFFE_PP_/CLK    75.0   77.9   -2.9 (VIOLATED)

In the shorter slice the segment memory's nearest register leaf stood
66.5 um away (33.2 um in the base), and the clock twins of the segment
memory and banks 0 and 1 hung on one feed net of 135 um, whose driver is
already a BUFx24. The fourth pin is a register 35 um from its leaf buffer,
whose net the placement estimate had put at 50 ps.

The refit slice's own ``clock_tree_post.tcl`` runs the base steps and then
gives the twins of every feed net over 60 ps one BUFx12f repeater, halfway
from the driver to their centre, and repairs timing again. The three
memories are clocked one buffer later. The changed placement of the tree
also cleared the register pin. A trial of the tree builder with 15 um leaf
clusters, as at the top, was dropped: setup fell to +1.8 ps and the same
register read 118.8 ps. A trial of one round of the top's ECO on the slice
changed no slew and was dropped too. The runs compare as follows, each mode
and corner timed alone on the extracted layout.

=================================  ==============  ==============
Figure                             refit-slice-1   refit-slice-2
=================================  ==============  ==============
Setup, func/slow (ps)              +27.9           +20.4
Hold, func/slow (ps)               +18.1           +12.7
Hold, func/fast (ps)               +7.7            +6.8
Clock pins over 75 ps              4 (85.6 ps)     none
Memory clock pins, slow (ps)       268.7 to 290.4  269.7 to 313.2
Register skew, slow (ps)           43.0            55.5
Router violations                  0               0
SLVT share                         21.2%           21.1%
=================================  ==============  ==============

Shift mode reads the same hold and more than 7 ns of setup. The flow's
finish report leaves 10.3 ps of slew and 16.9 fF of capacitance in
hand at worst. Global route left 1,185 gcell edges over the adjusted
capacity, all with free tracks.

Refit top
=========

Pins and grid
-------------

The first top run (refit-top-1) stopped at global route:

::

  [ERROR DRT-0073] No access point for PIN/axi_rdata[26]. 85 pins have none.

The base grid counts its M6 straps from the die's south edge, which the
refit raises by 87 rows, so 140 west and east pins kept from the base
touched an M6 strap. The refit's ``pdn.tcl`` reads the base grid with the
core M6 offset moved back onto the base outline's grid (4.023 um in place
of 0.513 um). Three north pins on M5 met straps that the base had ended
0.247 um short of the edge. Each strap ends at the last rail of its own
net, and an odd number of removed rows swaps the nets of the rails, so the
refit's ``tracks.tcl`` now also makes every row again with the other
orientation. At the south edge the other net's straps then reach the edge,
and four test pins, which keep only their order, move 0.048 to 0.192 um
along it in ``pins.tcl`` to two pitches clear of a strap. After both
changes no pin lacked an access point.

Clock trunk and shift hold
--------------------------

The next run (refit-top-2, on the views of refit-slice-1) routed with no
violation, but its final report read two misses:

::

  clkbuf_1_1__f_clk/A                    75.0   82.2   -7.2 (VIOLATED)
      -7.4  u_regfile.request_data_q[0]$_DFFE_PP_/QN -> u_vlog.entry_q[3][61]$_DFFE_PP_/SI

The first is the far end of the clock root's net, 218 um of wire from a
BUFx24 to two trunk buffers about 80 um either side, which the placement
estimate read under 55 ps. The refit's ``clock_trunks.tcl`` routes clock
nets whose pins span more than 100 um at twice the width and spacing (three
nets in refit-top-3). The second is a shift-mode hold miss at the fast
corner on a chain link from an AXI register to a log register, whose clocks
part at the test clock mux in shift. The refit's ECO adds a third round that
starts from the shift constraints and repairs hold where it fails. With a
5 ps margin that round put in 601 hold buffers, so it runs at 0 ps, as the
base rounds do, and put in 16.

Results
-------

The final figures of the refit top (refit-top-3, after its ECO) against
refit-top-2 are listed below.

===================================  ==============  ==============
Figure                               refit-top-2     refit-top-3
===================================  ==============  ==============
Setup, func/slow (ps)                +21.3           +22.3
Setup, func/fast (ps)                +98.6           +96.5
Setup, shift/slow (ps)               +56.5           +54.1
Hold, func/slow (ps)                 +22.1           +16.3
Hold, func/fast (ps)                 +9.8            +8.2
Hold, shift/slow (ps)                -2.8            +16.3
Hold, shift/fast (ps)                -7.4            +8.2
Clock pins over 75 ps                1 (82.2 ps)     none
Router violations after the ECO      0               0
Gcell edges over adjusted capacity   2,771           3,346
SLVT share                           14.3%           13.4%
===================================  ==============  ==============

Every gcell edge over the adjusted capacity had free tracks. The flow's
finish report leaves 2.2 ps of slew in hand at worst against its own limits,
which hold clock nets to 70 ps. Register latency at the slow corner is
172.4 to 507.1 ps, with the slices' clock pins at the early end. The
picture ``mfw_top_refit_route.png`` is drawn by ``flow/picture.tcl`` from the
final DEF.

Own checks
==========

The checks that read only the layout were run on the final DEFs. Their
results are listed below.

===========================  ==============================================  ========
Check (make target)          Figure                                          Result
===========================  ==============================================  ========
pins-refit                   1,050 west, 117 north and 800 east pins on      pass
                             their base shapes moved by the strip, 90
                             south pins in order, none in the strip
slvt-slice-refit             21.1% of 20,156 cells                           pass
slvt-top-refit               13.3% of 69,954 cells                           pass
utilization-slice-refit      62.7% (cells and SRAMs over the core)           pass
utilization-top-refit        39.1% (own cells over own rows)                 fail
channels-top-refit           seven channels of 1.080 um, 0.800 of the base,  pass
                             slice 0.959 of the base height
===========================  ==============================================  ========

The top's own cells fill 39.1% of its rows for the reason that the base's
36.8% does (the west band's routing half), and the row is not yet in the
pending list.

The scan shift and four-state runs were tried on the flow's final netlists,
not sign-off's. The four-state runs passed at both levels (9 and 35 one-bit
outputs known from reset cycle 8). The chain trace of the scan shift
failed at both levels:

::

  FAIL mfw_slice chain 3: net _07733_ is driven by CKINVDCx20_ASAP7_75t_L _15737_.Y

The repair sized a functional inverter on chain 3's path to a CKINVDC cell,
which the trace does not take for an inverter. With the trace's inverter
pattern widened to CKINVDC cells in a copy outside the project, both levels
traced and shifted (4 chains of 1,377 to 1,378 flops with 9 memories held
off, and 44 chains of 1,377 to 1,452 flops through both levels with 72
memories held off).

Feed points
===========

The refit top's feed points follow the base's lattice rule with 10 columns
and 12 rows (``make power-sources-top-refit``), 60 bumps for each rail. The
parent's bump pitch stays as it is when the outline shrinks. Twelve rows at
the base's 29.8 um fit the 364.5 um die, and thirteen do not, so the row
that the south strip takes goes. The script spreads the twelve rows evenly,
30.4 um apart, so the south row lies up to 6.1 um from where the base's
lattice would put it, and the lattice starts with VDD at the south-west
corner where the base's second row starts with VSS. Both refit
configurations pass ``signoff validate``.

Frozen logic
============

The whole sign-off of refit-slice-2 in the working build failed two groups:

::

  FAIL  frozen       1 of 2 items passed
        fail logic: 5166 changes: enable (its cell or an input differs),
        g_bank[0].u_bank_ram.u_ram (its logic differs from remap7530.Y on) ...
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 3 pins over; worst u_clock_gate.u_icg/SE 0.1549 ns

The frozen check compares the refit's final netlist with the base slice's
final DEF and allows only sizes, buffers, inverter pairs, cloned gates and
swaps of like pins. The refit had started from the synthesized netlist, so
its repairs rebuilt cones of logic in their own way (1,071 remap cells
against the base's 606), and its scan chains were stitched again by
location. The slew miss was the test_mode net, which a repair after the
tree had rebuffered while case analysis held it, the cause already met at
the base top. The same run read 0.76% and 0.87% of IR drop, within the
slice's 1%.

Each refit level now starts from its base level's final database.
``flow/refit_netlist.tcl`` takes out every buffer (5,093 in the slice, the
clock tree among them) and the taps, fill and decaps, and writes the rest as
the refit's netlist, so the logic, the scan chains and the clock gates are
the base's. The scan swap and stitch are skipped (``SCAN_STITCHED``), and
the refit's floorplan hooks store the setting that holds every later repair
to sizes and buffers (``tools/README.rst``). The refit slice keeps the base
width and starts at 63.5%, since the base's final cells are larger than the
synthesized ones.

Held to the base's logic, the layouts met new slew misses, each repaired by
a scripted step:

* Refit slice (refit-slice-3): a BUFx5 leaf drove 11 registers over 33 um
  at 83.5 ps against 75. The refit slice now ends with one round of the
  top's ECO, which also repairs the test_mode net with the case analysis
  lifted and may grow small clock buffers to BUFx12f
  (refit-slice-4).
* Refit top (refit-top-4): the root's net read 79.1 ps at its north end at
  double width. At triple width (refit-top-5) the router took it round
  316 um and read 158.1 ps, with setup at -13.7 ps, so that was dropped.
  Each branch of the root now gets a BUFx24 halfway along it before global
  route (refit-top-6), so both halves gain the same stage.
* Refit top (refit-top-6): with clock gates no longer copied, one ICGx2
  drove five leaf buffers over 45 um at 82.5 ps. The refit top's ECO rounds
  may now grow such a gate to ICGx5 (refit-top-7).

The runs compare as follows, from the flow's final reports, each mode and
corner timed alone on the extracted layout.

===========================  ===============  ===============  ===============  ===============
Figure                       refit-slice-4    refit-top-4      refit-top-5      refit-top-6
===========================  ===============  ===============  ===============  ===============
Setup, func/slow (ps)        +19.2            +15.8            -13.7            +12.2
Hold, func/slow (ps)         +8.4             +14.4            +14.8            +16.1
Hold, func/fast (ps)         +9.7             +6.9             +7.1             +7.0
Worst clock pin slew (ps)    under 75         79.1             158.1            82.5
Router violations            0                0                0                0
===========================  ===============  ===============  ===============  ===============

The whole sign-off of refit-slice-4 in the working build (commit 4c43636)
gave ``SIGNOFF PASS mfw_slice_refit``, with frozen logic passing, setup
+19.3 ps, hold +9.2 ps and IR drop 0.93% and 0.66%. refit-top-7 and both
refit levels' sign-off in the clean ``make signoff`` are recorded in the
table of runs and the closure summary.

Release run
===========

The ``make signoff`` of a clean clone of commit 780e745 (the release run)
built refit-slice-5 and refit-top-7 at eight threads; refit-top-7 had been
run before at six threads in a working build, with the same final report.
Its figures are listed below.

===================================  ==================  ==================
Figure                               refit slice         refit top
===================================  ==================  ==================
Whole sign-off                       SIGNOFF PASS        SIGNOFF FAIL
Setup, slow (ps)                     +19.3               +19.4
Hold (ps)                            +9.2                +7.8
Slew over 150 ps (slow corner)       none                7 pins, worst
                                                         290.7 ps
IR drop, VDD and VSS                 0.93% and 0.66%     1.25% and 1.15%
Die area (um2)                       9,870.5             104,714
===================================  ==================  ==================

The refit top's excerpt:

::

  FAIL  electrical   7 of 13 items passed, 518 s
        fail slew/func/SS: 7 pins over; worst rebuffer2996/A 0.2907 ns (at most 0.15),
        u_slice0/psn_wb_rec[4] 0.2509 ns (at most 0.15)

Both misses were read in the layout. The net from
``u_slice0/psn_wb_rec[4]`` to ``rebuffer2996`` joins pins 31 um apart with
164.6 um of wire, which runs on M7 from 272 to 362 um and back; it was
routed again by the third ECO round, the shift-hold round, whose start read
no slew over the limit. The two clock pins are the leaf inputs
``clkbuf_leaf_7_clk/A`` and ``clkbuf_2_2_0_clk/A``, 94 um north of their
branch's BUFx24, on a net of 192.5 um at double width with eight loads; the
ECO's rounds read them at 73.0 to 73.6 ps against the flow's 70, and could
not grow a BUFx24. The refit's flat timing read -1.3 ps of setup and the
same leaf input at 83.3 ps; clk skew 86.6 ps and insertion at most
519.6 ps. The other own checks of the refit passed: pins (none of 1,967
west, north and east pins moved, 90 south pins in order), scan shift and
four-state at both levels, SLVT 20.8% and 14.2%, slice utilization 63.8%,
channels 1.080 um, idle power 13.6%; the top's own cells filled 39.9% of
its rows, a listed item.

refit-top-8 (trial)
-------------------

On a copy of the release run's refit top, the ECO was run again from the
routed database with two additions, both scripted and switched by
``REFIT_TOP_SLEW_TRIAL``: a clock net whose driver is already a BUFx24
gives its loads over the limit a BUFx24 of their own, halfway to their
centre, and two slew-only rounds follow the shift round. The first round
split the one branch, and the slew rounds routed 5 and then 0 nets again.
The flow's final report then read no slew over its limits, but setup at
-10.2 ps (57.5 ps in total) at the slow corner: the split branch reached its
registers later, the func round after it started at -23.8 ps, and the shift
round does not repair the func mode. The trial was not signed off and stays
off in the build.

refit-top-9 (trial) ran the same with a round that repairs timing from the
func constraints after the shift round, then the two slew rounds (commit
after 5a3b0e8, the same switch). That round started at -21.5 ps and left
-10.7 ps; the slew rounds routed 7 and 12 nets again, and the last one left
24 shorts, so the extraction kept no parasitics and the stage stopped. The
split branch costs setup that one repair round does not win back; moving
the split before the tree's last repair, at the clock tree stage, is the
step after these.

refit-top-10
------------

The split moved from the ECO to the step before global route
(``flow/mfw_top_refit/clock_trunks.tcl``, commit a74ef3a), where the repair
that follows global route still sees it. A clock net driven by a BUFx24
whose farthest load lies over 75 um away gets a twin of its driver on the
same input net; the loads are cut in two along the longer side of their
box, and each driver stands at the centre of its half. Every load keeps its
number of stages. In the working build only ``clknet_1_1__f_clk`` qualified
(eight loads up to 101.4 um away, four moved to the twin).

The first trial split after the root repeaters: the twin then hung on its
sibling's repeater 93 um away, that net qualified in turn, and the split put
the repeater and its twin onto their loads, so the root's net ran the whole
way and read 86.0 ps at the far twin's input (flow's final report). The
split now runs before the root repeaters, from nets chosen and measured
before any change, and the root's net got three repeaters, one for each
first-level buffer and the twin.

With the clock split, the flow's final report after the three ECO rounds
read no clock pin over its limits, but a register output that the shift
round routed again read 312.6 ps against 150. Two slew-only rounds now
follow the shift round by default; they routed 7 and then 2 nets again, and
the router left no violation.

=================================  ==================
Figure (flow's final report)       refit-top-10
=================================  ==================
Setup, func/slow (ps)              +16.8
Hold, func/slow (ps)               +16.0
Hold, func/fast (ps)               +8.3
Slew or capacitance over limits    none
Router violations                  0
=================================  ==================

Sign-off's ``slack`` and ``electrical`` groups on this layout (working
build, commit a74ef3a) passed: setup +18.1 ps, hold +8.3 ps, and no pin
over the slew limits; the group then read only the pending row of the slew,
which was removed.

refit-top-11 (trial)
--------------------

Flat timing of refit-top-10, read in the working build from the flow's own
extraction of both levels (``flow/flat_timing.tcl``; sign-off's
extraction was not made for it), gave -11.6 ps of setup at the slow corner,
on ``u_slice6`` outputs to the ``ha6_hdr`` ports, and 77.1 ps of clock
transition at that slice's root buffer input, ``u_slice6/clkbuf_0_clk/A``.
The top's net to that slice's clock pin joins a leaf buffer 25 um away with
75 um of wire, up to M7, and that slice was clocked 18 ps after
``u_slice7`` on the same branch.

The trial stood every leaf buffer whose only load is a slice's clock pin
beside that pin, before global route. The eight slices were then clocked
earlier, and their registers' mean arrival fell by about 15 ps. Flat
timing takes the ports' budgets from the mean clock arrival of every
register, the slices' included, so the budgets moved with it: the same
extraction read -27.7 ps of setup on ``fab0_req_credit`` and -5.8 ps of
hold on ``rst_n``, both paths of the top's own registers, and a BUFx8 trunk
driver left 78.6 ps at ``clkbuf_4_6_0_clk/A``. The change was not kept.

Second clean run (1eeec0f)
--------------------------

``make signoff`` in a clean clone of commit 1eeec0f, at eight threads,
rebuilt all four layouts; refit-top-10 came out with the working build's
final report (setup +16.8 ps, hold +8.3 ps, slew rounds of 7 and 2 nets).
``mfw_slice`` and ``mfw_top`` gave SIGNOFF PASS with the release run's
figures. The run was stopped after ``mfw_top``, whose whole sign-off took
about twice the release run's time on this machine, so the refit's two
whole sign-offs were not run within it. In the same clone:

* ``signoff run signoff/mfw_top_refit.toml --only`` with every group but
  drc, bench, coverage, mutants and levels (levels needs the refit slice's
  whole run): 22 groups passed (lock, placement, size, structure, design, equiv, frozen, grid, crossings, parasitics, electrical, slack with setup +18.1 ps and hold +8.3 ps, corners, macros, lvs, rtl, routing, gatesim, constrained, exceptions, clocks, sdc); power and ir could not run without the refit slice's whole run, and goals without the bench's figures (excerpt in runs/signoff_mfw_top_refit_1eeec0f_partial.txt).
  Its setup and hold reports at each mode and corner read the same worst
  slacks as the slack and electrical groups run on refit-top-10 in the
  working build, whose figures were setup +18.1 ps and hold +8.3 ps.
* ``signoff run signoff/mfw_slice_refit.toml --only parasitics``, for the
  slice's extraction, then ``make flat-timing-refit`` on both
  extractions: setup -15.4 ps (140.2 ps in total) on ``u_slice6`` outputs
  to the ``ha6_hdr`` ports, hold +0.5 ps at the slow corner and +8.3 ps at
  the fast one, and 76.7 ps of clock transition at
  ``u_slice6/clkbuf_0_clk/A``; both are listed. ``u_slice6`` was clocked at
  476.8 ps at least, against 458.8 ps for ``u_slice7`` on the same branch.
* ``make pins-refit slvt-top-refit utilization-top-refit
  channels-top-refit``: no pin moved, SLVT 15.2%, the top's own cells at
  39.9% of its rows (listed), channels 1.080 um.

* ``make signoff-slice-refit``, after the runs above: SIGNOFF PASS
  mfw_slice_refit, setup +19.3 ps, hold +9.2 ps, die 9,870.5 um2, as in the
  release run. The refit top's whole sign-off, which power, ir and levels
  wait for, was not run.

The picture ``mfw_top_refit_route.png`` is now this run's.

refit-top-12 (trial)
--------------------

On refit-top-10 in the working build, the first slew round also destroyed
the wire of every clock net of one driver and one load whose wire ran over
twice its pins' span and 10 um more, and routed it again. Only the leaf net
of ``u_slice6`` qualified (75.0 um for a span of 24.3 um); the router gave
it 74.9 um again. The flow's final report read setup +15.2 ps and hold
+8.3 ps, and flat timing from the flow's own extraction still read -14.3 ps
on the ``ha6_hdr`` outputs, with ``u_slice6`` clocked at 476.2 ps at least.
The detour is not a chance of the first route but the path that the router
finds to that pin, which was not read further. The change was not kept.

Third clean run (71cbc9d), release 1.0
--------------------------------------

``make signoff`` in a clean clone of commit 71cbc9d, whose only change from
1eeec0f gives the sign-off runs that have the machine to themselves twelve
cores, ended with ``SIGNOFF STEPS PASSED`` in 3 h 50 min. It rebuilt all
four layouts, and the refit levels' DEFs were those of the clone of
1eeec0f, byte for byte. ``mfw_slice``, ``mfw_top``, ``mfw_slice_refit``
and ``mfw_top_refit`` each gave SIGNOFF PASS; the refit top's whole run took
4,355 s, with setup +18.1 ps, hold +8.3 ps, IR drop 1.25% (VDD) and 1.15%
(VSS), and 475.5 mW. The refit's own checks read as in the second clean
run: pins, scan shift, four-state, SLVT (slice 20.8%, top 15.2%), slice
utilization (63.8%), channels (1.080 um) and idle power (13.6%) passed;
the top's utilization (39.9%) and flat timing (-15.4 ps of setup, hold
+0.5 ps at the slow corner, 76.7 ps of clock transition) read listed items.

refit-top-13
------------

The third attempt at the flat miss, kept in the flow from commit 7a7e931.
Two causes were read in the flat timing of the clean clone of 1eeec0f
(sign-off's extraction of both refit levels):

* The top's mean clock arrival alone has only its 17,415 registers; flat,
  it also has the slices' 44,152, which the tree clocks earlier. The flat
  mean stood 19.0 ps before the top's own (478.6 against 497.6 ps), and
  the SDC takes every port budget from it, so each clk output had about
  19 ps less setup flat than alone. The 20 worst flat paths were all
  slice outputs to the home-agent ports, with output buffers as small as
  HB1xp67 that the top alone had no reason to grow.
* The leaf net of ``u_slice6`` (above, refit-top-11 and -12) clocked that
  slice about 20 ps after the other slices of its branch.

The ECO gains three kinds of round after the shift round
(``flow/eco_repair.tcl``, ``flow/refit.mk``):

* A detour round: a clock buffer whose one load is a slice's clock pin, and
  whose net ran over twice its pins' span and 10 um more, stands beside
  that pin; the round repairs nothing, since the moved nets' parasitics are
  those of the old wires. Only ``clkbuf_leaf_1_clk`` qualified (75.0 um for
  24.3 um); its net is now 0.6 um long.
* Two port rounds: the clk outputs are repaired against budgets 20 ps later
  than the SDC's (390 ps for the home agent, 340 for the rest), and slew is
  repaired before timing as well as after it.
* The two slew rounds, as before.

Three variants were run in the working build at eight threads before the
kept one, each read from the flow's own extraction:

* 13a: the home-agent outputs 20 ps later, and every clk input's hold
  budget 20 ps earlier, in one port round. The top alone read +6.7 ps, since
  32 input paths were buffered for hold and lost 10 ps of setup; flat timing
  read -6.3 ps on ``ha7_hdr`` and -5.5 ps on ``fab2_rsp_hdr``.
* 13b: every clk output 20 ps later and no hold shift, in one port round.
  The slew round after it stood three buffers on a detoured net to
  ``u_slice0/in_req_hdr[89]``, and the top alone read -18.0 ps.
* 13c: as 13b with a second port round. That net's slew repair, run after
  the round's setup repair, left -19.4 ps alone.
* 13d, kept: as 13c with slew also repaired ahead of timing in the port
  rounds. The top alone read +17.0 ps of setup and +8.3 ps of hold, with no
  slew over its limit; flat timing read -2.9 ps on ``ha7_hdr``.

On 13d, ``signoff run signoff/mfw_top_refit.toml --only
parasitics,slack,electrical,clocks`` in the working build passed parasitics,
slack and electrical, with setup +19.1 ps (func, slow) and hold +8.3 ps
(fast), against +18.1 and +8.3 for refit-top-10. Flat timing on sign-off's
extraction of that layout and of the refit slice of 1eeec0f (the same
slice as at 7a7e931):

=================================  ==================  ==================
Figure (flat, sign-off's SPEF)     refit-top-10        refit-top-13
=================================  ==================  ==================
Setup, func slow (ps)              -15.4               -1.3
Total negative setup (ps)          -140.2              -2.9
Hold, func slow / fast (ps)        +0.5 / +8.3         +0.3 / +8.3
Hold, shift slow / fast (ps)       n/a                 +2.6 / +8.3
Clock transition (ps)              76.7                74.3
Clock mean, ``u_slice6`` (ps)      495.8               472.3
=================================  ==================  ==================

The base top's ECO and the refit slice's ECO run the same script with none
of the new rounds. Both were run again at 7a7e931 in the working build and
wrote the same DEF, byte for byte, as the clean run of commit 71cbc9d.

The three remaining flat misses are slice outputs to ``ha1_hdr[30]``
(-1.3 ps), ``ha1_hdr[8]`` (-1.1 ps) and ``ha3_hdr[85]`` (-0.4 ps), whose
top part is only the port buffer; the port rounds could not close them
alone. A whole ``make signoff-top-refit`` of that layout in the working
build then gave SIGNOFF PASS (setup +19.1 ps, hold +8.3 ps, 475.5 mW,
IR drop 1.25%; ``signoff_mfw_top_refit_7a7e931.txt``), against the refit
slice's whole run of 71cbc9d. A first try of it failed ``levels`` only: the
refit slice had been built again in that build, with the same DEF, and its
GDS differed from the judged one in the dates of its BGNLIB and BGNSTR
records alone; the judged GDS was put back before the second run. Moving
the leaf buffer lengthened its input net, and ``u_slice7`` on
the same driver is now clocked 9 ps later (486.8 ps mean). The clocks group
of the ``--only`` run passed as well.

Fourth clean run (ca7acc0), release 1.1
---------------------------------------

One ``make signoff`` in a clean clone of commit ca7acc0, the refit top of
refit-top-13 with fixed GDS dates, took 3 h 16 min on this machine (15
cores) and ended with ``SIGNOFF STEPS PASSED``. The refit slice's whole run
gave SIGNOFF PASS (+19.3 / +9.2 ps) and the refit top's SIGNOFF PASS
(+19.1 / +8.3 ps, 475.5 mW, IR drop 1.25%), the same figures as the working
build's runs of that layout. Flat timing on sign-off's extraction of both
refit levels read setup -1.3 ps (-2.9 ps in total), hold +0.3 / +8.3 ps
(func, slow / fast) and +2.6 / +8.3 ps (shift), clock transition 74.3 ps at
``clkbuf_4_6_0_clk/A``, clk skew 90.6 ps and at most 526.4 ps of insertion.
Every other refit own check passed or read a listed item, and the pin
tables of both databases, regenerated from that build, equal those of
release 1.0. ``make gds-repro`` in that clone wrote the same GDS twice from
the refit slice's DEF and another from the changed DEF
(``runs/gds_repro.txt``). The picture ``mfw_top_refit_route.png`` is now
this run's.


refit-top-14 (trial): home-agent budgets in the refit slice
------------------------------------------------------------

The fourth attempt at the flat setup miss, at its cause between the levels,
in the working build. It is not kept in the flow.

The paths read
~~~~~~~~~~~~~~

``flow/flat_timing.tcl`` with ``HOME_TABLE_FILE`` lists, for each slice
copy, its worst path to a home-agent output of the top, and every
home-agent port's worst flat slack; ``flow/slice_home_timing.tcl`` lists the
slice alone's slack at each home-agent output against its own 400 ps. Both
ran on sign-off's extraction (func, slow) of three databases: the refit of
7a7e931 (the refit slice of 71cbc9d), the refit of the release 1.0 and the
base of the release 1.0. The tables are in ``runs/home_budget/``.

For a slice port p of copy i, flat slack(i, p) = slack alone(p) - gap(i, p).
The slice's budget assumes a gap of at most zero: 30 ps for the top's port
buffer and the same mean clock arrival flat as alone.

========================================  ================  ================  ================
Figure (func, slow)                       refit 7a7e931     refit 71cbc9d     base 71cbc9d
========================================  ================  ================  ================
Flat mean clock arrival (ps)              477.1             478.6             475.7
Copy means less the flat mean (ps)        -22.1 to +8.8     -24.1 to +17.2    -14.3 to +1.2
Top's part of a copy's worst path (ps)    21.6 to 136.6     25.3 to 136.6     40.2 to 136.2
Gap over all 784 ports (ps)               -17.5 to 90.6     -28.2 to 89.4     -16.7 to 121.1
Slice alone, worst home-agent (ps)        +18.9             +18.9             +47.9
Flat, worst home-agent (ps)               -1.3              -15.4             +6.0
========================================  ================  ================  ================

So the slice's 400 ps holds for no copy: the top's part runs up to
136.6 ps where the slice allows 30, and the copies' means spread over
31 ps round the flat mean. Flat timing passes only where the slice's slack
covers its gap. The base slice keeps at least 47.9 ps at these ports, and
its flat worst is +6.0 ps, so the base was left as it is.

The change
~~~~~~~~~~

``scripts/home_budget.py`` gives each of the 98 home-agent outputs of the
refit slice 400 ps plus its largest gap over the eight copies of 7a7e931 and
5 ps, rounded up to 5 ps: 13 budgets from 430 to 500 ps
(``runs/home_budget/mfw_slice_refit_home.sdc``, ``make home-budget-refit``).
Against them, the slice as built had 25 ports short, by up to 11.1 ps. The
refit slice's sign-off read the file after its own constraints, and its ECO
round repaired against them (sizes and buffers; logic and pins kept). A
session with both files read exactly the budget's difference from the
slice's own slack at every port, so the later output delay replaces the
earlier.

Results
~~~~~~~

* Refit slice after its ECO: ``signoff run --only
  parasitics,slack,electrical`` passed, setup +16.9 ps and hold +9.2 ps
  (against +19.3 and +9.2). The flow's own report read +1.5 ps.
* That slice under the top of 7a7e931, flat: setup +0.8 ps, hold -0.3 ps
  (``fab1_req_hdr[26]``, a top input), clock transition 74.3 ps.
* The refit top rebuilt on that slice's views (30 min at eight threads):
  its ``--only parasitics,slack,electrical`` passed. Flat timing on
  sign-off's extraction of both levels:

=================================  ==================  ==================
Figure (flat, sign-off's SPEF)     refit-top-13        refit-top-14
=================================  ==================  ==================
Setup, func slow (ps)              -1.3                +0.6
Hold, func slow / fast (ps)        +0.3 / +8.3         +3.1 / +8.3
Hold, shift slow / fast (ps)       +2.6 / +8.3         +3.7 / -0.5
Clock transition, slow (ps)        74.3                93.6
=================================  ==================  ==================

The shift miss is ``axi_wdata[31]`` into the top's register file. The
clock transition is at ``clkbuf_leaf_7_clk/A``, the far end of
``clknet_1_1__f_clk``: one BUFx24 at (44.6, 268.9) um drives six buffers
from y = 205 to 341 um, over 28 fF of wire. A session of the top alone in
the flow's timer read the same 93.6 ps there, while sign-off's electrical
group passed the top alone against the same 75 ps clock limit; the two
timers were not compared further. The detour round found no net in this
layout, and the port rounds repaired the clk outputs as before.

What the trial showed
~~~~~~~~~~~~~~~~~~~~~

* The gap is not a property of the top alone. With the top unchanged,
  ``ha7_hdr[16]`` went from +28.4 to +0.8 ps flat while its data path moved
  by 0.7 ps. Every budget counts from one reference register, the one whose
  arrival lies nearest the mean, and a path's clock reconvergence credit is
  what its launch tree shares with that register's. Under the old slice the
  flat reference register stood in ``u_slice7``
  (``u_wb_queue.header[1][6]``), and ``u_slice7``'s outputs had 34.8 ps of
  credit; under the new one it stood in ``u_slice2``, and they had 8.5 ps.
* The slice alone moves the same way: the flow's timer took
  ``u_req_poison.entry[6][18]`` as the reference and read +5.8 ps worst
  against the budgets, and sign-off took ``u_req_poison.entry[6][7]`` and
  read +16.9 ps. The two registers' arrivals lie 0.02 ps apart.
* So a margin of 5 ps over a gap read on one layout does not hold once
  either level changes, and rebuilding the top on the repaired slice's
  views gave a new tree with misses of its own.

The flow returned to the layout of 7a7e931 (commit ca7acc0): the budgets
are read only with ``REFIT_HOME_BUDGETS=1`` and a sign-off file that lists
them. The flat setup row of ``signoff/pending`` keeps its best figure,
-1.3 ps, and this cause.


Not run
=======

The whole sign-off of refit-top-8 and refit-top-9 was not run. The refit's SPEF at the
three corners are one extraction, as sign-off notes that one set of RC rules
serves the slow and the fast corner.
