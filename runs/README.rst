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
standard-cell area after placement. Overflow is counted in gcell edges over
capacity where a global route ran, and the DRC count waits for detailed
routing.

=============  =====  ==============  =========  ========  ========  =========  ========  =======  ==========
Run            Level  Commit          Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Area (um2)
=============  =====  ==============  =========  ========  ========  =========  ========  =======  ==========
slice-1        slice  before 496ecc5  placement  -0.7      -1.3      +23.3      not run   not run  3,386.6
slice-2        slice  496ecc5         placement  -42.3     -37,507   +24.2      not run   not run  3,404.2
slice-3        slice  0eaf164         placement  +32.1     0         +21.9      not run   not run  3,400.9
top-1          top    before 292acb3  placement  -348.5    -885,300  n/a        not run   not run  n/a
top-5          top    before 292acb3  placement  -322.6    -21,750   +19.8      12,237    not run  10,953
top-10         top    292acb3         placement  +5.1      0         +19.2      2,771     not run  10,789
slice-4        slice  78adef6         placement  +32.1     0         +21.9      not run   not run  3,400.9
top-11         top    78adef6         placement  +6.6      0         +18.6      not run   not run  10,848
slice-5        slice  see record      CTS        -4.6      -25.7     met        59,975    not run  n/a
slice-6        slice  see record      CTS        +24.4     0         +16.3      42,993    not run  3,339
slice-7        slice  f367b78         placement  +32.1     0         +21.9      not run   not run  3,400.9
top-12         top    f367b78         placement  +6.5      0         +18.3      not run   not run  10,815
slice-8        slice  d064797         placement  +30.3     0         +21.1      not run   not run  3,321.3
slice-9        slice  d064797         final      +16.0     0         +7.4       0         0        3,321.3
top-13         top    see record      route      not run   not run   not run    4,765     9,824    n/a
top-14         top    see record      final      +14.7     0         -228.2     2,493     31       n/a
top-15         top    see record      final      -36.6     -38.7     -54.1      not read  0        n/a
top-16         top    0f1ee13         final      -32.7     -411.1    +0.2       not read  0        n/a
top-17         top    9120989         final      -37.0     -2,730.9  -4.4       not read  0        n/a
top-18         top    9120989         final      -4.0      -4.0      +8.6       4,936     0        n/a
top-19         top    827e175         ECO        +14.7     0         +8.6       4,936     0        10,846
trial-2col     top    5e5f8c7         global     -530.9    -135,462  +18.7      117,202   not run  11,776
                                      route                                     tracks
slice-10       slice  4c71273         final      +16.0     0         +7.4       0         0        3,321.3
top-20         top    4c71273         ECO        +23.1     0         +8.6       2,894     0        10,822
refit-slice-1  slice  see record      final      +27.9     0         +7.7       0         0        3,319.9
refit-top-1    top    see record      global     not run   not run   not run    not run   not run  n/a
                                      route
refit-top-2    top    see record      ECO        +21.3     0         -7.4       2,771     0        n/a
refit-slice-2  slice  3477f25         final      +20.4     0         +6.8       0         0        3,319.9
refit-top-3    top    3477f25         ECO        +22.3     0         +8.2       3,346     0        10,820
refit-slice-4  slice  4c43636         final      +19.2     0         +8.4       not read  0        not read
refit-top-4    top    see record      ECO        +15.8     0         +6.9       not read  0        not read
refit-top-5    top    see record      ECO        -13.7     not read  +7.1       not read  0        not read
refit-top-6    top    see record      ECO        +12.2     0         +7.0       not read  0        not read
refit-slice-5  slice  780e745         final      +19.3     0         +9.2       not read  0        not read
refit-top-7    top    780e745         ECO        +13.9     0         +7.9       not read  0        not read
refit-top-8    top    3b345a3         ECO        -10.2     -57.5     +7.9       not read  unread   not read
refit-top-9    top    after 5a3b0e8   ECO        -10.7     not read  +7.9       not read  24       not read
refit-top-10   top    a74ef3a         ECO        +16.8     0         +8.3       not read  0        not read
refit-top-11   top    see record      ECO        +13.1     0         +6.9       not read  0        not read
refit-top-12   top    see record      ECO        +15.2     0         +8.3       not read  0        not read
refit-top-13   top    7a7e931         ECO        +17.0     0         +8.3       not read  0        not read
refit-top-14   top    see record      ECO        +17.6     0         not read   not read  unread   not read
slice-11       slice  6bb2fab         final      +15.0     0         +16.0      not read  0        not read
refit-slice-6  slice  6bb2fab         final      not run   not run   not run    1,228     19       not read
slice-12       slice  ca7b204         final      +26.6     0         +17.3      not read  0        not read
refit-slice-7  slice  ca7b204         route      not run   not run   not run    1,299     236      not read
refit-slice-8  slice  9c3620e         final      +15.5     0         +7.6       1,311     0        not read
top-21         top    9c3620e         ECO        +13.1     0         +17.1      not read  unread   not read
refit-top-15   top    9c3620e         ECO        -6.0      -10.0     +18.7      not read  unread   not read
refit-top-16   top    see record      ECO        +11.8     0         +9.5       not read  0        not read
refit-top-17   top    see record      ECO        +7.4      0         +9.3       not read  0        not read
refit-top-18   top    see record      ECO        -12.6     -91.4     +9.2       not read  0        not read
top-22         top    4a2033d         ECO        +8.6      0         +7.4       not read  0        not read
refit-top-19   top    4a2033d         ECO        +13.0     0         +7.4       not read  0        not read
refit-top-20   top    see record      ECO        -21.3     -110.4    +9.4       not read  0        not read
top-23         top    4e62390         ECO        +15.0     0         +7.4       not read  0        not read
refit-slice-9  slice  see record      ECO        +13.8     0         +7.6       not read  unread   not read
top-24         top    see record      ECO        +1.3      0         -0.0       not read  unread   not read
refit-top-21   top    see record      ECO        -17.1     -131.4    +9.6       not read  unread   not read
slice-13       slice  see record      ECO        +19.3     0         +8.0       not read  unread   not read
top-25         top    see record      ECO        +4.6      0         +9.5       not read  unread   not read
top-26         top    see record      ECO        +4.8      0         +9.5       not read  unread   not read
refit-top-22   top    see record      ECO        +17.3     0         +9.9       not read  unread   not read
top-27         top    c9b6b12         ECO        +13.1     0         +9.5       not read  unread   not read
refit-top-23   top    c9b6b12         ECO        +13.9     0         +9.9       not read  unread   not read
top-28         top    5a9fbb5         ECO        +14.6     0         +9.5       not read  unread   not read
=============  =====  ==============  =========  ========  ========  =========  ========  =======  ==========

From slice-9 and top-14 on, slack is that of the extracted layout with
propagated clocks, setup at the slow corner and hold at the worse of the
two corners in either mode, and the DRC count is the router's markers. The
top's overflow there counts gcell edges over the adjusted capacity, all of
which had free tracks. The records ``mfw_slice_routed.rst`` and
``mfw_top_routed.rst`` explain each run; top-13 to top-15 ran on scripts
that changed between them, and top-16 and top-17 read the slice's trial and
routed views in turn.

The top's overflow figures are gcell edges over the derated capacity in a
global route estimate without timing, all of which still had free tracks in
top-10. Slice-1 ran on the RTL before its last revision, which was not
committed, and the top's runs 1 to 8 ran on scripts that changed between
them. Their records explain each step.

Slice-4 and top-11 are the clean build of ``make ci`` in a fresh clone of
commit 78adef6, and slice-7 and top-12 that of commit f367b78, which changed
only the AXI output force's assertion and the bench. Both passed the early
sign-off, floorplan, slack and equivalence checks, and the placement pictures
in this folder come from the second. Slice-5 is the clock tree on the
placement of slice-4, and slice-6 the clock tree of a variant placed with the
lane channels open. Their overflow is that of the global route that stopped
them (gcell edges over capacity).

Trial-2col is the two-column outline at placement and global route, on trial
slice views; its overflow counts tracks over the adjusted capacity, and it
stopped there (``outline_trial.rst``). Slice-10 and top-20 are the levels
built again after the closure changes of ``closure.rst`` (the top's grid,
the slew repair of ``test_mode`` and the clock transition margin), as
``make signoff`` built them in a clean clone of commit 4c71273, which gave
the same figures as the working build before it; the slice's figures did
not move. The refit runs are explained in
``refit.rst``; refit-slice-1 and refit-top-1 and -2 ran on scripts that
changed between them.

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
``mfw_slice_route.rst``      slice clock tree and global route: memories hung on the
                             register tree, overflow across the bank columns
``mfw_slice_routed.rst``     slice read-back through the lanes and one bank row, routed
                             to GDS, whole sign-off, routed views
``mfw_top_routed.rst``       top clock tree on the routed views, divider tap, released
                             regions, AXI reset synchronizer, ECO, whole sign-off
``own_checks.rst``           scan shift, four-state, flat timing, SLVT, utilization,
                             channels, throughput and idle power on the routed levels
``outline_trial.rst``        two-column outline at placement and global route: channel
                             overflow and home-agent paths, the column kept
``refit.rst``                refit of both levels: memory feed repeaters, pins against the
                             top's grid, clock trunks, shift-mode hold
``gds_repro.txt``            one DEF streamed twice and once changed, with fixed dates
                             (``make gds-repro``, in the clean clone of ca7acc0)
``home_budget/``             home-agent path tables of both databases and the budgets of
                             refit-top-14, with their generators
``closure.rst``              the top's IR drop, slew on ``test_mode`` and clock transition,
                             each with its cause, fix and figures
``defects.rst``              RTL and hand-off defects mended after release 1.1, and the
                             flat timing of release 1.2 repaired
``signoff_mfw_*.txt``        the verdict of each level's whole sign-off run, one line a
                             group with its failing items: those with no suffix from the
                             clean clone of commit 9b36cc7 (release 1.4), those with a
                             commit in the name from that commit, ``_partial`` a run of
                             chosen groups
===========================  ==============================================================

========
Releases
========

Each release is one ``make signoff`` in a clean clone of its commit, which
rebuilt both databases from the RTL and ran the four whole sign-offs and the
own checks. The table gives setup and hold at each level, in the order
slice, top, refit slice and refit top, and the record that describes it.

=======  =======  ==========  ==================================  ======================================
Release  Commit   Run time    Setup / hold (ps)                   Content and record
=======  =======  ==========  ==================================  ======================================
1.0      71cbc9d  3 h 50 min  +17.4/+8.1, +33.5/+8.9,             both databases signed off; refit flat
                              +19.3/+9.2, +18.1/+8.3              setup -15.4 ps and clock transition
                                                                  76.7 ps listed (``refit.rst``, "Third
                                                                  clean run (71cbc9d), release 1.0")
1.1      ca7acc0  3 h 16 min  +17.4/+8.1, +33.5/+8.9,             refit top's detour and port rounds,
                              +19.3/+9.2, +19.1/+8.3              GDS with fixed dates, home-agent path
                                                                  tables; refit flat setup -1.3 ps
                                                                  listed (``refit.rst``, "Fourth clean
                                                                  run (ca7acc0), release 1.1")
1.2      4e62390  2 h 4 min   +30.4/+7.6, +14.2/+6.4,             six RTL and hand-off defects mended;
                              +19.1/+7.2, +19.5/+7.4              flat timing missed in both databases
                                                                  (``defects.rst``, "Release 1.2")
1.3      5a9fbb5  1 h 47 min  +29.3/+7.7, +19.6/+9.4,             flat timing met in both databases
                              +24.5/+7.2, +19.9/+9.6              (``defects.rst``, "Release 1.3")
1.4      9b36cc7  2 h 4 min   +29.3/+7.7, +19.6/+9.4,             four-state runs judged by exit status
                              +24.5/+7.2, +19.9/+9.6              and clean; layouts equal to 1.3's
                                                                  (``defects.rst``, "Release 1.4")
=======  =======  ==========  ==================================  ======================================
