# ============================================================================
# netlist_sim.sh : shared steps of the Poppy netlist simulations
# ============================================================================

# Sourced by scan_shift.sh and xcheck.sh, which then run from the project's
# root. Paths given on the command line are made absolute first.

root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
memories="tb/models/fakeram7_256x32.sv tb/models/fakeram7_128x64.sv"
threads=2
time_limit=${SIM_TIMEOUT:-1800}

usage() {
    echo "usage: $0 --level slice|top --netlist FILE [--block FILE] [--work DIR] [-- PLUSARGS]" >&2
    exit 2
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parse_arguments() {
    level=""
    netlist=""
    block=""
    work=""
    plusargs=""
    while [ $# -gt 0 ]; do
        case "$1" in
            --level)   level=$2;   shift 2 ;;
            --netlist) netlist=$2; shift 2 ;;
            --block)   block=$2;   shift 2 ;;
            --work)    work=$2;    shift 2 ;;
            --)        shift; plusargs="$*"; break ;;
            *)         usage ;;
        esac
    done
    case "$level" in
        slice) top=mfw_slice ;;
        top)   top=mfw_top ;;
        *)     usage ;;
    esac
    [ -n "$netlist" ] || usage
    [ -n "$work" ] || work=$root/build/$check/$level
    netlist=$(absolute "$netlist")
    work=$(absolute "$work")
    netlists=$netlist
    if [ -n "$block" ]; then
        netlists="$netlist $(absolute "$block")"
    fi
}

absolute() {
    case "$1" in
        /*) echo "$1" ;;
        *)  echo "$PWD/$1" ;;
    esac
}

# ----------------------------------------------------------------------------
# Inputs and models
# ----------------------------------------------------------------------------

prepare() {
    for file in $netlists; do
        if [ ! -s "$file" ]; then
            echo "FAIL netlist $file is missing or empty"
            exit 1
        fi
    done
    mkdir -p "$work"
    rm -f "$work/sim.log"
    python3 scripts/cell_models.py --models "$cells" --out "$work/cells" > /dev/null || exit 1
}

# The file list holds the kit's models, the derived Vt models, the memories,
# the netlists and then the given testbench files.
write_file_list() {
    {
        for file in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v" "$work"/cells/*.v $memories $netlists "$@"; do
            echo "$file"
        done
    } > "$work/files.f"
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# A compile error, a crash or the time limit each fail the check.
simulate() {
    bench=$1
    shift
    # shellcheck disable=SC2086
    timeout "$time_limit" poppy sim -f "$work/files.f" --top "$bench" -nospecify \
        --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
        "$@" $plusargs > "$work/sim.log" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
        echo "FAIL the simulator ended with status $status ($work/sim.log)"
        tail -n 5 "$work/sim.log"
        exit 1
    fi
}
