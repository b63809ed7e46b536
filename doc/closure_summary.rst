#################################
Penzance-MFW closure summary
#################################

Every figure below comes from one ``make signoff`` in a clean clone of
commit ``4e62390`` (release 1.2; 2 h 4 min on a machine of 15 cores), which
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
Setup, slow             met                     slice +30.4, top +14.2,           slice +19.1, top +19.5,
                                                flat -2.4 ps (listed)             flat -12.8 ps (listed)
Hold, both corners      met                     slice +7.6, top +6.4,             slice +7.2, top +7.4,
                                                flat -1.4 ps (listed)             flat +2.9 ps
Data slew               150 ps                  met at both levels                met at both levels
Clock transition        75 ps                   86.7 ps (flat, listed)            76.7 ps (flat, listed)
Clock skew              120 ps                  clk 94.6, axi_clk 4.0 ps          clk 89.7, axi_clk 6.7 ps
Insertion delay         650 ps                  at most 537.6 ps                  at most 519.6 ps
Static IR drop          1% slice, 2% top        slice 0.89 / 0.94%,               slice 0.79 / 0.77%,
                                                top 1.48 / 1.46%                  top 1.26 / 1.16%
Die area                slice 10,400, top       10,292 and 111,462 um2            9,870.5 and 104,714 um2
                        112,600, refit 105,850
Idle power              15% of full load        12.2%                             11.9%
SLVT share              28% of cells            slice 19.6%, top 16.0%            slice 23.8%, top 17.7%
Starting utilization    60% (refit slice 64%)   slice 60.0%; top 36.8% (listed)   slice 63.7%; top 40.0% (listed)
Channels                12 um                   1.350 um                          1.080 um
Throughput              11.2 G checks/s         11.20 G/s                         11.20 G/s
Coverage, mutants       90%; 85% and 70%        met at both levels                met at both levels
DRC, LVS, equivalence   none                    pass                              pass
Frozen logic and pins   base logic; W, N, E     not applicable                    pass (sign-off ``frozen``,
                        pins exact, S order                                       own pin check)
Scan, four-state        shift; outputs known    pass                              pass
Aspect ratio            near-square (1.3)       1.35 (listed)                     1.27
======================  ======================  ================================  ================================

Open, each a row of ``signoff/pending`` with its cause:

* Flat setup of the base: -2.4 ps on one fabric credit output, where the
  top alone passes. Flat timing counts every port budget from the mean clock
  arrival of all registers, 22.6 ps before the top's own; the ECO's port
  rounds repair the outputs against budgets that much later and took the
  home-agent outputs from -21.1 to +6.8 ps (``runs/defects.rst``).
* Flat hold of the base: -1.4 ps at three fabric inputs at the slow corner,
  which lose in flat timing the hold that they gain in setup from the same
  earlier mean.
* Flat setup of the refit: -12.8 ps on bit 30 of six home-agent outputs,
  whose path inside the refit slice leaves a late verdict register through
  222 ps of the slice's own buffers, where both levels alone pass.
* Flat clock transition: 86.7 ps (base) and 76.7 ps (refit) against 75 ps,
  on long branches of the tops' trees; sign-off, which holds every pin to
  150 ps, passes both.
* The top's outline: aspect 1.35 and its own cells at 36.8% (refit
  40.0%) of its rows against 60%, after three outlines were tried.

The SRAMs are the platform's abstract models, so every timing figure into
and out of them and every power and IR figure that includes them is an
estimate. CI builds and checks the base database only; the refit is built by
``make signoff``.
