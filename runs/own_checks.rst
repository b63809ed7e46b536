=================================
Own checks on the routed levels
=================================

.. sectnum::
   :suffix: .

The project's own checks cover what sign-off does not measure. Each was
shown failing once on a bad input by its tests in ``tests/``, and each ran
in the ``make signoff`` of a clean clone of commit 4c71273, on the netlists
and extraction of that run's whole sign-off of both levels. A figure that
misses stands in ``signoff/pending`` under a key without a colon, and the
check then reads it as open.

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
flat-timing, func/slow      setup +6.0 ps, hold +7.3 ps; clk skew       pass
                            63.4 ps, insertion at most 511.4 ps;
                            axi_clk skew 17.3 ps, insertion at most
                            485.9 ps; clock transition 69.9 ps
flat-timing, func/fast      setup +96.1 ps, hold +8.1 ps                pass
flat-timing, shift          setup +47.4 ps, hold +8.9 ps (slow),        pass
                            +8.1 ps (fast); clock transition 69.9 ps
slvt-slice, slvt-top        17.5% of 19,970 cells; 13.6% of 69,464      pass
utilization-slice           60.1% (cells and SRAMs over the core)       pass
utilization-top             36.8% (own cells over own rows)             open
channels-top                seven channels of 1.350 um                  pass
throughput-top              8.0 checks a cycle x 1.4 GHz = 11.20 G/s    pass
idle-power-block            13.3% (14.073 mW idle against 105.732 mW    pass
                            at full load); top's own 26.2%, slices
                            9.0%
==========================  ==========================================  ===========

The flat timing reads both levels' final netlists and sign-off's
extraction of each, with all eight slice copies, in one session for each
mode and corner. Skew and insertion count every register and SRAM clock pin
of both levels, and leave out clock gates and the AXI divider, which is
clocked from an early tap on purpose. The worst setup path runs from a
slice's home-agent register to its port through the east strip, and the
worst clock transition is now inside a slice, at 69.9 ps against 75 ps.

The block's idle power counts the standard cells of the top and all eight
slices, simulated together under the testbench's ``test=idle`` and
``test=workload`` runs and read in one timing database at the typical
corner; the SRAMs are listed apart (9.281 against 280.811 mW). The top's
own share is high because its clock tree runs ungated while idle, as
``closure.rst`` explains. The level-by-level power runs
(``idle-power-slice``, ``idle-power-top``) were not run here, since sign-off
counts each slice at its own run's power there.
