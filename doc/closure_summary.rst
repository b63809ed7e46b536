#################################
Penzance-MFW closure summary
#################################

Every figure below comes from one ``make signoff`` in a clean clone of
commit ``ca7acc0`` (release 1.1; 3 h 16 min on a machine of 15 cores),
which rebuilt the base and the refit
databases from the RTL and the frozen netlists, ran the whole sign-off of
``mfw_slice``, ``mfw_top``, ``mfw_slice_refit`` and ``mfw_top_refit`` in
that order, and ran the own checks on each database. ``make handoff`` then
wrote both databases' views from the same build. The sign-off excerpts are
in ``runs/signoff_*.txt`` and the recorded figures in ``runs/signoff.csv``.

The RTL after release 1.1 mends six defects and changes the netlist. Its
slices are signed off in both outlines, but neither top is
closed yet ("RTL and hand-off defects mended", section 3, in ``runs/``), so
this page describes release 1.1, which is still the design handed over.
"Slice" and "top" name the level's own whole sign-off; "flat" names the
flat timing of the top with all eight slices and sign-off's extraction.

======================  ======================  ================================  ================================
Target                  Limit                   Base                              Refit
======================  ======================  ================================  ================================
Sign-off verdict        SIGNOFF PASS            PASS slice, PASS top              PASS slice, PASS top
Setup, slow             met                     slice +17.4, top +33.5,           slice +19.3, top +19.1,
                                                flat +6.0 ps                      flat -1.3 ps (listed)
Hold, both corners      met                     slice +8.1, top +8.9,             slice +9.2, top +8.3,
                                                flat +7.3 ps                      flat +0.3 ps
Data slew               150 ps                  met at both levels                met at both levels
Clock transition        75 ps                   69.9 ps (flat)                    74.3 ps (flat)
Clock skew              120 ps                  clk 63.4, axi_clk 17.3 ps         clk 90.6, axi_clk 13.5 ps
Insertion delay         650 ps                  at most 511.4 ps                  at most 526.4 ps
Static IR drop          1% slice, 2% top        slice 0.90 / 0.97%,               slice 0.93 / 0.66%,
                                                top 1.23 / 1.22%                  top 1.25%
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

* The refit's flat setup: -1.3 ps (-2.9 ps in total) on three slice
  outputs to the home agent (``ha1_hdr[30]``, ``ha1_hdr[8]``,
  ``ha3_hdr[85]``), where both levels alone pass. The slice meets these
  ports against 400 ps from its own mean clock arrival; flat timing counts
  from the flat mean and times the top's part as routed, up to 90.6 ps more
  than the slice allows for it, and each budget's clock credit follows the
  one reference register that the mean picks. Of four attempts
  (``runs/refit.rst``, refit-top-11 to -14), the third gave this figure and
  is kept; the fourth, per-port budgets in the refit slice, met flat setup
  but opened flat clock transition and shift hold in the rebuilt top.
* The top's outline: aspect 1.35 and its own cells at 36.8% (refit 39.9%)
  of its rows against 60%, after three outlines were tried.

The SRAMs are the platform's abstract models, so every timing figure into
and out of them and every power and IR figure that includes them is an
estimate. CI builds and checks the base database only; the refit is built by
``make signoff``.
