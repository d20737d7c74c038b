#!/bin/bash
# Long-history run: the sign-off bench's vector player on the case
# long_history, which runs 2,080 pass sets, so that reference samples reach
# engine 1's half of the history. It is built and run here, outside the
# sign-off bench, because it takes far longer than the 40 s that the bench's
# twelve runs share.
#
# Usage: tests/long_history/run.sh OUT [RTL_DIR]
# RTL_DIR (default rtl) lets the self-test run the same case on changed RTL.
set -o pipefail
out=$1
rtl=${2:-rtl}
here=$(dirname "$0")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
limit=${LONG_HISTORY_SECONDS:-1200}
frames_expected=2080

fail() {
    echo "Long history: FAIL $*"
    exit 1
}

[ -n "$out" ] || fail "no output folder given"
mkdir -p "$out"
command -v verilator > /dev/null || fail "no verilator"
command -v python3 > /dev/null || fail "no python3"
for file in "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$here/cells.sv" tb/sic_chip_tb.sv design.json; do
    [ -r "$file" ] || fail "no file $file"
done

# The case comes from the reference model
python3 model/gen_vectors.py --out "$out/cases" long_history > "$out/cases.log" 2>&1 \
    || fail "the model could not write the case (log $out/cases.log)"
cat "$out/cases.log"

# The RTL files of design.json, taken from RTL_DIR
mapfile -t design < <(python3 -c '
import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.relpath(name, "rtl")))
' "$rtl") || fail "cannot read design.json"
[ "${#design[@]}" -gt 0 ] || fail "design.json names no RTL"
for file in "${design[@]}"; do
    [ -r "$file" ] || fail "no RTL file $file"
done

# Build with the sign-off bench's Verilator options, optimised at -O1 as it is
build() {
    local top=$1 obj=$2 bench=$3
    rm -rf "$obj"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
        --Mdir "$obj" --top-module "$top" -o bench -Itb -j 4 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
        "$here/cells.sv" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "${design[@]}" "$bench" > "$obj.log" 2>&1 \
        || fail "Verilator could not build $top (log $obj.log)"
}
build sic_chip_tb "$out/obj" tb/sic_chip_tb.sv

# This build must first pass the sign-off bench's workload run as it stands
timeout 300 "$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=9.765625 > "$out/workload.log" 2>&1
[ "$(grep -v "^- " "$out/workload.log" | tail -n 1)" = "BENCH PASS" ] \
    || fail "this build fails the workload run (log $out/workload.log)"
echo "Long history: this build passes the workload run"

# Run the vector player; the test name only selects it
started=$(date +%s.%N)
timeout "$limit" "$out/obj/bench" +verilator+seed+1 +test=resets +case=long_history \
    +cases="$out/cases" +watchdog_us=400000 +period_ns=9.765625 > "$out/run.log" 2>&1
status=$?
ended=$(date +%s.%N)
wall=$(python3 -c "print(f'{$ended - $started:.1f}')")
[ $status -ne 124 ] || fail "the run took longer than $limit s (log $out/run.log)"

# Judge the run as the sign-off bench is judged
grep -m 3 "BENCH FAIL\|%Error\|Assertion failed" "$out/run.log"
grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out/run.log" && fail "the bench failed after $wall s (log $out/run.log)"
[ $status -eq 0 ] || fail "the bench ended with status $status (log $out/run.log)"
last=$(grep -v "^- " "$out/run.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "the last line is '$last', not BENCH PASS (log $out/run.log)"
frames=$(grep -c "^BENCH frame [0-9]* ok" "$out/run.log")
[ "$frames" -eq "$frames_expected" ] || fail "$frames output frames matched, $frames_expected expected"
chip=$(sed -n 's/^- Verilator: \$finish at \([0-9.]*[munp]*s\);.*/\1/p' "$out/run.log")
speed=$(sed -n 's/^- Verilator: .*; speed \([0-9.]* [munp]*s\/s\)$/\1/p' "$out/run.log")
[ -n "$chip" ] && [ -n "$speed" ] || fail "no Verilator time report in $out/run.log"
echo "Long history: $frames output frames bit-exact, chip time $chip, wall time $wall s, speed $speed"

# Speed of the design itself, driven at its pins with nothing else
[ -n "$LONG_HISTORY_NO_PROBE" ] && { echo "Long history: PASS (speed probe not run)"; exit 0; }
build pins_tb "$out/pins_obj" "$here/pins_tb.sv"
timeout 600 "$out/pins_obj/bench" +verilator+seed+1 > "$out/pins.log" 2>&1 \
    || fail "the speed probe failed (log $out/pins.log)"
probe=$(sed -n 's/^- Verilator: .*; speed \([0-9.]*\) ms\/s$/\1/p' "$out/pins.log")
probe_frames=$(sed -n 's/^PINS frames \([0-9]*\)$/\1/p' "$out/pins.log")
[ -n "$probe" ] && [ -n "$probe_frames" ] || fail "no speed report in $out/pins.log"
# 2,049 pass sets bring the first sample into engine 1's half; each takes
# at least 8,192 clk cycles of 9.765625 ns, one tap update a cycle in each
# engine for 4 channels of 2,048 taps
python3 -c "
least = 2049 * 8192 * 9.765625e-6
print(f'Long history: the speed probe runs {$probe} ms/s over {$probe_frames} frames; '
      f'2,049 pass sets ({least:.0f} ms) need at least {least / $probe:.0f} s at that speed, '
      f'against 40 s for all twelve sign-off runs')
"
echo "Long history: PASS"
