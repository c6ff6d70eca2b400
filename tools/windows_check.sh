#!/bin/bash
set -uo pipefail

name=$1
source=$2
shift 2

sim=${SIM_EXE:-poppy}
python=${PYTHON:-python3}
design=${WINDOWS_DESIGN:-design.json}
work=${CHECKS_DIR:-build/checks}/windows/${name}_$source
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
rm -f "$work/sim.log"

fail() {
    echo "WINDOWS CHECK FAIL $name $source: $*"
    exit 1
}

# DESIGN FILE
# The windows entry of the bench's plusargs, with the first clock's period
# added last as sign-off does.
[ -f "$design" ] || fail "no $design"
"$python" - "$design" > "$work/design.txt" <<'EOF' || fail "cannot read $design"
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
runs = [entry for entry in bench["plusargs"] if "+test=windows" in entry.split()]
if len(runs) != 1:
    sys.exit(f"{len(runs)} windows runs in the bench's plusargs")


def defines(entry):
    found = entry.get("defines") or []
    if isinstance(found, dict):
        return [name if value is None else f"{name}={value}" for name, value in found.items()]
    return list(found)


print("top", bench["top"])
print("plusargs", runs[0], f"+period_ns={design['clocks'][0]['period_ns']}")
for define in defines(design) + defines(bench):
    print("define", define)
for macro in design.get("macros") or []:
    print("macro", macro)
for path in design["files"]:
    print("rtl", path)
for path in bench["files"]:
    print("bench", path)
EOF

top=
plusargs=
options=(-DFUNCTIONAL)
rtl_files=()
bench_files=()
sram_models=()
while read -r key value; do
    case $key in
        top) top=$value ;;
        plusargs) plusargs=$value ;;
        define) options+=("-D$value") ;;
        macro) [ -f "$srams/$value.v" ] && sram_models+=("$srams/$value.v") ;;
        rtl) rtl_files+=("$value") ;;
        bench) bench_files+=("$value") ;;
    esac
done < "$work/design.txt"
[ -n "${WINDOWS_BENCH:-}" ] && read -r -a bench_files <<< "$WINDOWS_BENCH"

# SOURCES
[ ${#sram_models[@]} -gt 0 ] && sram_models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
files=("${options[@]}" "${sram_models[@]}")
if [ "$source" = rtl ]; then
    files+=(tb/cells/*.v "${rtl_files[@]}")
else
    [ $# -gt 0 ] || fail "no netlist given"
    files+=(-nospecify "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$@")
fi
files+=("${bench_files[@]}")
for file in "${files[@]}"; do
    case $file in
        -*) ;;
        *) [ -f "$file" ] || fail "no $file" ;;
    esac
done
printf '%s\n' "${files[@]}" > "$work/files.f"

# SIMULATION
read -r -a run_args <<< "$plusargs"
timeout 900 "$sim" sim -f "$work/files.f" --top "$top" --seed 1 \
    --threads "${THREADS:-2}" --build-threads "${THREADS:-2}" "${run_args[@]}" > "$work/sim.log" 2>&1
status=$?
echo "windows check $name $source: $top $plusargs"
grep -h '^BENCH FAIL\|^ERROR\|^FATAL' "$work/sim.log" | head -20
unwritten=$(grep -c 'never written' "$work/sim.log")
if [ $status -ne 0 ] || grep -q '^BENCH FAIL\|^ERROR\|^FATAL' "$work/sim.log" \
        || [ "$(tail -n 1 "$work/sim.log")" != "BENCH PASS" ]; then
    grep -q '^BENCH FAIL\|^ERROR\|^FATAL' "$work/sim.log" || tail -20 "$work/sim.log"
    fail "exit $status, see $work/sim.log"
fi
echo "WINDOWS CHECK PASS $name $source ($unwritten reads of weight words never written)"
