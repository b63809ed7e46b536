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

<img src="runs/mfw_top_small.png" alt="placed top level" width="240">

The placed top (`runs/mfw_top_place.png`): the eight slices stand in one
column, the top's own logic in the west band, and the home-agent port buffers
in the narrow east strip.

## Status

The design is **not signed off**. It is synthesized and placed at both levels
at the real clock, with scan, clock gates and 5% OCV in, and the testbench,
mutants and equivalence checks pass. The slice's clock tree meets the period,
but its global route overflows, so routing, GDS and a whole sign-off run have
not been reached at either level. The figures below come from the
runs recorded in `runs/`, from a clean `make ci` build of commit `f367b78`, which passed in 34 minutes.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, slow corner, slice | met | +32.1 ps WNS, 0 TNS after placement, ideal clock | `runs/mfw_slice_place.rst` | open until routed sign-off |
| Setup, slow corner, top | met | +6.5 ps WNS, 0 TNS after placement, ideal clock, trial slice views | `runs/mfw_top_place.rst` | open until routed sign-off |
| Hold, slow corner | met | +21.9 ps (slice), +18.3 ps (top) after placement | same | fast corner not run |
| Port budgets | fabric 300/320, home agent 360/370, AXI4-Lite 600/600 ps | constrained; early sign-off passes sdc and constrained | `signoff --early` | open until routed sign-off |
| Skew, insertion delay | 120 ps; 650 ps (765 through the divider) | not measured, no clock tree yet | | open |
| Idle power | 15% of full load | not measured | | open |
| SLVT share | 28% of cells | 0% at both levels after placement | placement reports | open until routed |
| Max transition | 75 ps clock, 150 ps data | set in every SDC; not measured after the tree | | open |
| Channels between slices | 12 um | 1.35 um (5 rows) | `flow/mfw_top/floorplan.tcl` | met at placement |
| Static IR drop | 3% per rail (2% top, 1% slice) | not run | | open |
| Throughput | 11.2 G checks/s | 8.0 checks per cycle x 1.4 GHz = 11.2 G/s | bench `test=workload` | met in RTL simulation |
| Header latency | 14 cycles | 12, 13 and 14 edges for 1, 2 and 3 buckets | bench `test=multibucket` | met in RTL simulation |
| Outline | near-square, 60% starting utilization | slice 60.0%; die 287.7 x 388.0 um, aspect 1.35; top's own cells 31% | `signoff/pending` | open |
| Size | about 35,000 cells a slice, 30,000 in the top | 13,586 a slice, 41,040 in the top at synthesis (W = 8, its maximum) | synthesis counts | estimate corrected in the specification |

## Closed and open

Closed: the specification, interface and review documents, the Python
reference model and two protocol models, the RTL of both levels, a
self-checking testbench of twelve runs that passes in both simulators,
mutants at both levels, equivalence of the placed netlists with the RTL, and
placement of both levels within the period.

Open, in order: routing of the slice, whose global route overflows because
897 nets must cross a bank column where only M6 runs east to west (256 of
them are the table read-back of all eight banks, which the RTL should take
from the lanes' raw registers instead, see `runs/mfw_slice_route.rst`); the
top's clock tree and routing; GDS and the whole sign-off run; the scan shift
and four-state simulations; idle power, IR drop, coverage and the refit
outline. The outline items stand in `signoff/pending`. The surviving mutants
and why no run within the specification can show them are in
`runs/function.rst`.

## Use

The project needs the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, the
tools named in `tools/README.rst`, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, testbench and mutants through `signoff`, both placements, early sign-off, floorplan, slack and equivalence checks |
| `make test` | reference-model and script tests |
| `make bench`, `make bench-slice` | the testbench and mutants through `signoff` |
| `make slice-place`, `make top-place` | synthesis and placement of a level into `build/` |
| `make model` | the two protocol models (outside CI, needs the `rumur` package) |

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`. Runs: `runs/README.rst`.
