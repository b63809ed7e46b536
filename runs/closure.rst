=====================================
Closure of the routed top, by class
=====================================

.. sectnum::
   :suffix: .

The first whole sign-off of the top (run top-19, layout of commit 827e175)
failed the static IR drop and three slew pins, and the flat timing across
both levels read one clock trunk 0.3 ps over its transition limit. Each
class was traced to its cause before the flow was changed. The runs after
the changes are top-20 (flow) and the sign-off runs named below.

Static IR drop
==============

Sign-off's analysis of top-19 read 9.77% (68.4 mV) on VDD and 8.05% on VSS
against the top's 2%, with the worst nodes inside slices 5 and 6. Its
current file (``ir/VDD.current.csv``) gives the current of every segment,
and the static analysis was run again on sign-off's database with the same
instance powers and resistances, fed in turn at every strap of one layer,
to find where the drop falls.

==============================  =============  ===============================
Fed at                          Worst VDD      Share of the drop
==============================  =============  ===============================
bumps (sign-off's sources)      68.4 mV        33.1 mV from the bumps to M9
every M9 strap                  35.3 mV        6.3 mV from M9 to M8
every M8 strap                  29.0 mV        9.5 mV from M8 to M7
every M7 strap                  19.5 mV        19.5 mV from M7 to the slices
==============================  =============  ===============================

Even with M7 ideal, 19.5 mV remain below it. The analysis models each slice
as a block and shares its current among the nodes of its pin shapes. The
slice's abstract has, besides each full-length M6 strap, a short shape at
either end, and those ends took 58 of a slice's 81 mA. The nearest M7
straps stood 7.5 um (west) and 10.1 um (east) from the ends, and the M6
segments between them dropped up to 35.4 mV, the largest single drop of the
grid. A second share sits at each strap's middle. Above M7, each bump fed
a single M9 strap over 43.2 um, and every second strap had none.

The grid was redesigned from that current, with its arithmetic in the
specification's power section:

* M7 over each slice: a strap pair every 5.4 um in the slice's own macro
  grid, with a pair on each edge and one astride the middle, so that no
  end or middle node lies more than 0.5 um from a via.
* M8: a ninth of the slice pitch (5.28 um), each VSS and VDD strap a
  quarter pitch below and above the middle of a slice's pin pair, 1.1 um
  from its pins on average.
* M9: 1.6 um straps every 5.4 um for each rail, four times the former
  density.
* Feed: the same 65 bumps for each rail, now in one checkerboard lattice of
  10 by 13 over the die (28.7 by 29.8 um), each with a 16 um pad on every
  M9 strap of its rail beneath it.

Trials of the static analysis on the placed database, with top-19's
instance powers, gave the figures below (VDD / VSS).

======================================================  ==============
Grid                                                    Worst drop
======================================================  ==============
top-19 grid, 43.2 um bump arrays                        9.77% / 8.05%
M7 edge pairs, M8 and M9 at 5.4 um, same bumps, pads    1.60% / 2.41%
same, abstract without the end shapes                   5.68% / 5.59%
M8 at a ninth of the slice pitch over the VDD pins      0.86% / 2.06%
M8 astride each pin pair, middle M7 pair, lattice       1.23% / 1.07%
======================================================  ==============

The slice's abstract is kept as it is, since the analysis then spreads the
slice's current over fewer nodes and reads worse. On the routed top (run
top-20), sign-off's power and IR groups at 474.7 mW read 1.23% (8.59 mV) on
VDD and 1.22% (8.56 mV) on VSS against 2%, and the slice's own run 0.90% and
0.97% against 1%, so the two levels add to at most 2.2% of the 3% for each
rail.

Slew on test_mode
=================

The three pins over 150 ps in sign-off (``load_slew26462/A`` 174.3 ps,
``u_slice5/test_mode`` 169.2 ps, ``rebuffer2066/Y`` 160.5 ps) all lie on
one net, from the ``test_mode`` port to the slices. The flow's and
sign-off's extraction of top-19 were compared net by net over all 74,430
nets: sign-off's total capacitance is 0.89 of the flow's at the median
(0.76 to 0.95 between the tenth and ninetieth percentiles) and its
resistance 1.02 times, so the flow's extraction is the more pessimistic.
Timed with the flow's own extraction in OpenSTA, the pins read 178.8, 173.9
and 165.3 ps, over the limit as in sign-off. The router's timer gives a net
that case analysis holds no slew (``rebuffer2066/Y`` at 0.0 ps), and
``test_mode`` is held at 0 in the functional mode and at 1 in shift, so no
repair ever saw it.

The placement's repair and the ECO round now repair slew once more with
the case analysis on ``test_mode`` lifted. Layer values were left as they
were, since the extractions agree.

Clock transition
================

The flat timing read 75.3 ps at ``clkbuf_1_1__f_clk/A`` against 75 ps, with
sign-off's extraction, where the flow read it inside the limit. The flow's
constraints now hold clock nets to 70 ps, so the tree's repair and the ECO
leave 5 ps for the difference between the two extractions and timers.

Idle power
==========

Sign-off's power check of the top counts each slice at the power of its own
run, so the idle figure of the whole block comes from the project's own
check (``make idle-power-block``): both levels' final netlists are simulated
together under the testbench's ``test=idle`` and ``test=workload`` runs,
and their switching activity over each run's window is read in one timing
database with both levels' parasitics at the typical corner. On the routed
databases of top-19 and slice-9 it gave the figures below, in mW of
standard-cell power.

=====================  ======  ========  =====
Cells                  Idle    Workload  Share
=====================  ======  ========  =====
top's own (70,885)     6.297   25.956    24.3%
slices (8 x 19,970)    7.149   79.392    9.0%
block                  13.446  105.348   12.8%
=====================  ======  ========  =====

The block meets the 15% of the specification. The top's own share is high
because its clock tree runs ungated at the root while idle (3.91 mW in 472
tree cells), not because its storage clocks: the ingress FIFOs, the steering
and landing headers and the log entries see no clock edge in the idle
window, and only 3 of its 683 clock gates are open. The 1,059 top registers
that do clock are counters, pointers and credit state without an enable,
and the AXI register file on ``axi_clk``. No RTL was changed for this.

On the databases of the final ``make signoff`` (commit 4c71273) the same
check read 13.3%: 14.073 mW idle against 105.732 mW, the top's own cells
26.2% and the slices' 9.0%.

Levels, timing and the whole run
================================

The whole sign-off of both levels ran in one ``make signoff`` in a clean
clone of commit 4c71273: both levels rebuilt from the RTL to GDS with the
top's ECO, the slice's run, the top's run on the slice's report, and the
own checks (``runs/own_checks.rst``). Its verdicts were ``SIGNOFF PASS
mfw_slice`` and ``SIGNOFF PASS mfw_top`` (``levels`` included), and every
own check passed or read a listed item. The figures before and after the
closure changes are compared below.

==============================  ========================  ========================
Figure                          Top-19, first whole run   Top-20, final whole run
==============================  ========================  ========================
static IR drop, VDD / VSS       9.77% / 8.05%             1.23% / 1.22%
data slew, worst                174.3 ps (3 pins over)    131.9 ps
clock transition, flat          75.3 ps                   69.9 ps
setup, top / flat               +11.4 ps / +13.0 ps       +33.5 ps / +6.0 ps
hold, top / flat                +8.1 ps / +8.1 ps         +8.9 ps / +7.3 ps
clk skew, flat                  51.0 ps                   63.4 ps
power at full load              474 mW                    474.7 mW
block idle power                not judged                13.3%
verdict                         FAIL (ir, electrical,     PASS
                                levels, gatesim,
                                constrained)
==============================  ========================  ========================

The flat setup slack is the least of both levels' paths across the
hierarchy, on a slice's home-agent output to its port, and the top's own
run times the slices by their views. The slice's figures did not change
(setup +17.4 ps, hold +8.1 ps, drop 0.90% and 0.97%).

CI's clean-clone run of ``.ci/run`` at commit 6edf66e, which builds both
levels at full size through the top's ECO and checks them with sign-off's
routed groups and the equivalence of the final netlists, passed in 4,194 s
(70 minutes) while the top's whole sign-off ran beside it; the target is
about 60 minutes on an idle machine, which was not measured.

What stays open is the outline: the aspect ratio of 1.35 and the top's own
cells at 36.8% of their rows (39.1% in the refit), listed in
``signoff/pending`` with the three attempts of ``outline_trial.rst``.
