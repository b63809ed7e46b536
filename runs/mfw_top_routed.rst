=============================
Top routed to GDS, first pass
=============================

.. sectnum::
   :suffix: .

The top was taken from its placement through the clock tree, global and
detailed routing, fill and the GDS merge with the routed slice, and then
through a scripted ECO on the routed database. Each step below was decided
by a run that failed or missed, and the table of runs lists them as top-13
to top-19. The scripts are those of commit 24ae43f with the ECO's aim of
commit 827e175, and the RTL that of 0f1ee13 for the top.

1. Clock tree
=============

Slice views
-----------

The first trees were built on the slice's trial views, written from its
placement with an ideal clock. Such a view gives the slice's clock pin no
latency and a load of 234.5 fF, because the placed clock net still reaches
every register. The tree then left the slices' clock pins at 198 to 205 ps
of slew (limit 75) and their registers 216 ps after the top's own:

::

  u_slice6/clk                           75.0  204.8 -129.8 (VIOLATED)
  clkbuf_leaf_1_clk/Y                    75.0  197.5 -122.5 (VIOLATED)

The views written from the routed slice, with its extraction and its tree,
give the clock pin 2.27 fF and a latency of 321 to 357 ps at the slow
corner. A change in the top's RTL had also rebuilt the slice's placement and
trial views over the routed ones, since the slice's synthesis depended on
every RTL file. The routed views now stand in a folder of their own, which
the top takes once it exists, and the slice depends only on its own sources.

AXI clock
---------

The tree clocked the AXI divider like any register, at 461 ps, and the
divided clock then began its own tree there, so ``axi_clk`` reached its
registers at 703 ps against 463 ps for ``clk``. The hook after the tree
moves the divider to an earlier tap of the tree, chosen for the measured
difference, and upsizes the divider and its output inverter:

::

  Latency clk 460.2 ps, axi_clk 702.8 ps, divider 461.2 ps, divider wanted at 218.6 ps
  Divider tapped from clknet_2_0_0_clk: divider 229.0 ps, axi_clk 463.5 ps, clk 463.1 ps

The divider's output net is part of ``axi_clk``'s source path, where the
repair inserts no hold buffers, and its scan neighbour then missed hold by
228 ps. Its data loads now hang behind a buffer of their own.

Slew and leaf clusters
----------------------

Leaf clusters of up to 35 um gave up to 106 ps of clock slew at registers.
Clusters held to 15 um gave 58 ps.

2. Routing
==========

The first detailed route ended with 9,824 violations, all but a few within
60 um by 20 um at the south edge of the control region that holds the
register file and the log. The legalizer keeps every cell outside a group
off a region's rows, so the tree's and the repair's buffers for those
registers, 420 clock leaf buffers among them, piled up in one 5 um strip
just below it, at 78% density. The regions are now released before the
tree, once their cells are placed, and the next route ended with none.

The power grid's first M8 and M9 straps, 1.6 um wide at 0.8 um spacing,
broke the wide-metal spacing of 1.0 um (31 markers). They now stand 1.2 um
apart.

The table compares the routes.

=========================  ==============  ==============  ==============
Figure                     top-13          top-14          top-18
=========================  ==============  ==============  ==============
Slice views                trial           trial           routed
Regions at the tree        kept            released        released
Edges over adjusted cap.   4,765           2,493           4,936
Detailed route markers     9,824           31 (M8, M9)     0
=========================  ==============  ==============  ==============

All edges over the adjusted capacity still had free tracks.

3. AXI reset
============

``axi_aresetn`` was sampled by one ``clk`` register, which must take it
600 ps after an ``axi_clk`` edge and one ``clk`` cycle later. With both clock
paths derated by 5% and parting at the root, the routed top missed by both
checks at once:

::

  -36.6  axi_aresetn -> u_clk_rst.axi_pin_q$_DFF_P_/D   (setup, slow)
  -54.1  axi_aresetn -> u_clk_rst.axi_pin_q$_DFF_P_/D   (hold, slow)

A chain of delay buffers on the register's clock, first from its own leaf
and then from the divider's tap, only traded one check for the other, so
the window itself was shut. The RTL now takes the pin through a
two-register synchronizer, whose first stage is false-pathed in both modes
and named under [[crossing]] (DR-28).

4. Repair and ECO
=================

The global route's repair estimated the fabric input paths 29 ps better
than the extracted layout (-8 against -37 ps), so it now aims 40 ps above
the period. The last misses were then repaired by ``top-eco`` on the
routed database, with the layout's extraction at both corners, in two
rounds.

====================  ==========  ==========  ==========  ==========
Figure                top-18      ECO aim     ECO aim     ECO aim
                      (routed)    10%         20%         10%, clock
                                                          buffers
====================  ==========  ==========  ==========  ==========
Setup, func/slow      -4.0 ps     +15.1 ps    +3.8 ps     +14.7 ps
Hold, func/fast       +8.6 ps     +8.6 ps     +8.6 ps     +8.6 ps
Slew misses (slow)    5           1 (clock)   2           0
Route markers         0           0           0           0
====================  ==========  ==========  ==========  ==========

A hold margin of 10 ps in the ECO buffered 4,363 paths that met, so hold
is repaired only where it fails.

5. Results
==========

The final timing of the ECO's database, one session for each mode and
corner, is below. Register latency counts the slices' clock pins as
registers, so its least value is theirs.

============  =========  =========  ==================  ===============
Mode/corner   Setup      Hold       Top registers       Slice pins
============  =========  =========  ==================  ===============
func/slow     +14.7 ps   +20.3 ps   476 to 493 ps       165 to 174 ps
func/fast     +123.4 ps  +8.6 ps    257 to 273 ps       93 to 102 ps
============  =========  =========  ==================  ===============

With the slow view's latency of 321 to 357 ps, the slices' registers are
clocked at about 486 to 531 ps, beside the top's. Of 70,861 placed cells,
13.8% are SLVT.

6. Sign-off
===========

``make signoff-top`` (``signoff run signoff/mfw_top.toml -j 6 --record``)
ran whole on the layout of run top-19 with the RTL and constraints of commit
827e175 and the slice's routed views. It took 125 minutes, most of them in
the DRC deck's 227 windows and in the mutants. Its verdict, one line a
group, is in ``signoff_mfw_top.txt``:

::

  SIGNOFF FAIL mfw_top (not signed off): 24 passed; failed: gatesim, ir,
  electrical, constrained, levels; not applicable: frozen, antenna,
  rebuilt, faults, record

Among its figures are a setup slack of +11.4 ps and a hold slack of +8.1 ps
over both modes and three corners, 0 router and 0 DRC violations, a clock
slew of 47 ps, 474 mW at the workload, lines 100% and branches 99.8%, and
mutants 26 of 30 and 18 of 20. The failing groups stand as follows.

===========  ===========================================  ======================
Group        Miss                                         State
===========  ===========================================  ======================
ir           9.77% on VDD and 8.05% on VSS against 2%,    open, listed
             worst inside slices 5 and 6
electrical   three pins over the slew limit in            open, listed
             sign-off's extraction, at most 174.3 ps
gatesim      every run from random starts 1 to 3 stopped  fixed in 716b6c9
             on a slice invariant at 1 ns (DR-29)
constrained  ``axi_aresetn`` cut in every mode by a       fixed in 6e0adbd
             false path
levels       the slice's RTL changed during the run       slice run again
===========  ===========================================  ======================

``signoff run --only gatesim`` on the top at commit 716b6c9 then passed all
24 runs (``signoff_mfw_top_gatesim.txt``), and the early sign-off of the
placed top passes ``constrained`` since commit 6e0adbd.

The drop is that of 474 mW fed at bump points 43.2 um apart on M9, through
the top's M9 and M8 straps at a 21.6 um pitch and its M7 straps at 10.8 um,
into the slices' M6 straps. The slice alone drops 0.97% from its own pins,
so most of the drop lies in the top's grid over the slices, which must be
made denser. The three slew misses are read by sign-off's own extraction,
up to 16% above the flow's, on which the ECO repaired; the ECO round on
sign-off's extraction (``top-eco-signoff``) has not yet run.
