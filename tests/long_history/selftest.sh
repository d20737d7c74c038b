#!/bin/bash
# Self-test of the long-history run: it must fail on RTL whose engine 0
# passes its boundary sample to engine 1 with bit 0 stuck at 0. That fault
# acts only once a nonzero sample reaches engine 1's half of the history, so
# the sign-off bench's workload run still passes on it, and the long case
# must show it in an output frame after the 2,048th.
#
# Usage: tests/long_history/selftest.sh OUT
set -o pipefail
out=$1
here=$(dirname "$0")

fail() {
    echo "Long history selftest: FAIL $*"
    exit 1
}

[ -n "$out" ] || fail "no output folder given"
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl" || fail "cannot copy the RTL"
python3 - "$out/rtl/tap_engine.sv" <<'PY' || fail "cannot place the fault"
import sys
path = sys.argv[1]
text = open(path).read()
good = "assign history_out = boundary_q;"
if text.count(good) != 1:
    sys.exit(f"{path} has {text.count(good)} copies of '{good}'")
open(path, "w").write(text.replace(good, "assign history_out = {boundary_q[23:1], 1'b0};"))
PY
grep -q "assign history_out = {boundary_q\[23:1\], 1'b0};" "$out/rtl/tap_engine.sv" || fail "the fault is not in place"

LONG_HISTORY_NO_PROBE=1 "$here/run.sh" "$out/run" "$out/rtl" > "$out/run.out" 2>&1
status=$?
cat "$out/run.out"
[ $status -ne 0 ] || fail "the long-history run passes on the faulty RTL"
grep -q "^Long history: this build passes the workload run$" "$out/run.out" \
    || fail "the faulty RTL did not reach the long case"
frame=$(sed -n 's/^BENCH FAIL: output frame \([0-9]*\) mismatch.*/\1/p' "$out/run.out" | head -n 1)
[ -n "$frame" ] || fail "the run failed without an output frame mismatch"
[ "$frame" -gt 2048 ] || fail "the fault shows at output frame $frame, before any sample reaches engine 1"
echo "Long history selftest: PASS, the boundary fault shows at output frame $frame"
