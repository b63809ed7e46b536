===============================
Slice routed to GDS, first pass
===============================

.. sectnum::
   :suffix: .

The slice now routes. Two changes, one in the RTL and one in the floorplan,
took global routing from 42,993 gcell edges over capacity to none over the
physical tracks, and detailed routing ended with no violation. The routed
slice passed every group of a whole sign-off run but ``record``, which
needs a run with ``--record``. The runs are slice-8 (placement) and slice-9
(tree to GDS) of the table of runs, on the scripts and RTL of commit
d064797.

Cause
=====

The first global route stopped on this warning (slice-5 and slice-6):

::

  [WARNING GRT-1285] 1047 nets must cross the edge of the area from (0.0, 0.0)
  to (135.1, 46.2) um, but at these settings the router counts 493 tracks
  across it, so the route can't finish.

With two rows of four banks, the memories covered 43.2 um of the slice's
46.17 um height at every bank column, and only M6 ran east to west there.
Of the 818 nets across one column, 256 were the read data of banks 0 to 3
on their way to the table port's read-back multiplexer, which took all eight
banks' 64 bits in one place.

Fix
===

The RTL change (commit 3905c05) reads a range entry back through the lane
that owns its bank. A table read loads the lane's raw register, which is
idle then because a table grant waits for an empty pipeline, and an AND-OR
chain from the last lane to lane 0 carries the selected codeword to the
syndrome stage. The latency of a table operation is unchanged, and an RTL
assertion checks that a table capture never meets a lookup's raw load. Both
levels' benches passed, in both simulators.

The floorplan change (commit a14fbfa) places the eight banks in one row
along the north edge, as four facing pairs with an 8.7 um channel each. The
band of 23.8 um south of the row holds no memory, so M2 and M4 run the
length of the slice beside M6. The home-agent pins stay south of the row.

The figures of the two global routes compare as follows.

=============================  ==============  ==============
Figure                         slice-6         slice-9
=============================  ==============  ==============
Banks                          two rows        one row
Read-back                      multiplexer     lane chain
Setup slack, placement (ps)    +34.2           +30.3
Hold buffers at the tree       1,702           1,366
Tree latency (ps)              308-348         298-320
Edges over adjusted capacity   42,993          1,227
Edges over physical tracks     42,993          0
Detailed route violations      not run         0
=============================  ==============  ==============

Results
=======

The final stage timed the extracted layout in one session for each mode and
corner.

============  =========  =========  ===============  ==========
Mode/corner   Setup      Hold       Register clock   Skew
============  =========  =========  ===============  ==========
func/slow     +16.0 ps   +17.0 ps   283 to 321 ps    38.7 ps
func/fast     +139.4 ps  +7.4 ps    152 to 180 ps    27.6 ps
shift/slow    +7162 ps   +17.0 ps   283 to 321 ps    38.7 ps
shift/fast    +7295 ps   +7.4 ps    152 to 180 ps    27.6 ps
============  =========  =========  ===============  ==========

The memories are clocked at 286 to 309 ps at the slow corner. Of 19,970
placed cells, 17.5% are SLVT.

``signoff run signoff/mfw_slice.toml -j 6`` then ran on the routed slice.
Its verdict:

::

  SIGNOFF FAIL mfw_slice (not signed off): 27 passed; failed: record;
  not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures include a setup slack of +17.4 ps and a hold slack of +8.1 ps
over both modes and three corners, 0 router and 0 DRC violations, a static
IR drop of 0.97%, 56.0 mW at the workload (45.9 mW of it in the memories),
100% of lines and branches, and mutants at 29 of 30 and 17 of 20. The
deck's note says that it ran on 36 of the die's 115 windows, and that 19,140
markers in rules that stock blocks also break were not judged.

Views for the top
=================

``slice-final-views`` writes each corner's view from the routed slice with
its parasitics and its tree, one session a corner. The slow view gives the
clock pin a tree latency of 321 to 357 ps and a load of 2.27 fF. A view
written from the placement, with the clock ideal, gives 0 ps and 234.5 fF,
because the placed clock net still reaches every register. The top's tree
built on such views left its slice clock pins at 198 to 205 ps of slew and
the slices' registers 216 ps after its own, so the top now reads the routed
views from a folder of their own once they exist.

Open
====

* The shift-mode setup figures are against the 10 ns shift clock.
* The gate-level simulation in sign-off passed on this netlist, but the
  project's own scan shift and four-state runs have not yet run on it.
