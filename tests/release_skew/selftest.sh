#!/bin/bash
# Release skew bench on the RTL before the repair of the sample ports
#
# Usage: tests/release_skew/selftest.sh OUT
# The RTL of release 2.1 without ports.patch gives the frame FIFO's write
# side and the prediction FIFO's read side a reset synchronizer each. The
# run with the first of them late must fail at offset -5, and at no other,
# for stopped cancellation, and the run with the second late must pass.
set -o pipefail
out=$1
here=$(dirname "$0")
offsets_expected="-5"

fail() {
    echo "Release skew selftest: FAIL $*"
    exit 1
}

[ -n "$out" ] || fail "no output folder given"
command -v patch > /dev/null || fail "no patch"
[ -d rtl ] || fail "no rtl folder"
[ -r release_2_1/rtl.patch ] || fail "no release_2_1/rtl.patch"
mkdir -p "$out"

# Build the RTL before the repair
copy=$out/rtl
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"
patch -s -p1 --no-backup-if-mismatch -d "$copy" < release_2_1/rtl.patch || fail "release_2_1/rtl.patch does not apply"
grep -q "u_write_reset" "$copy/cdc_fifo.sv" || fail "the copy has no reset synchronizer in cdc_fifo"

# Run the bench on it
echo "Release skew selftest: running the bench on the RTL before the repair"
"$here/run.sh" "$out/run" "$copy" > "$out/run.log" 2>&1
status=$?
grep -q "Verilator could not build" "$out/run.log" && fail "the bench does not build (log $out/run.log)"
[ $status -ne 0 ] || fail "the bench passed (log $out/run.log)"

# Judge the failing offsets of each run
late_first=$out/run/late_1.log
late_second=$out/run/late_2.log
[ -r "$late_first" ] && [ -r "$late_second" ] || fail "no run logs (log $out/run.log)"
for log in "$late_first" "$late_second"; do
    grep -q "^BENCH [0-9]* resets, " "$log" || fail "$log did not reach the end of its resets"
done
offsets=$(grep "^BENCH FAIL: offset" "$late_first" | sed 's/^BENCH FAIL: offset \(-\?[0-9]*\):.*/\1/' | tr '\n' ' ')
offsets=${offsets% }
[ "$offsets" = "$offsets_expected" ] \
    || fail "the run with +late=1 fails at offsets '$offsets', expected '$offsets_expected' (log $late_first)"
grep -q "^BENCH FAIL: 1 of 20 resets stopped cancellation" "$late_first" \
    || fail "the run with +late=1 does not fail for stopped cancellation (log $late_first)"
grep -q "BENCH FAIL" "$late_second" && fail "the run with +late=2 fails (log $late_second)"
[ "$(grep -v '^- ' "$late_second" | tail -n 1)" = "BENCH PASS" ] || fail "the run with +late=2 did not pass (log $late_second)"
grep -h "^BENCH FAIL: offset" "$late_first"
echo "Release skew selftest: PASS, the RTL before the repair fails at offset $offsets_expected with +late=1"
