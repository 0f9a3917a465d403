#!/usr/bin/env bash
#==============================================================================
# four_state.sh
# Control outputs known after each reset
#==============================================================================

set -u -o pipefail

if [ $# -lt 2 ] || [ -z "${FOUR_STATE_RUN:-}" ]; then
    echo "four_state: FOUR_STATE_RUN, a log folder and the sources are needed"
    echo "four_state: FAIL"
    exit 2
fi
logs=$1
shift
for source in "$@"; do
    if [ ! -f "$source" ]; then
        echo "four_state: missing $source"
        echo "four_state: FAIL"
        exit 2
    fi
done
mkdir -p "$logs" || exit 2

#------------------------------------------------------------------------------
# Runs
#------------------------------------------------------------------------------

# Name, reset pulsed, rst_n low cycles, presetn low cycles. The short pulses
# are the shortest that the specification allows, the long ones hold the
# reset well past the point where it has acted.
runs="both_short  both 4  2
both_long   both 64 16
core_short  core 4  2
core_long   core 64 16
apb_short   apb  4  2
apb_long    apb  64 16"

failed=0
total_samples=0
total_unknown=0
printf '%-12s %8s %8s  %s\n' run samples unknown result

while read -r name reset core_low apb_low; do
    log=$logs/$name.log
    timeout 900 $FOUR_STATE_RUN "$@" +reset=$reset +core_low=$core_low +apb_low=$apb_low \
        < /dev/null > "$log" 2>&1
    status=$?

    samples=$(sed -n 's/^FIGURE samples \([0-9]*\)$/\1/p' "$log")
    unknown=$(sed -n 's/^FIGURE unknown_samples \([0-9]*\)$/\1/p' "$log")
    result=pass
    if [ $status -ne 0 ]; then
        result="FAIL, exit $status"
    elif [ -z "$samples" ] || [ -z "$unknown" ] || ! grep -qx 'FOUR STATE PASS' "$log"; then
        result="FAIL, no verdict"
    elif [ "$samples" -eq 0 ] || [ "$unknown" -ne 0 ]; then
        result=FAIL
    fi
    [ "$result" = pass ] || failed=$((failed + 1))
    total_samples=$((total_samples + ${samples:-0}))
    total_unknown=$((total_unknown + ${unknown:-0}))
    printf '%-12s %8s %8s  %s\n' "$name" "${samples:--}" "${unknown:--}" "$result"
done <<< "$runs"

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

echo "four_state: $total_unknown unknown control outputs in $total_samples samples, limit 0"
if [ $failed -ne 0 ]; then
    echo "four_state: FAIL, $failed runs failed, logs in $logs"
    exit 1
fi
echo "four_state: PASS"
