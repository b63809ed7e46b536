# Penzance-MFW

Penzance-MFW is the memory firewall and partition address map of a
partitioned server's node controller. It steers 96-bit coherent request and
writeback headers from four credit-based fabric ports to eight slices, one in
front of each DDR5 home agent, checks each header against a segment table and
1,024 SEC-DED-protected range entries, and passes permitted headers on. A
denied header returns as a poisoned completion and is entered in a violation
log. The block is built in ASAP7 at 1.4 GHz as a top level, `mfw_top`, that
holds eight hardened copies of `mfw_slice`, each with one 256x32 and eight
128x64 SRAMs (72 macros in all).

<img src="runs/mfw_top_small.png" alt="routed top level" width="240">

The routed top (`runs/mfw_top_route.png`) and slice
(`runs/mfw_slice_route.png`): the eight slices stand in one column, the
top's own logic in the west band, and the home-agent port buffers in the
narrow east strip. Each slice carries its eight banks in one row along its
north edge.

## After release 1.1: mended RTL, layout open

The RTL and the hand-off after release 1.1 mend six defects
(`runs/defects.rst`):

- A two-cycle core reset of an idle block no longer returns fabric credits or
  reports ready during the table walk. The slice's output registers and its
  root gate take the slice's reset port.
- After a two-cycle core reset in mid-traffic, no dropped header reaches a
  home agent.
- A bus access acts only at its handshake edge, so one abandoned by an AXI
  reset has no effect.
- Response ports serve writeback and request completions in turn, so one
  port's denied flood cannot stop other ports' permitted requests.
- A queue grant goes with the last further pass of a header, so k-bucket
  streams run at 1/k headers per cycle.
- `make handoff` writes each database's constraints for each mode and
  sign-off corner with every port budget's reference register named, and
  reads each back alone.

Each RTL defect has a testbench sequence that fails on the release 1.1 RTL
and passes now, inside the existing twelve runs. All twelve runs pass in both
simulators, with coverage and mutants through `signoff` at both levels, and
both protocol models pass. A review of the three architecture changes gave
rows DR-30 to DR-36 of `doc/design_review.rst`.

The layout of the mended netlist is not closed, so **release 1.1 remains
the signed-off release**, and its figures below are those of the netlist
before the mends.

| Level | State on the mended netlist | Excerpt |
|---|---|---|
| `mfw_slice` | SIGNOFF PASS, setup +30.4 ps, hold +7.6 ps (`make signoff` in a clean clone of `9c3620e`), after a 60 ps clock-slew limit at the register pins | `runs/signoff_mfw_slice_9c3620e.txt` |
| `mfw_slice_refit` | SIGNOFF PASS, setup +19.1 ps, hold +7.2 ps (same run), with the segment SRAM moved to the west edge | `runs/signoff_mfw_slice_refit_9c3620e.txt` |
| `mfw_top` | SIGNOFF FAIL in that run (`electrical` data slew up to 243.4 ps, `slack` shift hold -6.5 ps); with a shift round and a slew round in its ECO, SIGNOFF PASS, setup +12.7 ps, hold +6.4 ps (whole sign-off at `ad94c18`, slice from the run of `9c3620e`, whose slice inputs are the same) | `runs/signoff_mfw_top_ad94c18.txt` |
| `mfw_top_refit` | flow's final report: setup -6.0 ps and clock slew 176.8 ps; its sign-off was stopped | none |

## Release 1.1

**Release 1.1 is commit `ca7acc0`**, as built and signed off by one
`make signoff` in a clean clone of that commit (3 h 16 min on this machine,
15 cores and 48 GiB, at eight threads for the layouts and twelve jobs for
the whole sign-offs that have the machine to themselves). It rebuilt both
databases, the base and the refit (the outline shortened by 6% along its
south edge), from the RTL and the frozen netlists, ran the four whole
sign-offs, slice before top and base before refit, and the own checks of
each database, and ended with `SIGNOFF STEPS PASSED`. `make handoff` then
wrote both databases' views from the same build.

| Level | Verdict at `ca7acc0` | Excerpt |
|---|---|---|
| `mfw_slice` | SIGNOFF PASS, setup +17.4 ps, hold +8.1 ps | `runs/signoff_mfw_slice.txt` |
| `mfw_top` | SIGNOFF PASS, setup +33.5 ps, hold +8.9 ps | `runs/signoff_mfw_top.txt` |
| `mfw_slice_refit` | SIGNOFF PASS, setup +19.3 ps, hold +9.2 ps | `runs/signoff_mfw_slice_refit.txt` |
| `mfw_top_refit` | SIGNOFF PASS, setup +19.1 ps, hold +8.3 ps | `runs/signoff_mfw_top_refit.txt` |

Every own check of both databases passed or read a listed item. The one
timing item open is the refit's flat setup: -1.3 ps (-2.9 ps in
total) on three slice outputs to the home agent, listed in
`signoff/pending` with its cause and four attempts. The refit's flat hold
read +0.3 ps (slow) and +8.3 ps (fast) in the func mode and +2.6 and +8.3 ps
in shift, and its flat clock transition 74.3 ps against 75.

Changes since release 1.0 (`71cbc9d`):

- The refit top's ECO has a detour round and two port rounds after its
  shift round (commit `7a7e931`, `runs/refit.rst`, refit-top-13): flat
  setup from -15.4 to -1.3 ps, flat clock transition from 76.7 to
  74.3 ps, which now meets its limit. The two clock-transition rows have
  left `signoff/pending`.
- Every `final.gds` is written with fixed BGNLIB and BGNSTR dates
  (`scripts/gds_dates.py`), so one DEF gives one file, byte for byte:
  `make gds-repro` streams one DEF twice and a DEF with one cell moved by
  one site (`runs/gds_repro.txt`). A rebuilt slice GDS had failed the top's
  `levels` check once on its dates alone.
- Flat timing lists each slice copy's home-agent paths
  (`flow/flat_timing.tcl`, `runs/home_budget/`). A fourth attempt at the
  flat setup, per-port home-agent budgets in the refit slice
  (refit-top-14), met flat setup at +0.6 ps but opened flat clock transition
  (93.6 ps) and shift hold (-0.5 ps) in the top rebuilt on it, and is not
  kept (`runs/refit.rst`).
- No pin moved on any edge of either database: the pin tables regenerated
  from the release run equal those of release 1.0 (`doc/pins_base.rst`,
  `doc/pins_refit.rst`).

Scripts outside the build, kept for reference: `make trial-2col-place` and
`make trial-2col-grt` (`flow/trial_2col/`, the two-column outline trial,
run at commit `d2afb1c`), the refit slice's home-agent budgets read with
`REFIT_HOME_BUDGETS=1` (`runs/home_budget/`, run refit-top-14 at commit
`83a45d3`), and `make top-eco-signoff`, an ECO round on sign-off's own
extraction, written but never run.

To rebuild: `make signoff`, then `make handoff` for the views of both
databases in `build/handoff/` (GDS, LEF, Liberty at three corners, each
written in a session of its own, netlists, SPEF and both modes' SDC for
each).

### Release 1.0

Release 1.0 is commit `71cbc9d`, signed off by one `make signoff` in a
clean clone (3 h 50 min on this machine): SIGNOFF PASS at `mfw_slice`
(+17.4 / +8.1 ps), `mfw_top` (+33.5 / +8.9), `mfw_slice_refit`
(+19.3 / +9.2) and `mfw_top_refit` (+18.1 / +8.3). The refit's flat timing
there read -15.4 ps of setup and 76.7 ps of clock transition, both listed.

The outline, with its arithmetic in the specification's Floorplan section:

| Level | Base die | Refit die | Cells at synthesis |
|---|---|---|---|
| `mfw_slice` | 222.912 x 46.170 um | 222.912 x 44.280 um | 13,676 (5,510 flops) and 9 SRAMs |
| `mfw_top` | 287.280 x 387.990 um | 287.280 x 364.500 um | 41,163 own and 8 slices |

**RTL freeze of release 1.1: commit `827e175`.** The SRAMs are the platform's abstract
memory models with one Liberty view each, so timing into and out of them and
every power figure that includes them (1.2 mW an SRAM) are estimates.

Targets against the release run's figures (`doc/closure_summary.rst` has
the full page):

| Target | Limit | Base | Refit | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS slice, PASS top | PASS slice, PASS top | met |
| Setup, slow corner | met | slice +17.4, top +33.5, flat +6.0 ps | slice +19.3, top +19.1, flat -1.3 ps (listed) | refit flat open |
| Hold, both corners | met | slice +8.1, top +8.9, flat +7.3 ps | slice +9.2, top +8.3, flat +0.3 ps | met |
| Data slew | 150 ps | met | met | met |
| Clock transition | 75 ps | 69.9 ps (flat) | 74.3 ps (flat) | met |
| Clock skew | 120 ps | clk 63.4, axi_clk 17.3 ps | clk 90.6, axi_clk 13.5 ps | met |
| Insertion delay | 650 ps | at most 511.4 ps | at most 526.4 ps | met |
| Static IR drop | 1% slice, 2% top | slice 0.90/0.97%, top 1.23/1.22% | slice 0.93/0.66%, top 1.25% | met |
| Die area | base 10,400 and 112,600; refit top 105,850 um² | 10,292 and 111,462 um² | 9,870.5 and 104,714 um² | met |
| Idle power | 15% of full load | 13.3% | 13.6% | met |
| SLVT share | 28% of cells | slice 17.5%, top 13.6% | slice 20.8%, top 15.2% | met |
| Channels between slices | 12 um | 1.350 um | 1.080 um | met |
| Throughput | 11.2 G checks/s | 11.20 G/s | 11.20 G/s | met |
| Scan and four-state | every chain shifts | 4 chains a slice, 44 through the top | the same | met |
| Coverage, mutants | 90%; 85% and 70% | met | met | met |
| DRC, LVS, equivalence | none | pass | pass | met |
| Frozen logic and pins | base logic and pins | n/a | pass | met |
| Outline | near-square, 60% starting utilization | aspect 1.35; top's own cells 36.8% | aspect 1.27; 39.9% (refit slice 63.8% of 64%) | open |

The figures of the idle power are the block's standard-cell power, the top
and all eight slices with the SRAMs left out, under the testbench's
`test=idle` and `test=workload` runs (`make idle-power-block` and
`make idle-power-block-refit`, in the release run).

## Closed and open

Closed: the specification, interface, review and integration documents, the
reference and protocol models, a self-checking testbench of twelve runs with
coverage and mutants on the mended RTL, and, in release 1.1 (commit
`ca7acc0`, the RTL before the mends), both databases signed off at both levels
by one `make signoff` at one commit, the pin tables of both databases
(`doc/pins_base.rst`, `doc/pins_refit.rst`), the pin-by-pin comparison of
the two outlines, the hand-off views and the idle power of both databases.

Open on the mended netlist: the closure of both tops and the refit's
sign-off runs (see above and `runs/defects.rst`), so no database of the
mended RTL is handed over yet.

Open in release 1.1, each a row of `signoff/pending` with its best figure and cause: the
refit's flat setup (-1.3 ps in the release run, after four attempts:
-15.4 ps in release 1.0), and the outline's aspect ratio and the top's
utilization, which follow from the measured cell counts with one column of
slices. CI builds and checks the base database only (it took 77 minutes at
its last run, on release 1.1); the refit's two levels add their build and two
whole sign-offs (about 38, 10 and 62 minutes in the release run of
1.1), so only
`make signoff` builds them. The
surviving mutants, and why no run within the specification can show them,
are in `runs/function.rst`.

## Use

The project needs the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, the
tools named in `tools/README.rst`, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and script tests, the testbench with coverage and mutants through `signoff`, both levels built to GDS as for sign-off (the top's ECO included), early sign-off, floorplan and slack checks of the placements, `signoff`'s placement, macro, grid, routing, constraint and slack groups on the routed layouts, and equivalence of the final netlists |
| `make signoff` | the sign-off command: both levels rebuilt to GDS with the top's ECO, their whole `signoff` runs, slice first, and the own checks, then the refit's sign-off runs and own checks (the refit is built beside the base's runs, logged in `build/signoff_side_builds.log`); it runs every step and then fails if any step had a miss that `signoff/pending` does not list (`make results` does the same) |
| `make test` | reference-model and script tests |
| `make bench`, `make bench-slice` | the testbench, coverage and mutants through `signoff` |
| `make slice-routed`, `make top-routed` | a level from its RTL to GDS in `build/` |
| `make signoff-slice`, `make signoff-top` | a level's whole sign-off, with its verdict in `runs/` (`make signoff-runs` does both) |
| `make own-checks` | scan shift, four-state, flat timing, SLVT, utilization, channels, throughput and the block's idle power (`make own-checks-refit` for the refit) |
| `make refit-slice-routed`, `make refit-top-routed` | the refit levels from the frozen netlists to GDS |
| `make handoff` | after `make signoff`: the views of each database in `build/handoff/base` and `build/handoff/refit` |
| `make model` | the two protocol models (outside CI, needs the `rumur` package) |

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`, `doc/closure_summary.rst`. Runs: `runs/README.rst`.
