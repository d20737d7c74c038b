#!/bin/bash
# Entry reset bench on two bad inputs
#
# Usage: tests/entry_reset/selftest.sh OUT
# The bench must fail at offsets -4 to 0, and at no other, in both of its
# runs: once on a copy of the RTL with flags_kept.patch, and once on a copy
# of the bench whose table expects those offsets to keep the flag for the
# next entry.
set -o pipefail
out=$1
here=$(dirname "$0")
offsets_expected="-4 -3 -2 -1 0"

fail() {
    echo "Entry reset selftest: FAIL $*"
    exit 1
}

[ -n "$out" ] || fail "no output folder given"
command -v patch > /dev/null || fail "no patch"
[ -d rtl ] || fail "no rtl folder"
mkdir -p "$out"

# Judge one bad input from the failing offsets of both runs
judge() {
    local name=$1 says=$2 status=$3
    local offsets logs
    logs=("$out/$name"/run/assert_edge_*.log)
    [ "${#logs[@]}" -eq 2 ] && [ -r "${logs[0]}" ] || fail "$name left no run logs (log $out/$name/run.log)"
    grep -q "Verilator could not build" "$out/$name/run.log" && fail "$name does not build (log $out/$name/run.log)"
    for log in "${logs[@]}"; do
        offsets=$(grep "^BENCH FAIL: offset" "$log" | sed 's/^BENCH FAIL: offset \(-\?[0-9]*\):.*/\1/' | tr '\n' ' ')
        offsets=${offsets% }
        if [ "$status" -eq 0 ] || [ "$offsets" != "$offsets_expected" ]; then
            echo "Entry reset selftest: $name missed in $log, status $status, failing offsets '$offsets'"
            return 1
        fi
        if [ -n "$says" ] && [ "$(grep -c "^BENCH FAIL: offset .*: $says, expected" "$log")" -ne 5 ]; then
            echo "Entry reset selftest: $name fails in $log, but not with '$says'"
            return 1
        fi
    done
    echo "Entry reset selftest: $name caught at offsets $offsets_expected in both runs"
    grep -h -m 1 "^BENCH FAIL: offset" "${logs[@]}" | head -n 1
}

missed=0

# Keep the flags on a push during a FIFO reset
name=flags_kept
copy=$out/$name/src
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$copy/"
patch -s -p1 -d "$copy" < "$here/flags_kept.patch" || fail "flags_kept.patch does not apply"
echo "Entry reset selftest: running $name"
"$here/run.sh" "$out/$name/run" "$copy/rtl" > "$out/$name/run.log" 2>&1
judge "$name" "kept for the next entry" $? || missed=$((missed + 1))

# Expect the flags for the next entry where the design loses them
name=wrong_table
copy=$out/$name/entry_reset_tb.sv
mkdir -p "$out/$name"
sed 's/^\( *-4, -3, -2, -1, 0: return\) LOST;/\1 KEPT_NEXT;/' "$here/entry_reset_tb.sv" > "$copy"
grep -q "0: return KEPT_NEXT;" "$copy" || fail "the table of the bench was not changed"
echo "Entry reset selftest: running $name"
"$here/run.sh" "$out/$name/run" rtl "$copy" > "$out/$name/run.log" 2>&1
judge "$name" "lost" $? || missed=$((missed + 1))

[ $missed -eq 0 ] || fail "$missed of 2 bad inputs missed"
echo "Entry reset selftest: PASS, 2 of 2 bad inputs caught"
