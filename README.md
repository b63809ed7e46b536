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

## Status

**Both levels are signed off.** One `make signoff` in a clean clone of
commit `4c71273` rebuilt both levels from the RTL to GDS, the top's ECO
included, and gave `SIGNOFF PASS mfw_slice` and `SIGNOFF PASS mfw_top`
(`runs/signoff_mfw_slice.txt`, `runs/signoff_mfw_top.txt`, figures in
`runs/signoff.csv`), and every own check passed or read a listed item
(`runs/own_checks.rst`). What stays open is the outline: the top's aspect
ratio (1.35) and the fill of its own rows (36.8%), listed in
`signoff/pending` after three attempts (`runs/outline_trial.rst`, the
specification's Floorplan section). The closure of the top's IR drop, slew
and clock transition is recorded in `runs/closure.rst`. CI's clean-clone run
of `.ci/run` passed at `06fc332` in 79 minutes on an otherwise idle machine,
over the 60 minutes aimed at (the top's constraint groups on the routed
layout take about 40 of them) and within the 180-minute limit. Later
commits add the refit's scripts and documents, and change no file that the
base levels' build or sign-off reads other than `scripts/scan_chains.py`
(one more inverter name), `flow/block_power.mk` (its pending key) and the
name of the equivalence thread count.

The refit (the outline shortened by 6% along its south edge) is routed to
GDS at both levels with its pins equal to the base's (`runs/refit.rst`), but
not yet signed off; `make signoff` now runs its two sign-offs after the
base's.

**RTL freeze: commit `827e175`.** The one RTL change since, `716b6c9`,
names the top's failing gate-level runs and leaves both netlists unchanged.
The outline, with its arithmetic in the specification's Floorplan section:

| Level | Die and core | Cells at synthesis | Utilization |
|---|---|---|---|
| `mfw_slice` | 222.912 x 46.170 um (171 rows) | 13,676 (5,510 flops) and 9 SRAMs | 59.98% (cells and SRAMs over the core) |
| `mfw_top` | 287.280 x 387.990 um (1,437 rows) | 41,214 own (17,416 flops) and 8 slices | 36.8% (own cells over its rows) |

Every figure below comes from that `make signoff` run at commit `4c71273`:
the whole sign-off of each level, the flat timing of both levels with
sign-off's extraction, and the other own checks. The SRAMs are the
platform's abstract memory models with one Liberty view each, so timing
into and out of them and every power figure that includes them (1.2 mW an
SRAM) are estimates.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, slow corner | met | slice +17.4 ps; top +33.5 ps; flat +6.0 ps | sign-off; flat | met |
| Hold, both corners | met | slice +8.1 ps; top +8.9 ps; flat +7.3 ps | sign-off; flat | met |
| Port budgets | fabric 300/320, home agent 360/370, AXI4-Lite 600/600 ps | `slack` passes at both levels | sign-off | met |
| Clock skew | 120 ps across the hierarchy | clk 63.4 ps, axi_clk 17.3 ps | flat | met |
| Insertion delay | 650 ps (765 through the divider) | clk 511.4 ps, axi_clk 485.9 ps at most | flat | met |
| Clock transition | 75 ps | 69.9 ps at worst, both levels | flat | met |
| Data transition | 150 ps | `electrical` passes at both levels | sign-off | met |
| Static IR drop | 1% slice, 2% top | slice 0.90% (VDD), 0.97% (VSS); top 1.23%, 1.22% | sign-off `ir` | met |
| Die area | slice 10,400, top 112,600 um² | 10,292 and 111,462 um² | sign-off `goals` | met |
| Idle power | 15% of full load | block 13.3% (top's own cells 26.2%, slices 9.0%) | `make idle-power-block` | met |
| SLVT share | 28% of cells | slice 17.5%, top 13.6% | `make slvt-*` | met |
| Channels between slices | 12 um | 1.35 um (5 rows) | `make channels-top` | met |
| Throughput | 11.2 G checks/s | 8.0 checks per cycle x 1.4 GHz = 11.20 G/s | sign-off `goals` | met |
| Header latency | 14 cycles | 12, 13 and 14 edges for 1, 2 and 3 buckets | bench `test=multibucket` | met |
| Scan | every chain shifts, SRAMs off in test mode | 4 chains a slice, 44 through the top | `make scan-*` | met |
| Coverage | 90% lines and branches | slice 100%/97.6%; top 100%/98.6% | sign-off `coverage` | met |
| Mutants | 85% and 70% | slice 29/30, 17/20; top 26/30, 18/20 | sign-off `mutants` | met |
| DRC, LVS | none | pass at both levels | sign-off `drc`, `lvs` | met |
| Outline | near-square, 60% starting utilization | slice 60.1%; top aspect 1.35, own cells 36.8% of its rows | `signoff/pending` | open |

## Closed and open

Closed: the specification, interface and review documents, the reference
and protocol models, the RTL of both levels (frozen), a self-checking
testbench of twelve runs, coverage and mutants at both levels, both levels'
layouts to GDS with a power grid designed from the drop analysis's current
and a scripted ECO stage, and their whole sign-off (PASS at both), with the
scan shift, four-state, flat timing and idle-power checks of the project's
own.

Open: the outline's aspect ratio and the top's utilization, which follow
from the measured cell counts with one column of slices; a two-column
outline was placed and globally routed and failed both global route and the
home-agent paths (`signoff/pending`). The refit's sign-off, the hand-off
views and the closure summary of both databases are next. The surviving
mutants, and why no run within the specification can show them, are in
`runs/function.rst`.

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
| `make model` | the two protocol models (outside CI, needs the `rumur` package) |

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`. Runs: `runs/README.rst`.
