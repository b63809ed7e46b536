======================================================
Two-column outline trial at placement and global route
======================================================

1. Outline
==========

The trial places the eight slices in two columns of four, on either side of
a spine that holds the top's own logic. Slice 2r stands in the west column
and slice 2r + 1 in the east column, in row r counted from the north, so the
home-agent ports keep their order 0 to 7 down the east edge. The west slices
are mirrored (MY), so that their input pins face the spine and their
home-agent pins face the west strip. The rows are cut at both columns, and
the channels and margins over the columns hold no cells.

The slice is reshaped to 268 rows (72.36 um) by 142.56 um (330 steps of
0.432 um). Its macros and cells (3,240.3 and 2,932.7 um²) then fill 59.8% of
its 10,315.6 um². The segment SRAM (``fakeram7_256x32``, 8.36 by 42.0 um)
needs 43.08 um with its 0.54 um keep-out to the north and south, so it still
stands upright. The die follows from the slice:

* width: 5.184 (west strip) + 2 x 142.56 (slices) + 49.248 (spine) + 6.48
  (east strip) = 346.032 um
* height: 24 (north margin) + 4 x 268 (slices) + 3 x 28 (channels) + 24
  (south margin) = 1,204 rows = 325.08 um

A slice and its channel take 296 rows, a multiple of 8, so every slice's M4
pins meet the top's M4 tracks. The outline of this trial is listed below.

===============================  ==========================
Quantity                         Trial
===============================  ==========================
die                              346.032 x 325.080 um
die area                         112,488 um²
aspect ratio, height over width  0.94
channels between slices          7.56 um (28 rows)
north and south margins          6.48 um (24 rows)
west strip, spine, east strip    5.184, 49.248, 6.480 um
own rows                         19,297 um²
own cells over own rows          47.0% at the floorplan,
                                 61.0% after placement
===============================  ==========================

At the floorplan, 41,225 own cells (9,063 um², scan flops included) stand
in the rows. After placement and its repair there are 64,051 (11,776 um²).

2. Slice views
==============

``flow/trial_2col/slice_view.py`` writes the reshaped abstract from the
routed slice's abstract (``build/mfw_slice/final_views/mfw_slice.lef``). It
keeps the 608 signal pins with their layer (M4) and shape (0.084 by 0.024
um), the 508 input, credit, poison, table and test pins on the edge that
faces the spine and the 100 home-agent pins on the outer edge. Each edge
keeps its order from south to north, respaced evenly on M4 tracks between
6% of the height and 0.85 um below the north edge. The M6 supply straps
(5.4 um pitch) and the rail ends on M1 and M2 are repeated over the new
height, and the obstruction covers the whole slice on M1 to M6 and the
threshold layers, as in the routed abstract.

Timing uses the routed slice's slow and fast views as they are, since the
logic is the same. The reshaped slice was not itself placed, so its own
wires, tree and pin-to-register paths are those of the present slice. Every
figure below therefore rests on an abstract and on the memories'
typical-only model, and is an estimate.

3. What ran
===========

``make trial-2col-place`` ran the floorplan and placement of the frozen top
netlist (``build/mfw_top/synth.v``) with 4 threads. The base top's power
grid, scan swap and stitch, port-buffer release, placement repair and flow
constraints were reused as committed at 5e5f8c7. The outline, slice
placement, pins, spine regions and the east-strip fence for the home-agent
port buffers are the trial's own. Placed timing is the slow corner (SS,
0.63 V, 100 C) with 5% derates, ideal clocks and the platform's average
wire values, read with ``constraints/mfw_top_func.sdc``.

``make trial-2col-grt`` then routed the placed database globally with the
base top's settings (M2 to M7, 25% adjustment on every layer) and counted the
tracks that the route uses across the spine's middle cut and through the
passages over each column. A net uses a track where one of its route guides
on that layer spans the cut line, which lies on a gcell boundary (0.57 um).
Free tracks are those clear of supply straps. Repeated runs gave the same
counts.

4. Global route
===============

The global route ends with overflow on every layer, as its final report
shows.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              737139        363307           49.29%             5 /  0 / 33138
  M3             1026301        527831           51.43%             0 /  6 / 11174
  M4              783448        430579           54.96%             4 /  0 / 27607
  M5              729424        370786           50.83%             0 /  5 / 9148
  M6              464479        247977           53.39%             5 /  0 / 27140
  M7             1795572        293512           16.35%             0 /  5 / 8995
  Total          5536363       2233992           40.35%            14 / 16 / 117202

The present column's own global route, at its routing stage, ends at 5,168
tracks over the adjusted capacity, all of them with free tracks left. Here
26,647 gcell edges are short of free tracks as well, and the worst gcell,
at (5.7, 100.3) um over the west edge of slice 4, where its home-agent pins
lie, is asked for 5.6 times what detailed routing can fill. The spine's
middle cut and the west passages measured as follows
(``build/trial_2col/reports/trial/cuts.txt``).

=============================  =====  ======  =====  =====  =====
Cut                            Layer  Tracks  Free   Used   Use
=============================  =====  ======  =====  =====  =====
spine, y = 162.45 um           M3     1,368   1,368  909    66.4%
spine, y = 162.45 um           M5     1,026   964    672    69.7%
spine, y = 162.45 um           M7     769     680    435    64.0%
spine, y = 162.45 um           all    3,163   3,012  2,016  66.9%
west, north margin (6.48 um)   all    404     381    77     20.2%
west, channel 1 (7.56 um)      M2     196     196    180    91.8%
west, channel 1 (7.56 um)      M4     157     157    153    97.5%
west, channel 1 (7.56 um)      M6     118     106    102    96.2%
west, channel 1 (7.56 um)      all    471     459    435    94.8%
west, channel 2 (7.56 um)      all    471     459    363    79.1%
west, channel 3 (7.56 um)      all    471     459    411    89.5%
west, south margin (6.48 um)   all    403     385    222    57.7%
=============================  =====  ======  =====  =====  =====

The spine's cut is crossed by 2,007 nets and holds them within the 75% that
the adjustment leaves. The west passages carry 1,508 wires against 2,143
free tracks (70%), but unevenly, and all three channels are over 75%. The
east column's passages carry 15 to 173 wires each (under 38%). The gcells of
the congestion report fall mostly in three regions
(``build/trial_2col/reports/trial/overflow_regions.txt``).

===========  ==========  ======  ============
Region       Direction   Gcells  Tracks over
===========  ==========  ======  ============
west column  horizontal  9,919   60,234
spine        vertical    5,827   18,312
west strip   vertical    2,345   9,592
other                    679     1,884
===========  ==========  ======  ============

The west column's wires are the fabric ports on their way from the west
edge to the spine and the west slices' home-agent ports on their way to the
east edge. Both must turn in the 5.2 um west strip and cross the column in a
channel, since the top has no horizontal layer over a slice. The die has
112 um² left under the area goal, so neither the strip nor the channels can
grow without narrowing the spine, whose cut has about 8 points of margin.

5. Placed setup
===============

The 20 worst endpoints after placement are all home-agent outputs of the
west column. Worst slack is -530.9 ps and total negative slack -135.5 ns
(``build/trial_2col/reports/trial/summary.txt``). Worst slack by slice is
listed below.

=====  ==========  ===========
Slice  Column      Worst slack
=====  ==========  ===========
0      west        -530.9 ps
2      west        -381.0 ps
4      west        -384.5 ps
6      west        -378.2 ps
=====  ==========  ===========

The worst path leaves slice 0's pin 150.6 ps after the clock edge, so 172.4
ps remain to the port against the 370 ps output budget and 21 ps of
uncertainty. The top's buffers and wires take 703 ps. Each of the four long
stages below crosses a column in a channel or margin, where no rows allow a
repeater.

::

     1    9.7   52.8  471.4  150.6 v u_slice0/ha_hdr[80] (mfw_slice)
     1    4.3   14.9   33.3  183.8 v rebuffer5744/Y (BUFx6f_ASAP7_75t_L)
     1   32.3   19.8   29.0  212.9 v rebuffer5742/Y (BUFx12f_ASAP7_75t_L)
     1    7.7   26.5  130.6  343.5 v rebuffer22729/Y (BUFx6f_ASAP7_75t_L)
     1   35.5   21.2   37.5  381.0 v rebuffer5743/Y (BUFx12f_ASAP7_75t_L)
     1   33.2   29.8  152.3  533.3 v output1312/Y (BUFx12f_ASAP7_75t_L)
     1   38.5   26.2  136.1  669.4 v load_slew25341/Y (BUFx12f_ASAP7_75t_L)
     1   11.3   34.4  174.4  843.7 v load_slew28242/Y (BUFx6f_ASAP7_75t_L)
                44.8   10.1  853.9 v ha0_hdr[80] (out)
                            -530.9   slack (VIOLATED)

The first two buffers stand in the west strip, the next two in the spine,
and the port buffer (``output1312``) in the east strip beside the port. The
two buffers after it were added by the placement's repair, and since the
east strip is fenced for port buffers alone, ``load_slew25341`` was
legalized into the spine, 145 um away, which costs about 310 ps. That detour
comes from the trial's fence, but the path already reaches the port buffer
at 533.3 ps, 210 ps after the required time. Within the frozen RTL the wire
from the slice's pin would have to fit in 172 ps, against 383 ps to the port
buffer here. Only a home-agent register moved out of the slice into the
east strip would take this wire off the port path, which changes the slice
boundary and the RTL, and that was not tried.

6. Decision
===========

The trial is measured against the adoption rule below.

===============================  ===================  ==============  ======
Condition                        Rule                 Trial           Result
===============================  ===================  ==============  ======
aspect ratio, height over width  0.77 to 1.3          0.94            met
die area                         112,600 um² at most  112,488 um²     met
global-route overflow            none                 117,202 tracks  missed
placed setup slack               -35.7 ps at least    -530.9 ps       missed
RTL                              unchanged            unchanged       met
===============================  ===================  ==============  ======

The two-column outline is not adopted, and the one-column outline stays the
base. The trial stopped at the overflow of the west channels, so the setup
of the home-agent paths was not read with those nets on M6 or M4, and the
home-agent credit inputs were not read apart. The clock tree, detailed
route, sign-off's early checks and the refit were not run on the trial.

The placement is shown in ``outline_trial_place.png``, drawn by
``make trial-2col-place``.
