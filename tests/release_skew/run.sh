#!/bin/bash
# Release skew bench outside the sign-off command
#
# Usage: tests/release_skew/run.sh OUT [RTL_DIR]
# RTL_DIR (default build/r21/rtl) runs the bench on another copy of the RTL,
# such as the RTL before the repair of the sample ports.
set -o pipefail
out=$1
rtl=${2:-build/r21/rtl}
here=$(dirname "$0")
bench=$here/release_skew_tb.sv
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
limit=${RELEASE_SKEW_SECONDS:-120}
runs=("+late=1" "+late=2")

fail() {
    echo "Release skew: FAIL $*"
    exit 1
}

[ -n "$out" ] || fail "no output folder given"
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
mkdir -p "$out"
command -v verilator > /dev/null || fail "no verilator"
command -v python3 > /dev/null || fail "no python3"
sram=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${sram[@]}" "$bench" tests/long_history/cells.sv release_2_1/design.json; do
    [ -r "$file" ] || fail "no file $file"
done

# Take the RTL files of release 2.1's design.json from RTL_DIR
mapfile -t design < <(python3 -c '
import json, os, sys
for name in json.load(open("release_2_1/design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))
' "$rtl") || fail "cannot read release_2_1/design.json"
[ "${#design[@]}" -gt 0 ] || fail "release_2_1/design.json names no RTL"
for file in "${design[@]}"; do
    [ -r "$file" ] || fail "no RTL file $file"
done

# Build with the sign-off bench's Verilator options
echo "Release skew: building with the RTL of $rtl"
rm -rf "$out/obj"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --top-module release_skew_tb -o bench -j 3 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
    tests/long_history/cells.sv "${sram[@]}" "${design[@]}" "$bench" > "$out/build.log" 2>&1 \
    || fail "Verilator could not build the bench (log $out/build.log)"
echo "Release skew: built in $(( $(date +%s) - start )) s"

# Run and judge each run as the sign-off bench is judged
status_all=0
for run in "${runs[@]}"; do
    name=${run#+}
    log="$out/${name//=/_}.log"
    start=$(date +%s)
    timeout "$limit" "$out/obj/bench" $run +period_ns=9.765625 > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep "^BENCH" "$log" | grep -v "^BENCH PASS$"
    last=$(grep -v "^- " "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
        echo "Release skew: $name FAIL, no end within $limit s (log $log)"
        status_all=1
    elif grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        echo "Release skew: $name FAIL after $seconds s (log $log)"
        grep -m 3 "%Error\|Assertion failed" "$log"
        status_all=1
    elif [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
        echo "Release skew: $name FAIL, status $status, last line '$last' (log $log)"
        status_all=1
    else
        echo "Release skew: $name PASS in $seconds s"
    fi
done
[ $status_all -eq 0 ] || fail "see the logs in $out"
echo "Release skew: PASS"
