#################################
Penzance-MFW closure summary
#################################

Every figure below comes from one ``make signoff`` in a clean clone of
commit ``71cbc9d`` (release 1.0), which rebuilt the base and the refit
databases from the RTL and the frozen netlists, ran the whole sign-off of
``mfw_slice``, ``mfw_top``, ``mfw_slice_refit`` and ``mfw_top_refit`` in
that order, and ran the own checks on each database. ``make handoff`` then
wrote both databases' views from the same build. The sign-off excerpts are
in ``runs/signoff_*.txt`` and the recorded figures in ``runs/signoff.csv``.
"Slice" and "top" name the level's own whole sign-off; "flat" names the
flat timing of the top with all eight slices and sign-off's extraction.

======================  ======================  ================================  ================================
Target                  Limit                   Base                              Refit
======================  ======================  ================================  ================================
Sign-off verdict        SIGNOFF PASS            PASS slice, PASS top              PASS slice, PASS top
Setup, slow             met                     slice +17.4, top +33.5,           slice +19.3, top +18.1,
                                                flat +6.0 ps                      flat -15.4 ps (listed)
Hold, both corners      met                     slice +8.1, top +8.9,             slice +9.2, top +8.3,
                                                flat +7.3 ps                      flat +0.5 ps
Data slew               150 ps                  met at both levels                met at both levels
Clock transition        75 ps                   69.9 ps (flat)                    76.7 ps at one slice's root
                                                                                  buffer (flat, listed)
Clock skew              120 ps                  clk 63.4, axi_clk 17.3 ps         clk 92.0, axi_clk 13.6 ps
Insertion delay         650 ps                  at most 511.4 ps                  at most 527.3 ps
Static IR drop          1% slice, 2% top        slice 0.90 / 0.97%,               slice 0.93 / 0.66%,
                                                top 1.23 / 1.22%                  top 1.25 / 1.15%
Die area                slice 10,400, top       10,292 and 111,462 um2            9,870.5 and 104,714 um2
                        112,600, refit 105,850
Idle power              15% of full load        13.3%                             13.6%
SLVT share              28% of cells            slice 17.5%, top 13.6%            slice 20.8%, top 15.2%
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

* The refit's flat timing: -15.4 ps of setup on ``u_slice6``'s outputs to
  the home agent, and 76.7 ps of clock transition at that slice's root
  buffer. The top's net to that slice's clock pin ran 75 um for a span of
  25 um, and the flat mean clock arrival, which counts the slices' earlier
  registers, gives every clk output 19 ps less than the top alone. After the
  release, commit 7a7e931 (refit-top-13, the third attempt) stands that
  leaf buffer beside its pin and repairs the clk outputs against the flat
  budgets: on that layout, built in the working build, flat timing read
  -1.3 ps of setup and 74.3 ps of clock transition, and a whole sign-off of
  the refit top gave SIGNOFF PASS (setup +19.1 ps, hold +8.3 ps). That
  commit has no whole ``make signoff`` at one commit yet (``runs/refit.rst``).
* The top's outline: aspect 1.35 and its own cells at 36.8% (refit 39.9%)
  of its rows against 60%, after three outlines were tried.

The SRAMs are the platform's abstract models, so every timing figure into
and out of them and every power and IR figure that includes them is an
estimate. CI builds and checks the base database only; the refit is built by
``make signoff``.
