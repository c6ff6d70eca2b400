#!/bin/bash
set -uo pipefail

level=$1
shift

sim=${SIM_EXE:-poppy}
work=${CHECKS_DIR:-build/checks}/scan/$level
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

fail() {
    echo "SCAN CHECK FAIL $level: $*"
    exit 1
}

[ $# -gt 0 ] || fail "no netlist given"
for netlist in "$@"; do
    [ -f "$netlist" ] || fail "no $netlist"
done

# CHAIN LENGTHS
# The stitch step logs each chain as "Scan: chain K has N flops, from
# scan_in[P] ...", and lengths are keyed by P. The top passes scan_in[4t+k]
# straight to scan_in[k] of u_tile<t>, so those chains take the tile's lengths.
chains() {
    if [ ! -f "$1" ]; then
        echo "scan check: no stitch log $1" >&2
        return
    fi
    sed -n 's/^Scan: chain [0-9]* has \([0-9]*\) flops, from scan_in\[\([0-9]*\)\].*/\2 \1/p' "$1"
}

lengths=()
defines=()
while read -r bit count; do
    if [ "$level" = nse_top ]; then
        for tile in 0 1 2 3; do
            lengths+=("+length$((4 * tile + bit))=$count")
        done
    else
        lengths+=("+length$bit=$count")
    fi
done < <(chains "${SCAN_TILE_LOG:-}")
if [ "$level" = nse_top ]; then
    defines=(-DSCAN_TOP)
    while read -r bit count; do
        lengths+=("+length$bit=$count")
    done < <(chains "${SCAN_TOP_LOG:-}")
fi

# SHIFT
timeout 1800 "$sim" sim -nospecify -DFUNCTIONAL "${defines[@]}" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$@" tb/scan_shift_tb.sv --top scan_shift_tb \
    --threads "${THREADS:-2}" --build-threads "${THREADS:-2}" "${lengths[@]}" "+seed=${SCAN_SEED:-1}" \
    > "$work/sim.log" 2>&1
status=$?
grep -h '^scan chain' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q "^SCAN CHECK PASS $level:" "$work/sim.log"; then
    grep -q '^SCAN CHECK FAIL' "$work/sim.log" || tail -20 "$work/sim.log"
    fail "exit $status, see $work/sim.log"
fi
grep -h '^SCAN CHECK PASS' "$work/sim.log"
