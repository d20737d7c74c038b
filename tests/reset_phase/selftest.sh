#!/bin/bash
# Reset phase bench on the RTL before the repair
#
# Usage: tests/reset_phase/selftest.sh OUT
# The RTL of release 2.1 without the repair of the sample ports (rtl/ with
# release_2_1/rtl.patch alone) clears the ports from the RESET bit 1
# request at its clk edge. In every run the bench must fail each trial that
# cuts an output frame after its first byte, and see a change of out_*
# between sclk edges there, while the trials at byte 0 and those of bit 0
# alone pass.
set -o pipefail
out=$1
here=$(dirname "$0")
cut_bytes_inside="7 14 15 16"
cut_bytes_clean="0"

fail() {
    echo "Reset phase selftest: FAIL $*"
    exit 1
}

[ -n "$out" ] || fail "no output folder given"
command -v patch > /dev/null || fail "no patch"
[ -d rtl ] || fail "no rtl folder"
[ -r release_2_1/rtl.patch ] || fail "no file release_2_1/rtl.patch"
mkdir -p "$out"

# Make the RTL before the repair
copy=$out/premend/rtl
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"
patch -s -p1 -d "$copy" < release_2_1/rtl.patch || fail "release_2_1/rtl.patch does not apply"

# Run the bench on it
echo "Reset phase selftest: running the bench on $copy"
"$here/run.sh" "$out/run" "$copy" > "$out/run.log" 2>&1
status=$?
grep -q "Verilator could not build" "$out/run.log" && fail "the bench does not build (log $out/run.log)"
[ $status -ne 0 ] || fail "the bench passed on the RTL before the repair (log $out/run.log)"

# Judge each run from its trial lines
mapfile -t logs < <(ls "$out"/run/engines_*/reset_*.log 2> /dev/null)
[ "${#logs[@]}" -gt 0 ] || fail "no run logs (log $out/run.log)"
missed=0
for log in "${logs[@]}"; do
    summary=$(grep "^BENCH [0-9]* trials" "$log")
    changes=$(echo "$summary" | sed -n 's/^BENCH [0-9]* trials, \([0-9]*\) output changes.*/\1/p')
    if [ -z "$changes" ] || [ "$changes" -eq 0 ]; then
        echo "Reset phase selftest: $log shows no change between sclk edges: '$summary'"
        missed=$((missed + 1))
        continue
    fi
    for byte in $cut_bytes_inside; do
        passed=$(grep -c "^BENCH trial [0-9]* (RESET 0x000[23], clk edge [1-4] of 4, byte $byte): .*: pass$" "$log")
        failed=$(grep -c "^BENCH trial [0-9]* (RESET 0x000[23], clk edge [1-4] of 4, byte $byte): .*: FAIL$" "$log")
        if [ "$passed" -ne 0 ] || [ "$failed" -ne 4 ]; then
            echo "Reset phase selftest: $log, byte $byte: $failed of 4 quarters fail, $passed pass"
            missed=$((missed + 1))
        fi
    done
    for byte in $cut_bytes_clean; do
        failed=$(grep -c "^BENCH trial [0-9]* (RESET 0x000[23], clk edge [1-4] of 4, byte $byte): .*: FAIL$" "$log")
        if [ "$failed" -ne 0 ]; then
            echo "Reset phase selftest: $log, byte $byte: $failed quarters fail where the frame is cut before it starts"
            missed=$((missed + 1))
        fi
    done
    failed=$(grep -c "^BENCH trial [0-9]* (RESET 0x0001, .*: FAIL$" "$log")
    if [ "$failed" -ne 0 ]; then
        echo "Reset phase selftest: $log: $failed trials of bit 0 alone fail"
        missed=$((missed + 1))
    fi
    echo "Reset phase selftest: $log: $changes changes between sclk edges, every trial at byte $cut_bytes_inside fails"
    grep -m 1 "^BENCH FAIL: .*between sclk edges" "$log"
done
[ $missed -eq 0 ] || fail "$missed expectations missed"
echo "Reset phase selftest: PASS, the bench fails on the RTL before the repair in ${#logs[@]} runs"
