#!/bin/bash
# Gated edge bench outside the sign-off command
#
# Usage: tests/gate_edges/run.sh OUT [RTL_DIR]
# RTL_DIR (default rtl) runs the bench on a changed copy of the RTL.
# GATE_EDGES_NO_ASSERT=1 builds without the RTL's assertions, as the
# sign-off command's mutants check does, so that the counts alone judge.
set -o pipefail
out=$1
rtl=${2:-rtl}
here=$(dirname "$0")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
limit=${GATE_EDGES_SECONDS:-300}
seeds=(1 2)

fail() {
    echo "Gate edges: FAIL $*"
    exit 1
}

[ -n "$out" ] || fail "no output folder given"
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
mkdir -p "$out"
command -v verilator > /dev/null || fail "no verilator"
command -v python3 > /dev/null || fail "no python3"
sram=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${sram[@]}" "$here/gate_edges_tb.sv" \
            tests/long_history/cells.sv design.json; do
    [ -r "$file" ] || fail "no file $file"
done

# Take the RTL files of design.json from RTL_DIR
mapfile -t design < <(python3 -c '
import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.relpath(name, "rtl")))
' "$rtl") || fail "cannot read design.json"
[ "${#design[@]}" -gt 0 ] || fail "design.json names no RTL"
for file in "${design[@]}"; do
    [ -r "$file" ] || fail "no RTL file $file"
done

# Build with the sign-off bench's Verilator options
assertions=()
[ -n "$GATE_EDGES_NO_ASSERT" ] && assertions=(--no-assert)
echo "Gate edges: building with the RTL of $rtl${assertions:+, without assertions}"
rm -rf "$out/obj"
verilator "${assertions[@]}" --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --top-module gate_edges_tb -o bench -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
    tests/long_history/cells.sv "${sram[@]}" "${design[@]}" \
    "$here/gate_edges_tb.sv" > "$out/build.log" 2>&1 \
    || fail "Verilator could not build the bench (log $out/build.log)"

# Run and judge each seed as the sign-off bench is judged
status_all=0
for seed in "${seeds[@]}"; do
    log="$out/seed_$seed.log"
    timeout "$limit" "$out/obj/bench" +verilator+seed+$seed +seed=$seed +period_ns=9.765625 > "$log" 2>&1
    status=$?
    grep "^BENCH \(window\|chip\|RESET\|engine\|gate\|FAIL\|[0-9]\)" "$log"
    last=$(grep -v "^- " "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
        echo "Gate edges: seed $seed FAIL, no end within $limit s (log $log)"
        status_all=1
    elif grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        echo "Gate edges: seed $seed FAIL (log $log)"
        grep -m 3 "%Error\|Assertion failed" "$log"
        status_all=1
    elif [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
        echo "Gate edges: seed $seed FAIL, status $status, last line '$last' (log $log)"
        status_all=1
    else
        echo "Gate edges: seed $seed PASS"
    fi
done
[ $status_all -eq 0 ] || fail "see the logs in $out"
echo "Gate edges: PASS"
