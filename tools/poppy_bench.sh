#!/bin/sh
# ============================================================================
# poppy_bench.sh : every top-level testbench run in Poppy
# ============================================================================

set -eu
cd "$(dirname "$0")/.."

work=build/tb/poppy
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# Sources and runs from design.json
python3 - "$work" <<'PYTHON'
import json
import sys

work = sys.argv[1]
design = json.load(open("design.json"))
models = ["tb/models/fakeram7_256x32.sv", "tb/models/fakeram7_128x64.sv"]
bench = design["bench"]
with open(f"{work}/files.f", "w") as listing:
    for path in design["files"] + models + bench["files"]:
        listing.write(path + "\n")
    for folder in bench["inc"]:
        listing.write(f"+incdir+{folder}\n")
with open(f"{work}/runs.txt", "w") as runs:
    for entry in bench["plusargs"]:
        runs.write(entry + "\n")
PYTHON

# A run passes only if Poppy exits 0, which a failed assertion prevents, and
# the bench's last line is its pass verdict.
failed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
    status=0
    # shellcheck disable=SC2086
    poppy sim -f "$work/files.f" \
        -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
        -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
        --top mfw_tb --timescale 1ns/1ps --threads 1 --cache "$work/cache" \
        $plusargs +period_ns=0.714 > "$work/$name.log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$work/$name.log")" = "BENCH PASS" ]; then
        echo "pass  $plusargs"
    else
        echo "FAIL  $plusargs  (exit $status, $work/$name.log)"
        failed=1
    fi
done < "$work/runs.txt"
exit $failed
