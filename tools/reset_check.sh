#!/bin/bash
set -uo pipefail

level=$1
source=$2
shift 2

sim=${SIM_EXE:-poppy}
rtl=${RESET_CHECK_RTL_DIR:-rtl}
work=${CHECKS_DIR:-build/checks}/reset/${level}_$source
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

fail() {
    echo "RESET CHECK FAIL $level $source: $*"
    exit 1
}

# The memory derivative shares the top's harness, which the define switches
# to nse_top_wb512 and its 512-word weight banks.
defines=()
weight_sram=RM_IHPSG13_1P_256x64_c2_bm_bist
case $level in
    nse_tile) bench=tb/reset_check_tile_tb.sv ;;
    nse_top) bench=tb/reset_check_tb.sv ;;
    nse_top_wb512)
        bench=tb/reset_check_tb.sv
        defines=(-DNSE_TOP_WB512)
        weight_sram=RM_IHPSG13_1P_512x64_c2_bm_bist
        ;;
    *) fail "unknown level" ;;
esac

# SOURCES
files=(-DFUNCTIONAL "${defines[@]}" "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/$weight_sram.v"
       "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
if [ "$source" = rtl ]; then
    [ -f "$rtl/nse_pkg.sv" ] || fail "no $rtl/nse_pkg.sv"
    files+=(tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_mux2_1.v "$rtl/nse_pkg.sv")
    files+=($(ls "$rtl"/*.sv | grep -v '/nse_pkg\.sv$'))
else
    [ $# -gt 0 ] || fail "no netlist given"
    for netlist in "$@"; do
        [ -f "$netlist" ] || fail "no $netlist"
    done
    files+=(-nospecify "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$@")
fi

# SIMULATION
timeout 600 "$sim" sim "${files[@]}" "$bench" --top "$(basename "$bench" .sv)" \
    --threads "${THREADS:-2}" --build-threads "${THREADS:-2}" > "$work/sim.log" 2>&1
status=$?
grep -h '^reset check:' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q "^RESET CHECK PASS $level\$" "$work/sim.log"; then
    grep -q '^RESET CHECK FAIL' "$work/sim.log" || tail -20 "$work/sim.log"
    fail "exit $status, see $work/sim.log"
fi
echo "RESET CHECK PASS $level $source"
