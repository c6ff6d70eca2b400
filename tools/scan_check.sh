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

# The memory derivative shares the top's bench, which the define switches
# to nse_top_wb512 and its 512-word weight banks.
weight_sram=RM_IHPSG13_1P_256x64_c2_bm_bist
case $level in
    nse_tile) defines=() ;;
    nse_top) defines=(-DSCAN_TOP) ;;
    nse_top_wb512)
        defines=(-DSCAN_TOP -DNSE_TOP_WB512)
        weight_sram=RM_IHPSG13_1P_512x64_c2_bm_bist
        ;;
    *) fail "unknown level" ;;
esac

[ $# -gt 0 ] || fail "no netlist given"
for netlist in "$@"; do
    [ -f "$netlist" ] || fail "no $netlist"
done

# CHAIN LENGTHS
# The stitch steps log each chain as "Scan: chain K has N flops, from
# scan_in[P] ...". At the top, a chain through a tile goes on with ", M in
# u_tileT chain J and S in the top": the tile's chain J, whose length comes
# from the tile's own log and must be M, then S flops of the top. The memory
# derivative names its tiles with the path of its core (u_core.u_tileT). A
# top chain below 16 without such a line passes straight through u_tile<P/4>
# as its chain P%4, as in the RTL.
declare -A tile_length own_length block_length
while read -r line; do
    [[ $line =~ ^Scan:\ chain\ ([0-9]+)\ has\ ([0-9]+)\ flops,\ from\ scan_in\[([0-9]+)\] ]] \
        || fail "unparsed line in ${SCAN_TILE_LOG:-}: $line"
    tile_length[${BASH_REMATCH[3]}]=${BASH_REMATCH[2]}
done < <(grep '^Scan: chain ' "${SCAN_TILE_LOG:-/nonexistent}" 2>/dev/null)
[ ${#tile_length[@]} -gt 0 ] || fail "no chain lengths in the tile's stitch log '${SCAN_TILE_LOG:-}'"

if [ "$level" != nse_tile ]; then
    while read -r line; do
        [[ $line =~ ^Scan:\ chain\ ([0-9]+)\ has\ ([0-9]+)\ flops,\ from\ scan_in\[([0-9]+)\] ]] \
            || fail "unparsed line in ${SCAN_TOP_LOG:-}: $line"
        bit=${BASH_REMATCH[3]}
        total=${BASH_REMATCH[2]}
        if [[ $line =~ ,\ ([0-9]+)\ in\ ([A-Za-z0-9_]+\.)*u_tile[0-9]+\ chain\ ([0-9]+)\ and\ ([0-9]+)\ in\ the\ top ]]; then
            part=${BASH_REMATCH[1]}
            chain=${BASH_REMATCH[3]}
            segment=${BASH_REMATCH[4]}
            [ -n "${tile_length[$chain]:-}" ] || fail "chain $bit runs through tile chain $chain, which the tile's log does not give"
            [ "${tile_length[$chain]}" -eq "$part" ] \
                || fail "chain $bit was stitched on a tile chain of $part flops, the tile's log gives ${tile_length[$chain]}"
            [ $((part + segment)) -eq "$total" ] || fail "chain $bit: $part and $segment flops do not make $total"
            block_length[$bit]=$part
            own_length[$bit]=$segment
        else
            own_length[$bit]=$total
        fi
    done < <(grep '^Scan: chain ' "${SCAN_TOP_LOG:-/nonexistent}" 2>/dev/null)
    [ ${#own_length[@]} -gt 0 ] || fail "no chain lengths in the top's stitch log '${SCAN_TOP_LOG:-}'"
    for tile in 0 1 2 3; do
        for chain in "${!tile_length[@]}"; do
            bit=$((4 * tile + chain))
            [ -n "${block_length[$bit]:-}" ] && continue
            [ -z "${own_length[$bit]:-}" ] || fail "chain $bit has no tile part in ${SCAN_TOP_LOG}"
            block_length[$bit]=${tile_length[$chain]}
            own_length[$bit]=0
        done
    done
else
    for chain in "${!tile_length[@]}"; do
        own_length[$chain]=${tile_length[$chain]}
    done
fi

lengths=()
for bit in "${!own_length[@]}"; do
    lengths+=("+length$bit=${own_length[$bit]}")
done
for bit in "${!block_length[@]}"; do
    lengths+=("+block_length$bit=${block_length[$bit]}")
done

# SHIFT
timeout 1800 "$sim" sim -nospecify -DFUNCTIONAL "${defines[@]}" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/$weight_sram.v" \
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
