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

**The slice is signed off** (`SIGNOFF PASS mfw_slice`, whole run at commit
`e6585f5` on the layout of `827e175`, `runs/signoff_mfw_slice.txt`).
**The top is routed to GDS but not signed off**: its whole sign-off run
(`runs/signoff_mfw_top.txt`) passed 24 groups, DRC and LVS among them, and
failed five. Two of those are fixed since (`gatesim` and `constrained`, each
checked again on its own), one follows from the slice's RTL changing during
the run (`levels`), and two stay open in `signoff/pending`: the static IR
drop and three slew misses. Both levels have reached GDS with no router or
DRC violation. CI's clean-clone run (`.ci/run`) passed at `e720ef4`.

**RTL freeze: commit `827e175`.** After it, an RTL change needs a reason
from a report, a review or a failing test, named in its commit message; the
one since, `716b6c9`, names the top's failing gate-level runs and leaves
both netlists unchanged. The outline that 60% starting utilization gives at
the frozen RTL, with its arithmetic in the specification's Floorplan
section:

| Level | Die and core | Cells at synthesis | Utilization |
|---|---|---|---|
| `mfw_slice` | 222.912 x 46.170 um (171 rows) | 13,676 (5,510 flops) and 9 SRAMs | 59.98% (cells and SRAMs over the core) |
| `mfw_top` | 287.280 x 387.990 um (1,437 rows) | 41,214 own (17,416 flops) and 8 slices | 36.7% (own cells over its rows) |

The figures below name their source. Slice figures come from its whole
sign-off run at commit `e6585f5`; top figures from its whole sign-off run
(`runs/signoff_mfw_top.txt`), from the flat timing of both levels with
sign-off's extraction (`runs/own_checks.rst`) and from the top's final
timing of run top-19 (`runs/mfw_top_routed.rst`), all on the layout of
commit `827e175`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, slow corner | met | slice +17.4 ps; top +14.7 ps; flat +13.0 ps | slice sign-off; top-19; flat | met |
| Hold, both corners | met | slice +8.1 ps; top +8.6 ps; flat +8.1 ps | slice sign-off; top-19; flat | met |
| Port budgets | fabric 300/320, home agent 360/370, AXI4-Lite 600/600 ps | slice and top `slack` pass | sign-off | met |
| Clock skew | 120 ps across the hierarchy | clk 51.0 ps, axi_clk 23.4 ps | flat | met |
| Insertion delay | 650 ps (765 through the divider) | clk 500.4 ps, axi_clk 492.4 ps at most | flat | met |
| Clock transition | 75 ps | slice 58 ps; flat 75.3 ps on one trunk buffer | slice sign-off; flat | open (top) |
| Data transition | 150 ps | top: three pins at up to 174 ps in sign-off's extraction | top sign-off | open |
| Static IR drop | 1% slice, 2% top | slice 0.97%; top 9.77% (VDD), 8.05% (VSS) | sign-off `ir` | open (top) |
| Idle power | 15% of full load | slice 9.0%; top about 24% (6.3 against 26.0 mW), not judged | `make idle-power-*`, `runs/own_checks.rst` | open (top) |
| SLVT share | 28% of cells | slice 17.5%, top 13.8% | `make slvt-*` | met |
| Channels between slices | 12 um | 1.35 um (5 rows) | `make channels-top` | met |
| Throughput | 11.2 G checks/s | 8.0 checks per cycle x 1.4 GHz = 11.20 G/s | `make throughput-top` | met |
| Header latency | 14 cycles | 12, 13 and 14 edges for 1, 2 and 3 buckets | bench `test=multibucket` | met |
| Scan | every chain shifts, SRAMs off in test mode | 4 chains a slice, 44 through the top | `make scan-*` | met |
| Coverage | 90% lines and branches | slice 100%/97.6%; top 100%/99.8% | sign-off `coverage` | met |
| Mutants | 85% and 70% | slice 29/30, 17/20; top 26/30, 18/20 | sign-off `mutants` | met |
| Outline | near-square, 60% starting utilization | slice 60.0%; top aspect 1.35, own cells 36.8% of its rows | `signoff/pending` | open |

## Closed and open

Closed: the specification, interface and review documents, the reference
and protocol models, the RTL of both levels (frozen), a self-checking
testbench of twelve runs, coverage and mutants at both levels, the slice's
layout and its whole sign-off (PASS), the top's layout to GDS with its clock
tree balanced against the slices' routed views and a scripted ECO stage,
the scan shift and four-state simulations of both levels' netlists, and the
flat timing across the hierarchy.

Open, each with its figure in `signoff/pending`: the top's static IR drop
(its grid over the slices must be made denser), three slew misses and one
clock trunk 0.3 ps over its transition limit that sign-off's own extraction
shows and the flow's does not, and the outline items (aspect ratio and the
top's utilization), which follow from the measured cell counts. Not yet
judged: the top's idle power, which reads about 24% of full load from two
runs on different inputs and must be run again as a pair. The surviving
mutants, and why no run within the specification can show them, are in
`runs/function.rst`.

## Use

The project needs the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, the
tools named in `tools/README.rst`, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and script tests, the testbench with coverage and mutants through `signoff`, both levels built to GDS as for sign-off (the top's ECO included), early sign-off, floorplan and slack checks of the placements, `signoff`'s placement, macro, grid, routing, constraint and slack groups on the routed layouts, and equivalence of the final netlists |
| `make signoff` | the sign-off command: both levels rebuilt to GDS with the top's ECO, their whole `signoff` runs, slice first, and the own checks; it runs every step and then fails if any step had a miss that `signoff/pending` does not list (`make results` does the same) |
| `make test` | reference-model and script tests |
| `make bench`, `make bench-slice` | the testbench, coverage and mutants through `signoff` |
| `make slice-routed`, `make top-routed` | a level from its RTL to GDS in `build/` |
| `make signoff-slice`, `make signoff-top` | a level's whole sign-off, with its verdict in `runs/` (`make signoff-runs` does both) |
| `make own-checks` | scan shift, four-state, flat timing, SLVT, utilization, channels, throughput and idle power |
| `make model` | the two protocol models (outside CI, needs the `rumur` package) |

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`. Runs: `runs/README.rst`.
