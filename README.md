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

## Results

Every figure below comes from one `make signoff` in a clean clone of
commit `9b36cc7` (release 1.4), which rebuilt both databases from the RTL,
ran the four whole sign-offs, slice before top and base before refit, the
own checks of each database and every testbench run in the four-state
simulator, and ended with `SIGNOFF STEPS PASSED` (2 h 4 min on this machine
at eight threads). `make handoff` then wrote
both databases' views from the same build. "Flat" is the top with its eight
slices, on sign-off's extraction of both levels.

| Target | Limit | Base | Refit | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS slice, PASS top | PASS slice, PASS top | met |
| Setup, slow corner | met | slice +29.3, top +19.6, flat +5.0 ps | slice +24.5, top +19.9, flat +10.3 ps | met |
| Hold, both corners | met | slice +7.7, top +9.4, flat +8.6 ps | slice +7.2, top +9.6, flat +5.8 ps | met |
| Data slew | 150 ps | met | met | met |
| Clock transition | 75 ps | 71.7 ps (flat) | 72.5 ps (flat) | met |
| Clock skew | 120 ps | clk 84.0, axi_clk 7.6 ps | clk 77.4, axi_clk 10.3 ps | met |
| Insertion delay | 650 ps | at most 540.2 ps | at most 512.8 ps | met |
| Static IR drop | 1% slice, 2% top | slice 0.89/0.94%, top 1.24/1.09% | slice 0.79/0.77%, top 1.26/1.17% | met |
| Die area | base 10,400 and 112,600; refit top 105,850 um² | 10,292 and 111,462 um² | 9,870.5 and 104,714 um² | met |
| Idle power | 15% of full load | 12.7% | 12.0% | met |
| SLVT share | 28% of cells | slice 19.6%, top 16.2% | slice 23.8%, top 15.0% | met |
| Channels between slices | 12 um | 1.350 um | 1.080 um | met |
| Throughput | 11.2 G checks/s | 11.20 G/s | 11.20 G/s | met |
| Scan and four-state | every chain shifts | 4 chains a slice, 44 through the top | the same | met |
| Coverage, mutants | 90%; 85% and 70% | met | met | met |
| DRC, LVS, equivalence | none | pass | pass | met |
| Frozen logic and pins | base logic and pins | n/a | pass | met |
| Outline | near-square, 60% starting utilization | aspect 1.35; top's own cells 36.8% | aspect 1.27; 40.2% (refit slice 63.7% of 64%) | open |

The idle power is the block's standard-cell power, the top and all eight
slices with the SRAMs left out, under the testbench's `test=idle` and
`test=workload` runs (`make idle-power-block` and
`make idle-power-block-refit`). `doc/closure_summary.rst` has the full page,
and each level's verdict is excerpted below.

| Level | Verdict | Excerpt |
|---|---|---|
| `mfw_slice` | SIGNOFF PASS, setup +29.3 ps, hold +7.7 ps | `runs/signoff_mfw_slice.txt` |
| `mfw_top` | SIGNOFF PASS, setup +19.6 ps, hold +9.4 ps | `runs/signoff_mfw_top.txt` |
| `mfw_slice_refit` | SIGNOFF PASS, setup +24.5 ps, hold +7.2 ps | `runs/signoff_mfw_slice_refit.txt` |
| `mfw_top_refit` | SIGNOFF PASS, setup +19.9 ps, hold +9.6 ps | `runs/signoff_mfw_top_refit.txt` |

The outline, with its arithmetic in the specification's Floorplan section,
is given below. Every pin keeps its edge in both databases, and the refit
keeps every base pin's place except in the removed strip
(`doc/pins_base.rst`, `doc/pins_refit.rst`).

| Level | Base die | Refit die | Cells at synthesis |
|---|---|---|---|
| `mfw_slice` | 222.912 x 46.170 um | 222.912 x 44.280 um | 13,593 (5,510 flops) and 9 SRAMs |
| `mfw_top` | 287.280 x 387.990 um | 287.280 x 364.500 um | 41,299 own (17,420 flops) and 8 slices |

The SRAMs are the platform's abstract memory models with one Liberty view
each, so timing into and out of them and every power figure that includes
them (each counted at its model's 3.9 mW with 1.2 mW added) are estimates.

`make ci` passes at commit `6f21745`, the documents of release 1.4 on
its RTL and scripts, in a clean clone with an empty home folder (47 min 2 s),
with the twelve four-state runs among its steps. Its base top's final DEF
is the release run's, byte for byte. Earlier releases
and their runs are listed in `runs/README.rst`, section Releases.

Closed are the specification, interface, review and integration documents,
the reference and protocol models, a self-checking testbench of twelve runs
with coverage and mutants, both databases signed off at both levels with
flat timing met at every target, the pin tables and the pin-by-pin
comparison of the two outlines, the hand-off views and the idle power of
both databases.

## Open

Each of these is a row of `signoff/pending` with its figure and cause: the
outline's aspect ratio and the top's utilization, which follow from the
measured cell counts with one column of slices.

CI builds and checks the base database only. The refit's two levels add
their build and two whole sign-offs, so only `make signoff` builds them.

The surviving mutants, and why no run within the specification can show
them, are in `runs/function.rst`.

Scripts outside the build: `make trial-2col-place` and
`make trial-2col-grt` (`flow/trial_2col/`, the two-column outline trial,
run at commit `d2afb1c`), `make top-eco-signoff` (an ECO round on
sign-off's own extraction, never run), the ECO's fixed port shift
(`ECO_FLAT_PORT_SHIFT` in `flow/eco_repair.tcl`, in place of the measured
flat offset; run at `4e62390`, release 1.2) and
`make REFIT_HOME_BUDGETS=0` (the refit slice against its own 400 ps
home-agent budgets; run at `4e62390`, release 1.2).

## Use

The project needs the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, the
tools named in `tools/README.rst`, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and script tests, the testbench with coverage and mutants through `signoff` and in the four-state simulator, both levels built to GDS as for sign-off (the top's ECO included), early sign-off, floorplan and slack checks of the placements, `signoff`'s placement, macro, grid, routing, constraint and slack groups on the routed layouts, and equivalence of the final netlists |
| `make signoff` | the sign-off command: both levels rebuilt to GDS with the top's ECO, their whole `signoff` runs, slice first, the own checks and the four-state testbench runs, then the refit's sign-off runs and own checks (the refit is built beside the base's runs, logged in `build/signoff_side_builds.log`); it runs every step and then fails if any step had a miss that `signoff/pending` does not list (`make results` does the same) |
| `make test` | reference-model and script tests |
| `make bench`, `make bench-slice` | the testbench, coverage and mutants through `signoff` |
| `make bench-four-state` | every testbench run in the four-state simulator, each judged by its exit status, so that a failed assertion fails it |
| `make slice-routed`, `make top-routed` | a level from its RTL to GDS in `build/` |
| `make signoff-slice`, `make signoff-top` | a level's whole sign-off, with its verdict in `runs/` (`make signoff-runs` does both) |
| `make own-checks` | scan shift, known outputs of the netlists in four states, flat timing, SLVT, utilization, channels, throughput and the block's idle power (`make own-checks-refit` for the refit) |
| `make refit-slice-routed`, `make refit-top-routed` | the refit levels from the frozen netlists to GDS |
| `make handoff` | after `make signoff`: the views of each database in `build/handoff/base` and `build/handoff/refit` (GDS, LEF, Liberty at three corners, each written in a session of its own, netlists, SPEF and both modes' SDC) |
| `make model` | the two protocol models (outside CI, needs the `rumur` package) |

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`, `doc/closure_summary.rst`. Runs: `runs/README.rst`.
