####
Runs
####

.. sectnum::
   :suffix: .

=============
Table of runs
=============

Each layout run that decided something is listed below, in the order in
which it ran, with the commit of its scripts and RTL. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and ideal clocks, and area is the
standard-cell area after placement. Overflow and DRC count stay empty until a
run reaches global and detailed routing.

=========  =====  ===============  =========  ========  ==========  ========  ========  =====  ===========
Run        Level  Commit           Stage      WNS (ps)  TNS (ps)    Hold      Overflow  DRC    Area (um2)
=========  =====  ===============  =========  ========  ==========  ========  ========  =====  ===========
slice-1    slice  before 496ecc5   placement  -0.7      -1.3        +23.3     not run   none   3,386.6
slice-2    slice  496ecc5          placement  -42.3     -37,507     +24.2     not run   none   3,404.2
slice-3    slice  0eaf164          placement  +32.1     0           +21.9     not run   none   3,400.9
top-1      top    before 292acb3   placement  -348.5    -885,300    n/a       not run   none   n/a
top-5      top    before 292acb3   placement  -322.6    -21,750     +19.8     12,237    none   10,953
top-10     top    292acb3          placement  +5.1      0           +19.2     2,771     none   10,789
slice-4    slice  78adef6          placement  +32.1     0           +21.9     not run   none   3,400.9
top-11     top    78adef6          placement  +6.6      0           +18.6     not run   none   10,848
=========  =====  ===============  =========  ========  ==========  ========  ========  =====  ===========

The top's overflow figures are gcell edges over the derated capacity in a
global route estimate without timing, all of which still had free tracks in
top-10. Slice-1 ran on the RTL before its last revision, which was not
committed, and the top's runs 1 to 8 ran on scripts that changed between
them. Their records explain each step. Slice-4 and top-11 are the clean
build of ``make ci`` in a fresh clone of commit 78adef6, which also passed the
early sign-off, floorplan, slack and equivalence checks; the pictures in this
folder come from it.

=======
Records
=======

The records below give the failing paths, the cause, the fix and the figures
before and after.

===========================  ==============================================================
Record                       Subject
===========================  ==============================================================
``mfw_slice_place.rst``      slice placement: scan enable at speed, the range syndrome
                             ahead of the raw bank register, outline sized with scan flops
``mfw_top_place.rst``        top placement: band logic east of the slice column, the fenced
                             port-buffer strip, scan enable at speed, congestion at the
                             band's middle
``function.rst``             testbench, mutants and equivalence of both levels
===========================  ==============================================================
