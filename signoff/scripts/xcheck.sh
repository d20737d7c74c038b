#!/bin/bash
# Four-state simulation of the chip after reset
set -o pipefail
view=$1
out=$2
netlist=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
scripts=$(dirname "$0")
cycles=${XCHECK_SCLK_CYCLES:-3000}
limit=${XCHECK_SECONDS:-1500}

fail() {
    echo "Unknown outputs ($view): FAIL $*"
    exit 1
}

mkdir -p "$out"
command -v iverilog > /dev/null || fail "no iverilog"
command -v vvp > /dev/null || fail "no vvp"

# Prepare the cell models
"$scripts/cell_models.sh" "$out/sg13g2_stdcell_sim.v" || fail "no cell models"

# Collect the design
case $view in
    rtl)
        design=("${OWN_RTL_DIR:-rtl}"/*.sv)
        ;;
    elaborated|netlist)
        [ -r "$netlist" ] || fail "no netlist $netlist"
        design=("$netlist")
        ;;
    *)
        fail "unknown view $view"
        ;;
esac
for file in "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_io/verilog/sg13g2_io.v"; do
    [ -r "$file" ] || fail "no model $file"
done

# Compile
# The kit's models print "sorry: ifnone with an edge-sensitive path" for
# some cells. Icarus then drops only those timing paths, which a zero-delay
# run does not use.
echo "Unknown outputs ($view): compiling ${#design[@]} design files with the kit's models"
iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s xcheck_tb \
    "$scripts/xcheck_tb.sv" "$scripts/sg13g2_slgcp_1.v" "${design[@]}" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$out/sg13g2_stdcell_sim.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | head -20
[ $status -eq 0 ] || fail "Icarus could not compile the $view (log $out/compile.log)"

# Simulate
echo "Unknown outputs ($view): simulating $cycles sclk cycles"
timeout "$limit" vvp -n "$out/xcheck.vvp" +sclk_cycles="$cycles" > "$out/simulation.log" 2>&1
status=$?
grep "^XCHECK" "$out/simulation.log"
[ $status -eq 124 ] && fail "the simulation ran past $limit s"
[ $status -eq 0 ] || fail "vvp stopped with status $status (log $out/simulation.log)"
tail -n 2 "$out/simulation.log" | grep -q "^XCHECK PASS" || fail "see $out/simulation.log"
echo "Unknown outputs ($view): PASS"
