#!/bin/bash
# Reset phase bench outside the sign-off command
#
# Usage: tests/reset_phase/run.sh OUT [RTL_DIR [BENCH]]
# RTL_DIR (default build/r21/rtl, after make r21-sources) runs the bench on
# another copy of the RTL. BENCH (default the committed bench) lets the
# self-test run a changed copy of the bench. RESET_PHASE_ENGINES (default
# "2 4") lists the engine counts to build. The probe, which prints the reset
# schedule, is bound into the bench here only; the sign-off command runs the
# bench at its pins.
set -o pipefail
out=$1
rtl=${2:-build/r21/rtl}
here=$(dirname "$0")
bench=${3:-$here/reset_phase_tb.sv}
probe=$here/reset_phase_probe.sv
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
limit=${RESET_PHASE_SECONDS:-120}
read -r -a engine_counts <<< "${RESET_PHASE_ENGINES:-2 4}"
runs=("+reset=2" "+reset=3")

fail() {
    echo "Reset phase: FAIL $*"
    exit 1
}

[ -n "$out" ] || fail "no output folder given"
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
[ "${#engine_counts[@]}" -gt 0 ] || fail "no engine count given"
mkdir -p "$out"
command -v verilator > /dev/null || fail "no verilator"
command -v python3 > /dev/null || fail "no python3"
sram=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${sram[@]}" "$bench" "$probe" tests/long_history/cells.sv design.json; do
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

status_all=0
for engines in "${engine_counts[@]}"; do
    case $engines in
        2|4) ;;
        *) fail "ENGINES $engines, 2 or 4 expected" ;;
    esac

    # Build with the sign-off bench's Verilator options
    obj=$out/engines_$engines/obj
    echo "Reset phase: building ENGINES $engines with the RTL of $rtl and the bench $bench"
    rm -rf "$obj"
    mkdir -p "$obj"
    start=$(date +%s)
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
        --Mdir "$obj" --top-module reset_phase_tb -GENGINES="$engines" -DRESET_PHASE_SET_ENGINES -o bench -j 3 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
        tests/long_history/cells.sv "${sram[@]}" "${design[@]}" "$bench" "$probe" \
        > "$out/engines_$engines/build.log" 2>&1 \
        || fail "Verilator could not build the bench (log $out/engines_$engines/build.log)"
    echo "Reset phase: built in $(( $(date +%s) - start )) s"

    # Run and judge each run as the sign-off bench is judged
    for run in "${runs[@]}"; do
        name="engines_$engines ${run#+}"
        log="$out/engines_$engines/${run#+}.log"
        log=${log//=/_}
        start=$(date +%s)
        timeout "$limit" "$obj/bench" $run +period_ns=9.765625 > "$log" 2>&1
        status=$?
        seconds=$(( $(date +%s) - start ))
        grep "^BENCH \(reset phase\|[0-9]* trials\)" "$log"
        grep "^BENCH FAIL" "$log" | head -n 12
        grep "^BENCH schedule" "$log" | sed 's/^BENCH schedule /BENCH schedule, every request: /' | sort | uniq -c
        last=$(grep -v "^- " "$log" | tail -n 1)
        if [ $status -eq 124 ]; then
            echo "Reset phase: $name FAIL, no end within $limit s (log $log)"
            status_all=1
        elif grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
            echo "Reset phase: $name FAIL after $seconds s (log $log)"
            grep -m 3 "%Error\|Assertion failed" "$log"
            status_all=1
        elif [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
            echo "Reset phase: $name FAIL, status $status, last line '$last' (log $log)"
            status_all=1
        else
            echo "Reset phase: $name PASS in $seconds s"
        fi
    done
done
[ $status_all -eq 0 ] || fail "see the logs in $out"
echo "Reset phase: PASS"
