#!/bin/bash
# The flat-timing check on inputs made to fail. Each probe runs the check
# with one SDC of tests/flat_timing (read after the top's SDC, or in its
# place for no_clock) and passes only if the check exits with a failure and
# prints exactly the verdict lines expected of that probe.
set -uo pipefail

dir=${FLAT_PROBE_DIR:?FLAT_PROBE_DIR is not set}
make=${MAKE:-make}
mkdir -p "$dir"

# probe, then its verdict lines as extended regular expressions
expect() {
    case $1 in
        setup)
            echo 'FLAT TIMING FAIL slow: worst setup slack -[0-9.]+ ns'
            echo 'FLAT TIMING PASS fast' ;;
        hold)
            echo 'FLAT TIMING FAIL slow: worst hold slack -[0-9.]+ ns'
            echo 'FLAT TIMING FAIL fast: worst hold slack -[0-9.]+ ns' ;;
        no_clock)
            echo 'FLAT TIMING FAIL slow: no setup path timed; no hold path timed; .*'
            echo 'FLAT TIMING FAIL fast: no setup path timed; no hold path timed' ;;
    esac
}

status=0
for probe in setup hold no_clock; do
    log=$dir/$probe.log
    # setup and hold are read after the top's SDC; no_clock stands for it
    case $probe in
        no_clock) inputs=(FLAT_SDC=tests/flat_timing/$probe.sdc) ;;
        *) inputs=(FLAT_SDC_EXTRA=tests/flat_timing/$probe.sdc) ;;
    esac
    if $make flat-timing CORE_PERIOD_NS=6.667 "${inputs[@]}" \
            FLAT_DIR="$dir/$probe" > "$log" 2>&1; then
        echo "FLAT PROBE FAIL $probe: the check passed (see $log)"
        status=1
        continue
    fi
    verdicts=$(grep -h '^FLAT TIMING ' "$dir"/$probe/slow.log "$dir"/$probe/fast.log 2>/dev/null)
    wanted=$(expect $probe)
    ok=1
    [ "$(echo "$verdicts" | wc -l)" -eq 2 ] || ok=0
    paste -d '\n' <(echo "$wanted") <(echo "$verdicts") | while read -r pattern && read -r line; do
        echo "$line" | grep -Eqx "$pattern" || exit 1
    done || ok=0
    if [ $ok -eq 1 ]; then
        echo "FLAT PROBE PASS $probe: $(echo "$verdicts" | tr '\n' ' ')"
    else
        echo "FLAT PROBE FAIL $probe: the check failed, but not as expected:"
        echo "$verdicts"
        status=1
    fi
done
exit $status
