#!/bin/sh
# ============================================================================
# scan_shift.sh : scan shift through every chain of a netlist
# ============================================================================

check=scan_shift
. "$(dirname "$0")/netlist_sim.sh"
parse_arguments "$@"
cd "$root" || exit 1
prepare

# Chains traced from the netlist
# shellcheck disable=SC2086
python3 scripts/scan_chains.py trace --top "$top" --cells "$cells" \
    $(for file in $netlists; do echo "--netlist $file"; done) \
    $(for file in $memories; do echo "--model $file"; done) \
    --json "$work/chains.json" --table "$work/chains.txt" || exit 1

# Shift
write_file_list tb/scan/scan_check_pkg.sv tb/scan/memory_enable_monitor.sv \
    "tb/scan/scan_shell_$level.sv" tb/scan/scan_shift_tb.sv
simulate scan_shift_tb "+chains=$work/chains.txt"

python3 scripts/scan_chains.py judge --json "$work/chains.json" --log "$work/sim.log"
