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

## Release 1.2

**Release 1.2 is commit `4e62390`**, as built and signed off by one
`make signoff` in a clean clone of that commit (2 h 4 min on this machine,
15 cores and 48 GiB, at eight threads for the layouts and twelve jobs for
the whole sign-offs that have the machine to themselves). It rebuilt both
databases from the RTL, ran the four whole sign-offs, slice before top and
base before refit, and the own checks of each database, and ended with
`SIGNOFF STEPS PASSED`. `make handoff` then wrote both databases' views from the same build.
Later commits change only documents, records, the text of pending rows and
the project's own equivalence check (`cd07d2f`), none of which touches the
layouts.

| Level | Verdict at `4e62390` | Excerpt |
|---|---|---|
| `mfw_slice` | SIGNOFF PASS, setup +30.4 ps, hold +7.6 ps | `runs/signoff_mfw_slice.txt` |
| `mfw_top` | SIGNOFF PASS, setup +14.2 ps, hold +6.4 ps | `runs/signoff_mfw_top.txt` |
| `mfw_slice_refit` | SIGNOFF PASS, setup +19.1 ps, hold +7.2 ps | `runs/signoff_mfw_slice_refit.txt` |
| `mfw_top_refit` | SIGNOFF PASS, setup +19.5 ps, hold +7.4 ps | `runs/signoff_mfw_top_refit.txt` |

Release 1.2 carries the mends of six defects found after release 1.1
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
and passes now, inside the existing twelve runs, and sign-off's bench,
coverage and mutant groups pass at all four levels. Both protocol models
pass. A review of the three architecture changes gave rows DR-30 to DR-36
of `doc/design_review.rst`.

Every own check of both databases passed or read a listed item. Open, each
a row of `signoff/pending` with its figure and cause, all from flat timing
of the top with its eight slices and sign-off's extraction:

- base: setup -2.4 ps on one fabric credit output, hold -1.4 ps at three
  fabric inputs (func, slow corner), clock transition 86.7 ps against 75;
- refit: setup -12.8 ps (-60.9 ps in total) on bit 30 of six home-agent
  outputs, clock transition 76.7 ps against 75.

Each level alone passes its own sign-off; sign-off's electrical group holds
every pin, clock pins too, to the specification's 150 ps. The flow's own
reports, which hold clock pins to the SDC's 75 ps, read at most 84.6 ps in
the base top and 75.2 ps in the refit top.

Layout changes since release 1.1 (`runs/defects.rst`, runs slice-11 to
top-23):

- The slice's clock tree aims at 60 ps at the register pins; sign-off's
  clocks group had read 63.2 ps at the typical corner.
- The refit slice's segment SRAM stands 5.6 um from its west edge, so that
  only the port nets cross it; the router had left up to 236 violations.
- The base top's ECO has a shift round and a slew round after its two func
  rounds, may grow small clock buffers whose nets break the clock's slew
  limit, and ends with two port rounds against the flat mean and a slew
  round; the first port round takes out hold-cell chains on home-agent
  outputs that keep enough hold without them. Flat setup went from -21.1
  to -2.4 ps.
- In the refit top, the twin of a long clock branch and its driver stand
  halfway to the driver of their input; sign-off had read 182 ps at a twin's
  input. The refit top starts from the base ECO's database before its port
  rounds, since its tree follows small changes of the netlist.

The pin tables were generated again from the release run
(`doc/pins_base.rst`, `doc/pins_refit.rst`). Every pin keeps its edge, and
the refit keeps every base pin's place but in the removed strip, as before,
but the mended netlist moved 1,321 of the 2,057 signal pins along their
edges against release 1.1 (half of them by 0.5 um or less, at most
86.4 um), so a parent takes its pin plan from these tables.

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

The outline, with its arithmetic in the specification's Floorplan section:

| Level | Base die | Refit die | Cells at synthesis |
|---|---|---|---|
| `mfw_slice` | 222.912 x 46.170 um | 222.912 x 44.280 um | 13,593 (5,510 flops) and 9 SRAMs |
| `mfw_top` | 287.280 x 387.990 um | 287.280 x 364.500 um | 41,149 own (17,420 flops) and 8 slices |

The SRAMs are the platform's abstract memory models with one Liberty view
each, so timing into and out of them and every power figure that includes
them (1.2 mW an SRAM) are estimates.

Targets against the release run's figures (`doc/closure_summary.rst` has
the full page; "flat" is the top with its eight slices):

| Target | Limit | Base | Refit | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS slice, PASS top | PASS slice, PASS top | met |
| Setup, slow corner | met | slice +30.4, top +14.2, flat -2.4 ps (listed) | slice +19.1, top +19.5, flat -12.8 ps (listed) | flat open |
| Hold, both corners | met | slice +7.6, top +6.4, flat -1.4 ps (listed) | slice +7.2, top +7.4, flat +2.9 ps | base flat open |
| Data slew | 150 ps | met | met | met |
| Clock transition | 75 ps | 86.7 ps (flat, listed) | 76.7 ps (flat, listed) | open |
| Clock skew | 120 ps | clk 94.6, axi_clk 4.0 ps | clk 89.7, axi_clk 6.7 ps | met |
| Insertion delay | 650 ps | at most 537.6 ps | at most 519.6 ps | met |
| Static IR drop | 1% slice, 2% top | slice 0.89/0.94%, top 1.48/1.46% | slice 0.79/0.77%, top 1.26/1.16% | met |
| Die area | base 10,400 and 112,600; refit top 105,850 um² | 10,292 and 111,462 um² | 9,870.5 and 104,714 um² | met |
| Idle power | 15% of full load | 12.2% | 11.9% | met |
| SLVT share | 28% of cells | slice 19.6%, top 16.0% | slice 23.8%, top 17.7% | met |
| Channels between slices | 12 um | 1.350 um | 1.080 um | met |
| Throughput | 11.2 G checks/s | 11.20 G/s | 11.20 G/s | met |
| Scan and four-state | every chain shifts | 4 chains a slice, 44 through the top | the same | met |
| Coverage, mutants | 90%; 85% and 70% | met | met | met |
| DRC, LVS, equivalence | none | pass | pass | met |
| Frozen logic and pins | base logic and pins | n/a | pass | met |
| Outline | near-square, 60% starting utilization | aspect 1.35; top's own cells 36.8% | aspect 1.27; 40.0% (refit slice 63.7% of 64%) | open |

The figures of the idle power are the block's standard-cell power, the top
and all eight slices with the SRAMs left out, under the testbench's
`test=idle` and `test=workload` runs (`make idle-power-block` and
`make idle-power-block-refit`, in the release run).

## Earlier releases

### Release 1.1

Release 1.1 is commit `ca7acc0`, on the RTL before the mends of release
1.2, signed off by one `make signoff` in a clean clone (3 h 16 min on this
machine): SIGNOFF PASS at `mfw_slice` (+17.4 / +8.1 ps), `mfw_top`
(+33.5 / +8.9), `mfw_slice_refit` (+19.3 / +9.2) and `mfw_top_refit`
(+19.1 / +8.3). The refit's flat setup there read -1.3 ps, listed, and its
flat clock transition 74.3 ps. It added the refit top's detour and port
rounds (commit `7a7e931`), GDS files with fixed dates (`make gds-repro`,
`runs/gds_repro.txt`), flat timing of each slice copy's home-agent paths
(`runs/home_budget/`), and pin tables equal to release 1.0's.

### Release 1.0

Release 1.0 is commit `71cbc9d`, signed off by one `make signoff` in a
clean clone (3 h 50 min on this machine): SIGNOFF PASS at `mfw_slice`
(+17.4 / +8.1 ps), `mfw_top` (+33.5 / +8.9), `mfw_slice_refit`
(+19.3 / +9.2) and `mfw_top_refit` (+18.1 / +8.3). The refit's flat timing
there read -15.4 ps of setup and 76.7 ps of clock transition, both listed.

## Closed and open

Closed: the specification, interface, review and integration documents, the
reference and protocol models, a self-checking testbench of twelve runs with
coverage and mutants, and, in release 1.2 (commit `4e62390`), both
databases of the mended RTL signed off at both levels by one `make signoff`
at one commit, the pin tables of both databases (`doc/pins_base.rst`,
`doc/pins_refit.rst`), the pin-by-pin comparison of the two outlines, the
hand-off views and the idle power of both databases.

Open in release 1.2, each a row of `signoff/pending` with its figure and
cause: flat timing of both databases (base setup -2.4 ps, hold -1.4 ps and
clock transition 86.7 ps; refit setup -12.8 ps and clock transition
76.7 ps), and the outline's aspect ratio and the top's utilization, which
follow from the measured cell counts with one column of slices. Every run
of the four-state simulator reports three start-up failures of one
assertion in `mfw_clk_rst.sv` before reset has acted (`runs/defects.rst`,
"Found on the way"). CI builds and checks the base database only; the
refit's two levels add their build and two whole sign-offs, so only
`make signoff` builds them.

`make ci` passes at commit `cd07d2f` in a clean clone with an empty home
folder (47 min 45 s). It rebuilt the base layouts of release 1.2: the
netlists that it proved are the release build's, byte for byte. It had
failed at `b43de24`, where the project's own equivalence check of the base
top's final netlist (`top-equiv-final`) ended INCONCLUSIVE. The cause was
the scan flip-flops of the register file, which run on the divided AXI
clock: the prover did not settle them while their scan input stayed live,
although `scan_en` was held at 0. The check now writes each scan flip-flop
whose scan enable comes from `scan_en` through buffers alone as a plain
flip-flop in the copy of the netlist that it proves, and keeps any other
(`tools/README.rst`, Equivalence; runs in `runs/defects.rst`, "Equivalence
of the top's netlists"). The top's final netlist is then equivalent in
13 s, and a copy with one scan enable tied high fails.

The surviving mutants, and why no run within the specification can show
them, are in `runs/function.rst`.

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
