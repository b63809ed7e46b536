#################################
Penzance-MFW closure summary
#################################

Every figure below comes from one ``make signoff`` in a clean clone of
commit ``9b36cc7`` (release 1.4; 2 h 4 min on a machine of 15 cores), which
rebuilt the base and the refit databases from the RTL, ran the whole
sign-off of ``mfw_slice``, ``mfw_top``, ``mfw_slice_refit`` and
``mfw_top_refit`` in that order, and ran the own checks on each database.
``make handoff`` then wrote both databases' views from the same build. The
sign-off excerpts are in ``runs/signoff_*.txt`` and the recorded figures in
``runs/signoff.csv``. "Slice" and "top" name the level's own whole
sign-off; "flat" names the flat timing of the top with all eight slices and
sign-off's extraction.

======================  ======================  ================================  ================================
Target                  Limit                   Base                              Refit
======================  ======================  ================================  ================================
Sign-off verdict        SIGNOFF PASS            PASS slice, PASS top              PASS slice, PASS top
Setup, slow             met                     slice +29.3, top +19.6,           slice +24.5, top +19.9,
                                                flat +5.0 ps                      flat +10.3 ps
Hold, both corners      met                     slice +7.7, top +9.4,             slice +7.2, top +9.6,
                                                flat +8.6 ps                      flat +5.8 ps
Data slew               150 ps                  met at both levels                met at both levels
Clock transition        75 ps                   71.7 ps (flat)                    72.5 ps (flat)
Clock skew              120 ps                  clk 84.0, axi_clk 7.6 ps          clk 77.4, axi_clk 10.3 ps
Insertion delay         650 ps                  at most 540.2 ps                  at most 512.8 ps
Static IR drop          1% slice, 2% top        slice 0.89 / 0.94%,               slice 0.79 / 0.77%,
                                                top 1.24 / 1.09%                  top 1.26 / 1.17%
Die area                slice 10,400, top       10,292 and 111,462 um2            9,870.5 and 104,714 um2
                        112,600, refit 105,850
Idle power              15% of full load        12.7%                             12.0%
SLVT share              28% of cells            slice 19.6%, top 16.2%            slice 23.8%, top 15.0%
Starting utilization    60% (refit slice 64%)   slice 60.0%; top 36.8% (listed)   slice 63.7%; top 40.2% (listed)
Channels                12 um                   1.350 um                          1.080 um
Throughput              11.2 G checks/s         11.20 G/s                         11.20 G/s
Coverage, mutants       90%; 85% and 70%        met at both levels                met at both levels
DRC, LVS, equivalence   none                    pass                              pass
Frozen logic and pins   base logic; W, N, E     not applicable                    pass (sign-off ``frozen``,
                        pins exact, S order                                       own pin check)
Scan, four-state        shift; outputs known    pass                              pass
Aspect ratio            near-square (1.3)       1.35 (listed)                     1.27
======================  ======================  ================================  ================================

Open, each a row of ``signoff/pending`` with its cause: the top's outline,
aspect 1.35 and its own cells at 36.8% (refit 40.2%) of its rows against
60%, after three outlines were tried.

Flat timing of the top with its eight slices is met in both databases. The
slices' registers are aimed at the top's mean clock arrival after the tree,
and long clock branches get a twin driver. The ECO's port rounds repair
every clk port against the flat clock offset that flat timing measures and
10 ps for the clock reconvergence credit that it lacks. The refit slice
meets per-port home-agent budgets taken from flat timing.

The figures nearest their limits: the base top's port registers, the
worst 33.8 ps from the mean clock arrival at the slow corner against
35.7 ps (sign-off's ``clocks``), and the base's flat setup, +5.0 ps.

The SRAMs are the platform's abstract models, so every timing figure into
and out of them and every power and IR figure that includes them is an
estimate. CI builds and checks the base database only; the refit is built by
``make signoff``.
