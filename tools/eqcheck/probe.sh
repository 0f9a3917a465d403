#!/bin/sh
#==============================================================================
# probe.sh
# Equivalence check on a netlist with one swapped gate
#==============================================================================

set -eu

level=$1
stage=$2
build=$3
boxes=${4:-}

if [ -z "${EQUIV_SWAP:-}" ]; then
    echo "$level equivalence probe: EQUIV_SWAP names no swap"
    exit 1
fi
folder=$(realpath -m "$build")/${EQUIV_DESIGN:-$level}/equivalence/${stage}_swap

# The check has to fail, and on a difference alone
if sh tools/eqcheck/check.sh "$level" "$stage" "$build" "$boxes"; then
    echo "$level equivalence probe: fail, the swapped netlist passed"
    exit 1
fi

if ! grep -q '^netlist: swapped ' "$folder/netlist.log" 2>/dev/null; then
    echo "$level equivalence probe: fail, no gate was swapped, see $folder/netlist.log"
    exit 1
fi

status=$(cat "$folder/exit" 2>/dev/null || echo none)
verdict=$(${PYTHON:-python3} -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
          "$folder/report.json" 2>/dev/null || echo none)
if [ "$status" != 1 ] || [ "$verdict" != NOT-EQUIVALENT ]; then
    echo "$level equivalence probe: fail, exit $status and verdict $verdict where a difference was due"
    exit 1
fi

grep '^netlist: swapped ' "$folder/netlist.log"
echo "$level equivalence probe: pass, the swapped gate was found as a difference"
