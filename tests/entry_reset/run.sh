#!/bin/bash
# Entry reset bench outside the sign-off command
#
# Usage: tests/entry_reset/run.sh OUT [RTL_DIR [BENCH]]
# RTL_DIR (default rtl) runs the bench on another copy of the RTL, such as
# release 2.1's build/r21/rtl. BENCH (default the committed bench) lets the
# self-test run a changed copy of the bench. ENTRY_RESET_PLUSARGS adds
# plusargs to every run, such as +release_2_1 for release 2.1's table.
set -o pipefail
out=$1
rtl=${2:-rtl}
here=$(dirname "$0")
bench=${3:-$here/entry_reset_tb.sv}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
limit=${ENTRY_RESET_SECONDS:-300}
runs=("+assert_edge=1" "+assert_edge=4")
extra=${ENTRY_RESET_PLUSARGS:-}

fail() {
    echo "Entry reset: FAIL $*"
    exit 1
}

[ -n "$out" ] || fail "no output folder given"
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
mkdir -p "$out"
command -v verilator > /dev/null || fail "no verilator"
command -v python3 > /dev/null || fail "no python3"
sram=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${sram[@]}" "$bench" tests/long_history/cells.sv design.json; do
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
echo "Entry reset: building with the RTL of $rtl and the bench $bench"
rm -rf "$out/obj"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --top-module entry_reset_tb -o bench -j 3 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
    tests/long_history/cells.sv "${sram[@]}" "${design[@]}" "$bench" > "$out/build.log" 2>&1 \
    || fail "Verilator could not build the bench (log $out/build.log)"
echo "Entry reset: built in $(( $(date +%s) - start )) s"

# Run and judge each run as the sign-off bench is judged
status_all=0
for run in "${runs[@]}"; do
    name=${run#+}
    log="$out/${name//=/_}.log"
    start=$(date +%s)
    timeout "$limit" "$out/obj/bench" $run $extra +period_ns=9.765625 > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep "^BENCH \(entry\|outcomes\|FAIL\|[0-9]* offsets\| *-\?[0-9]\)" "$log"
    last=$(grep -v "^- " "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
        echo "Entry reset: $name FAIL, no end within $limit s (log $log)"
        status_all=1
    elif grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        echo "Entry reset: $name FAIL after $seconds s (log $log)"
        grep -m 3 "%Error\|Assertion failed" "$log"
        status_all=1
    elif [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
        echo "Entry reset: $name FAIL, status $status, last line '$last' (log $log)"
        status_all=1
    else
        echo "Entry reset: $name PASS in $seconds s"
    fi
done
[ $status_all -eq 0 ] || fail "see the logs in $out"
echo "Entry reset: PASS"
