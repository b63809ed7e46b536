#!/bin/sh
# ============================================================================
# xcheck.sh : four-state reset run of a netlist
# ============================================================================

check=xcheck
. "$(dirname "$0")/netlist_sim.sh"
parse_arguments "$@"
cd "$root" || exit 1
prepare

write_file_list "tb/scan/scan_shell_$level.sv" tb/scan/xcheck_tb.sv
simulate xcheck_tb

python3 scripts/xcheck.py --netlist "$netlist" --top "$top" --log "$work/sim.log"
