#################################
Penzance-MFW closure summary
#################################

Every figure below comes from one ``make signoff`` in a clean clone of
commit ``780e745``, which rebuilt the base and the refit databases from the
RTL and the frozen netlists, ran the whole sign-off of ``mfw_slice``,
``mfw_top``, ``mfw_slice_refit`` and ``mfw_top_refit`` in that order, and
ran the own checks on each database. ``make handoff`` then wrote both
databases' views from the same build. The sign-off excerpts are in
``runs/signoff_*.txt`` and the recorded figures in ``runs/signoff.csv``.
"Slice" and "top" name the level's own whole sign-off; "flat" names the
flat timing of the top with all eight slices and sign-off's extraction.

======================  ======================  ================================  ================================
Target                  Limit                   Base                              Refit
======================  ======================  ================================  ================================
Sign-off verdict        SIGNOFF PASS            PASS slice, PASS top              PASS slice; top FAIL in
                                                                                  ``electrical`` (slew), listed
Setup, slow             met                     slice +17.4, top +33.5,           slice +19.3, top +19.4,
                                                flat +6.0 ps                      flat -1.3 ps (listed)
Hold, both corners      met                     slice +8.1, top +8.9,             slice +9.2, top +7.8,
                                                flat +7.3 ps                      flat +3.9 ps (shift)
Data slew               150 ps                  met at both levels                slice met; top 7 pins over,
                                                                                  worst 290.7 ps (listed)
Clock transition        75 ps                   69.9 ps (flat)                    83.3 ps at one leaf input
                                                                                  (flat, listed)
Clock skew              120 ps                  clk 63.4, axi_clk 17.3 ps         clk 86.6, axi_clk 13.1 ps
Insertion delay         650 ps                  at most 511.4 ps                  at most 519.6 ps
Static IR drop          1% slice, 2% top        slice 0.90 / 0.97%,               slice 0.93 / 0.66%,
                                                top 1.23 / 1.22%                  top 1.25 / 1.15%
Die area                slice 10,400, top       10,292 and 111,462 um2            9,870.5 and 104,714 um2
                        112,600, refit 105,850
Idle power              15% of full load        13.3%                             13.6%
SLVT share              28% of cells            slice 17.5%, top 13.6%            slice 20.8%, top 14.2%
Starting utilization    60% (refit slice 64%)   slice 60.1%; top 36.8% (listed)   slice 63.8%; top 39.9% (listed)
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

* The refit top's slew, fixed after the release: a net from a slice output
  that the ECO's shift-hold round routed again over 164.6 um, where the pins
  lie 31 um apart, and two clock leaf inputs 94 um from their branch's
  BUFx24. At commit 1eeec0f a long branch is split before global route and
  two slew rounds follow the shift round; sign-off's groups on that layout
  passed (22 groups passed (lock, placement, size, structure, design, equiv, frozen, grid, crossings, parasitics, electrical, slack with setup +18.1 ps and hold +8.3 ps, corners, macros, lvs, rtl, routing, gatesim, constrained, exceptions, clocks, sdc); power and ir could not run without the refit slice's whole run, and goals without the bench's figures (excerpt in runs/signoff_mfw_top_refit_1eeec0f_partial.txt)), but no whole sign-off of the refit top has been
  run at one commit (``runs/refit.rst``, second clean run).
* The refit's flat timing: -1.3 ps of setup and the 83.3 ps leaf input
  above in the release run; at 1eeec0f -15.4 ps of setup and 76.7 ps at one
  slice's root buffer, both from that slice's clock leaf net, which runs
  75 um for a span of 25 um.
* The top's outline: aspect 1.35 and its own cells at 36.8% (refit 39.9%)
  of its rows against 60%, after three outlines were tried.

The SRAMs are the platform's abstract models, so every timing figure into
and out of them and every power and IR figure that includes them is an
estimate. CI builds and checks the base database only; the refit is built by
``make signoff``.
