#!/bin/bash
# Gated edge bench on the engine clock faults
#
# Usage: tests/gate_edges/selftest.sh OUT [RTL_DIR]
# Each patch of tests/faults/engine_clock_*.patch goes into its own copy of
# the RTL of RTL_DIR (default rtl), which the bench must fail at a window
# with its count. The copies are built without the RTL's assertions, which
# catch these faults on their own, so that only the counts can fail them.
set -o pipefail
out=$1
rtl=${2:-rtl}
here=$(dirname "$0")
faults=(engine_clock_late engine_clock_early engine_clock_open)

fail() {
    echo "Gate edges selftest: FAIL $*"
    exit 1
}

[ -n "$out" ] || fail "no output folder given"
command -v patch > /dev/null || fail "no patch"
[ -d "$rtl" ] || fail "no RTL folder $rtl"
mkdir -p "$out"

missed=0
for fault in "${faults[@]}"; do
    patch_file=tests/faults/$fault.patch
    [ -r "$patch_file" ] || fail "no file $patch_file"
    copy=$out/$fault/src
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp -r "$rtl"/. "$copy/rtl/"

    # Apply the fault to the copy
    patch -s -p1 -d "$copy" < "$patch_file" || fail "$patch_file does not apply"
    GATE_EDGES_NO_ASSERT=1 "$here/run.sh" "$out/$fault/run" "$copy/rtl" > "$out/$fault/run.log" 2>&1
    status=$?
    grep -q "Verilator could not build" "$out/$fault/run.log" && fail "$fault does not build (log $out/$fault/run.log)"
    caught=$(grep -h -m 1 "^BENCH FAIL: window" "$out/$fault"/run/seed_*.log 2> /dev/null | head -n 1)
    if [ $status -ne 0 ] && [ -n "$caught" ]; then
        echo "Gate edges selftest: $fault caught: $caught"
    else
        echo "Gate edges selftest: $fault missed, status $status (log $out/$fault/run.log)"
        missed=$((missed + 1))
    fi
done
[ $missed -eq 0 ] || fail "$missed of ${#faults[@]} faults missed"
echo "Gate edges selftest: PASS, ${#faults[@]} of ${#faults[@]} faults caught"
