=================================
Own checks on the routed levels
=================================

.. sectnum::
   :suffix: .

The project's own checks cover what sign-off does not measure. Each was
shown failing once on a bad input by its tests in ``tests/``, and each ran
on the routed levels of commit 827e175: the slice's netlist and
extraction from its whole sign-off run, and the top's from the run listed in
``signoff_mfw_top.txt``. A figure that misses stands in ``signoff/pending``
under a key without a colon, and the check then reads it as open.

The results are listed below.

==========================  ==========================================  ===========
Check (make target)         Figure                                      Result
==========================  ==========================================  ===========
scan-slice                  4 chains of 1,377 to 1,378 flops shifted,   pass
                            9 SRAMs held off in test mode
scan-top                    44 chains of 1,377 to 1,452 flops through   pass
                            both levels, 72 SRAMs held off
xcheck-slice                9 one-bit outputs known from reset cycle 8  pass
                            to 415 cycles after release
xcheck-top                  35 one-bit outputs known over the same      pass
                            window
flat-timing, func/slow      setup +13.0 ps, hold +19.8 ps; clk skew     open (clock
                            51.0 ps, insertion at most 500.4 ps;        transition)
                            axi_clk skew 23.4 ps, insertion at most
                            492.4 ps; clock transition 75.3 ps
flat-timing, func/fast      setup +85.5 ps, hold +8.1 ps                pass
flat-timing, shift          hold +19.8 ps (slow), +8.1 ps (fast);       open (clock
                            clock transition 75.3 ps (slow)             transition)
slvt-slice, slvt-top        17.5% of 19,970 cells; 13.8% of 70,885      pass
utilization-slice           60.1% (cells and SRAMs over the core)       pass
utilization-top             36.8% (own cells over own rows)             open
channels-top                seven channels of 1.350 um                  pass
throughput-top              8.0 checks a cycle x 1.4 GHz = 11.20 G/s    pass
idle-power-slice            idle 0.908 mW of standard cells against     pass
                            10.132 mW at full load, 9.0%
idle-power-top              6.3 mW idle against 26.0 mW at full load    not judged
                            (24%), read from the two reports
==========================  ==========================================  ===========

The flat timing reads both levels' final netlists and sign-off's
extraction of each, with all eight slice copies, in one session for each
mode and corner. Skew and insertion count every register and SRAM clock pin
of both levels, and leave out clock gates and the AXI divider, which is
clocked from an early tap on purpose. The clock transition is 0.3 ps over
its limit on one trunk buffer's input, where the flow's own extraction read
it within the limit after the ECO.

The slice's idle power is that of sign-off's power check on ``test=idle``,
against the same check on ``test=workload``, both on the routed slice. Its
standard cells draw 9.0% of their full-load power when idle, against the
15% the specification allows.

The top's two power runs were made at commits 716b6c9 (idle) and 7b769b5
(workload), and the slice's sign-off report that both read for the slices'
power was written again between them, so the judge refused the pair
(``the two reports rest on different inputs``). Read from the two reports,
the top's own cells draw 6.3 mW idle against 26.0 mW at full load, 24%,
which would miss the 15% bar; the slices count at their own workload power
in both runs. The pair must be run again on one set of inputs before this
figure is judged.

