#!/bin/sh
# ============================================================================
# block_activity.sh : switching activity of both netlists under the bench
# ============================================================================

check=block_activity
. "$(dirname "$0")/netlist_sim.sh"
threads=4

usage() {
    echo "usage: $0 --test idle|workload --netlist TOP.v --block SLICE.v --work DIR" >&2
    exit 2
}

test_name=""
netlist=""
block=""
work=""
while [ $# -gt 0 ]; do
    case "$1" in
        --test)    test_name=$2; shift 2 ;;
        --netlist) netlist=$2;   shift 2 ;;
        --block)   block=$2;     shift 2 ;;
        --work)    work=$2;      shift 2 ;;
        *)         usage ;;
    esac
done
case "$test_name" in
    idle|workload) ;;
    *)             usage ;;
esac
[ -n "$netlist" ] && [ -n "$block" ] && [ -n "$work" ] || usage
netlist=$(absolute "$netlist")
block=$(absolute "$block")
work=$(absolute "$work")
netlists="$netlist $block"

cd "$root" || exit 1
prepare
rm -f "$work/activity.saif" "$work/activity.txt" "$work/bench.log" "$work/window.log"

# ----------------------------------------------------------------------------
# Window stop
# ----------------------------------------------------------------------------
# A second top ends the run at the window's end, since the activity file runs
# from its start time to the end of the simulation.

cat > "$work/activity_window.sv" <<'VERILOG'
`timescale 1ns/1ps
module activity_window;
  real stop_ns;
  initial begin
    if ($value$plusargs("activity_to_ns=%f", stop_ns)) begin
      #(stop_ns);
      $finish;
    end
  end
endmodule
VERILOG

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The simulator writes no activity inside a `celldefine module or one with a
# specify block, and the power analysis wants it at the cells' pins. The
# models are therefore copied without both. A timing check in the specify
# block drives the flop's delayed inputs, so each becomes a plain assign, as
# it is under -nospecify.

mkdir -p "$work/open_cells"
for file in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v" "$work"/cells/*.v; do
    awk '
        /^[[:space:]]*`(end)?celldefine/ { next }
        /^[[:space:]]*specify/ { inside = 1; delete delayed; next }
        inside && /^[[:space:]]*endspecify/ {
            inside = 0
            for (name in delayed) {
                print "\tassign " name " = " substr(name, 9) ";"
            }
            next
        }
        inside {
            line = $0
            while (match(line, /delayed_[A-Za-z0-9_]+/)) {
                delayed[substr(line, RSTART, RLENGTH)] = 1
                line = substr(line, RSTART + RLENGTH)
            }
            next
        }
        { print }
    ' "$file" > "$work/open_cells/${file##*/}"
done

{
    for file in "$work"/open_cells/*.v $memories $netlists rtl/mfw_pkg.sv +incdir+tb \
        tb/mfw_tb_pkg.sv tb/mfw_tb.sv "$work/activity_window.sv"; do
        echo "$file"
    done
} > "$work/files.f"
plusargs="+test=$test_name +period_ns=0.714"

# ----------------------------------------------------------------------------
# Whole run, for the verdict and the window
# ----------------------------------------------------------------------------

simulate mfw_tb --top activity_window --cache "$work/cache"
mv "$work/sim.log" "$work/bench.log"
if [ "$(grep -c '^BENCH PASS' "$work/bench.log")" -ne 1 ]; then
    echo "FAIL the $test_name run did not pass ($work/bench.log)"
    exit 1
fi
from_ns=$(awk -v name="${test_name}_start_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/bench.log")
to_ns=$(awk -v name="${test_name}_end_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/bench.log")
if [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
    echo "FAIL no ${test_name}_start_ns or ${test_name}_end_ns figure in $work/bench.log"
    exit 1
fi

# ----------------------------------------------------------------------------
# Activity over the window
# ----------------------------------------------------------------------------
# The simulator counts its start time in ticks of the finest precision, 1 ps.

from_ticks=$(awk -v ns="$from_ns" 'BEGIN { printf "%d", ns * 1000 }')
plusargs="$plusargs +activity_to_ns=$to_ns"
simulate mfw_tb --top activity_window --cache "$work/cache" \
    --activity "$work/activity.saif" --activity-scope mfw_tb.dut --activity-from "$from_ticks"
mv "$work/sim.log" "$work/window.log"
if [ ! -s "$work/activity.saif" ]; then
    echo "FAIL the simulator wrote no activity ($work/window.log)"
    exit 1
fi

# Each compiled image takes about 3 GB and serves no later run.
rm -rf "$work/cache"

# The power analysis holds these against its own inputs.
{
    echo "test           $test_name"
    echo "from_ns        $from_ns"
    echo "to_ns          $to_ns"
    echo "top_netlist    $(sha256sum "$netlist" | cut -d ' ' -f 1)"
    echo "slice_netlist  $(sha256sum "$block" | cut -d ' ' -f 1)"
    echo "saif           $(sha256sum "$work/activity.saif" | cut -d ' ' -f 1)"
} > "$work/activity.txt"
echo "PASS $test_name activity from $from_ns to $to_ns ns in $work/activity.saif"
