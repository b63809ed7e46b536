################################
Penzance-MFW integration notes
################################

.. sectnum::
   :suffix: .

========
Delivery
========

Penzance-MFW is delivered as one hard block, ``mfw_top``, built in ASAP7
from one frozen netlist in two outlines. The base outline is 287.712 um by
387.99 um. The refit outline is the same block with a strip of 6% of the
height removed along the south edge, for the growth of the coherence
directory to the south. Both outlines keep the west, north and east pins at
the same coordinates in the parent's frame, and the south pins in the same
order.

The top-level owner receives the items below for each outline. The RTL and
the testbench are complete, and both levels have been synthesized and placed
in the base outline. The clock trees, routing and the refit outline are not
built yet, so the block's timing so far is an estimate from placement with
ideal clocks.

================  ====================================  ==================
Item              Form                                  Status
================  ====================================  ==================
layout            GDS                                   not built yet
abstract          LEF with pins and blockages           not built yet
timing views      Liberty, slow and fast corners        not built yet
netlist           Verilog, scan chains stitched         placed, not routed
parasitics        SPEF for each corner                  not built yet
constraints       SDC for the ``func`` and ``shift``    written, run on
                  modes                                 the placed layouts
pin order         one list for each edge                placed, base
                                                        outline
closure summary   one page, targets against results     not built yet
================  ====================================  ==================

The ports, the credit protocols and the registers are specified in the
interface description, and the function in the specification.

=======
Outline
=======

The outline follows from the measured cell counts, 13,591 cells in each
slice and 41,016 in the top's own logic at synthesis. The eight slices stand
in one column between a west band that holds the top's logic and an east
strip that holds the home-agent port buffers. The sizes of both outlines are
listed below.

========================  ========================  ========================
Quantity                  Base                      Refit
========================  ========================  ========================
die                       287.712 um by 387.99 um   287.712 um by 364.5 um
rows of 0.27 um           1,437                     1,350
slice                     223.344 um by 171 rows    223.344 um by 164 rows
channels between slices   5 rows (1.35 um)          4 rows (1.08 um)
north and south margins   10 and 24 rows            10 and 0 rows
aspect ratio              1.35                      1.27
========================  ========================  ========================

Each slice starts on a multiple of 8 rows, where its M4 pins meet the top's
M4 tracks. The base width is 60.048 um of band, 223.344 um of slice and
4.320 um of strip. The aspect ratio of the base outline is above the
near-square target, and the top's own cells fill about 31% of its rows
against the 60% target. Both stay open, because a narrower band would leave
too little room for the crossbar's wiring and make the die taller still.

======
Clocks
======

The block takes one clock, ``clk``, at 1.4 GHz (714 ps), on the middle of its
west edge. No clock inside is asynchronous to it. The register file runs on
``axi_clk``, which the block divides from ``clk`` by two. Its AXI4-Lite ports
are timed on ``axi_clk``, so the parent's master must run in step with it.
``clk_div_phase`` marks each ``clk`` cycle that ends with a rising edge of
``axi_clk``, and a master on ``clk`` can use it as its enable. In the
``shift`` mode ``clk`` runs at 10 ns and also clocks the AXI domain.

======================================  ============================
Clock quantity                          Value
======================================  ============================
``clk`` period                          714 ps
``axi_clk`` period                      1,428 ps (``clk`` / 2)
shift period                            10 ns
setup and hold uncertainty              21 ps and 8 ps
insertion delay, ``clk`` registers      at most 650 ps
insertion delay, ``axi_clk`` registers  at most 765 ps
skew across the hierarchy               at most 120 ps
max transition, clock and data          75 ps and 150 ps
======================================  ============================

======
Resets
======

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain. Both
are synchronous and active low, ``rst_n`` on ``clk`` and ``axi_aresetn`` on
``axi_clk``. Each must be held low for at least two cycles of its clock. The
divider stops, with ``axi_clk`` low, only while both are asserted, and then
``axi_aresetn`` may be released at any ``clk`` edge.

After ``rst_n`` is released the slices clear their tables, which takes about
256 cycles. The block then returns eight credits on each fabric channel. The
fabric and the home agents must reset their own credit state with ``rst_n``
and return their buffer counts afterwards, at most 63 per counter. The block
denies every header until software programs the tables, because they clear to
all-zero entries. A reset of both domains is needed after test mode.

============
Port budgets
============

The parent's logic must meet these input and output delays, counted from the
mean clock arrival at the block's registers. Each value is the share of the
cycle that lies outside the block.

=========================================  ===========  ======  ======
Ports                                      Clock        Input   Output
=========================================  ===========  ======  ======
fabric request, writeback, response        ``clk``      300 ps  320 ps
home agent                                 ``clk``      360 ps  370 ps
AXI4-Lite and ``irq_violation``            ``axi_clk``  600 ps  600 ps
``clk_div_phase``, ``rst_n``, test pins    ``clk``      300 ps  320 ps
every port in the ``shift`` mode           10 ns        2.0 ns  2.0 ns
=========================================  ===========  ======  ======

For one header per cycle on a class, a home agent must return at least 13
credits and a fabric port at least 5 response credits, plus one for each
cycle of its own beyond a register at each pin.

====
Pins
====

The pins are placed by interface, as listed below. The counts follow from the
port list.

=====  ======  ==========================================  ========
Edge   Pins    Interfaces                                  Layers
=====  ======  ==========================================  ========
west   1,050   fabric ports 0 to 3 from north to south,    M4, M6
               ``clk`` and ``rst_n`` in the middle
north  117     AXI4-Lite, ``irq_violation``,               M5, M7
               ``clk_div_phase``
east   800     home agents 0 to 7 from north to south      M4, M6
south  90      ``scan_en``, ``test_mode``, then            M5, M7
               ``scan_in[c]`` and ``scan_out[c]`` for
               c = 0 to 43 from west to east
=====  ======  ==========================================  ========

No west or east pin lies in the south strip that the refit removes. The
pins of home agent s lie in the rows that slice s covers in both outlines, so
each home agent keeps a short, straight connection. The block routes signals
up to M7 and keeps M8 and M9 for its supply grid. Its supply pins are its M9
straps, 1.6 um wide, one VDD and one VSS strap every 5.4 um across the whole
die.

==============
Power and test
==============

The block draws about 475 mW at 1.4 GHz under the sustained workload, 678
mA on each rail at 0.7 V, with 1.2 mW counted for each of the 72 SRAMs. The
static IR drop inside the block is limited to 3% per rail, 2% in the top and
1% in each slice, measured from the feed points below.

The parent must feed each rail through a bump lattice over the die: 10
columns by 13 rows, 28.73 um by 29.85 um apart, the rails alternating as on
a checkerboard (65 bumps for each rail, about 10.4 mA each), each bump with
a pad of at least 16 um that lands on every M9 strap of its rail beneath it.
The first bump, a VDD bump, stands at (14.36, 14.92) um from the die's south
west corner. The top's measured drop, 1.23% on VDD and 1.22% on VSS, rests
on this feed, and a sparser one raises it. Idle standard-cell power is at
most 15% of the sustained workload's.

The block has 44 scan chains, shifted at 100 MHz with ``scan_en`` and
``test_mode`` high. The top's 12 chains hold 1,451 or 1,452 flops each and
the four chains of each slice 1,383 or 1,384. In functional use ``scan_en``
and ``test_mode`` must be held at 0. While ``test_mode`` is high the tables
are never written.
