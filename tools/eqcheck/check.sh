#!/bin/sh
#==============================================================================
# check.sh
# Equivalence of a placed or routed stage with the RTL
#==============================================================================

set -eu

level=$1
stage=$2
build=$3
boxes=${4:-}
python=${PYTHON:-python3}
layout_run=${LAYOUT_RUN:-laypnr -exit -no_init -threads 4}
swap=${EQUIV_SWAP:-}

# An ECO's top is checked against its own design description, whose name
# also names its build folder, and is read from the ECO's database.
design=${EQUIV_DESIGN:-$level}
database=${EQUIV_DB:-$build/$level/$stage.odb}

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path of the folder and reads from in/.
# Each stage has a folder of its own, and a run with a swapped gate one
# beside it.
name=$stage
if [ -n "$swap" ]; then
    name=${stage}_swap
fi
folder=$(realpath -m "$build")/$design/equivalence/$name
rm -rf "$folder"
mkdir -p "$folder/in"

fail() {
    tail -n 20 "$1"
    echo "$level equivalence: $2, see $1"
    exit 1
}

#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------

if [ ! -f "$database" ]; then
    echo "$level equivalence: no database $database"
    exit 1
fi
echo "$level equivalence: netlist of $database"
LEVEL=$level DATABASE=$database NETLIST_DIR=$folder/in PORT_LIST=$folder/scan_outputs.txt \
    SCAN_OUTPUTS=${SCAN_OUTPUTS:-scan_out*} EQUIV_SWAP=$swap \
    $layout_run tools/eqcheck/netlist.tcl > "$folder/netlist.log" 2>&1 ||
    fail "$folder/netlist.log" "no netlist"

#------------------------------------------------------------------------------
# Reference
#------------------------------------------------------------------------------

files=$($python -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$design.json)
clocks=$($python -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$design.json)

libdir=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=""
for vt in LVT SLVT; do
    liberty="$liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    liberty="$liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    liberty="$liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    liberty="$liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    liberty="$liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
liberty="$liberty $libdir/fakeregfile_128x64.lib"

options=""
for file in $liberty; do
    options="$options --lib $file"
done
for box in $boxes; do
    options="$options --blackbox $box"
done
while read -r port; do
    options="$options --remove-port $port"
done < "$folder/scan_outputs.txt"

echo "$level equivalence: reference"
# shellcheck disable=SC2086
gatesyn ref --threads 8 --top "$level" $options --findings "$folder/in/ref.v.findings" \
    -o "$folder/in/ref.v" $files > "$folder/reference.log" 2>&1 ||
    fail "$folder/reference.log" "no reference"

# The synthesis stages guide the search
if [ ! -d "$build/$design/synth/stages" ]; then
    echo "$level equivalence: no synthesis stages in $build/$design/synth"
    exit 1
fi
cp -r "$build/$design/synth/stages" "$folder/in/stages"

#------------------------------------------------------------------------------
# Job
#------------------------------------------------------------------------------

# An unknown value in the reference may be matched by any value, and with
# several clocks the guard against pulses is off.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.v.findings"; then
    golden_x=dont_care
fi
control_rule=on
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    control_rule=off
fi

quoted() {
    printf "'%s', " "$@" | sed 's/, $//'
}

# shellcheck disable=SC2086
sed -e "s|@TOP@|$level|g" \
    -e "s|@LIBERTY@|$(quoted $liberty)|" \
    -e "s|@CLOCKS@|$(quoted $clocks)|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    tools/eqcheck/job.yaml > "$folder/job.yaml"

#------------------------------------------------------------------------------
# Check
#------------------------------------------------------------------------------

# Only exit 0 is a proof. A difference ends as 1, and no answer as 2 and up.
# The exit is kept for the probe, which needs a difference and nothing else.
echo "$level equivalence: running on $stage"
start=$(date +%s)
status=0
(cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
echo "$status" > "$folder/exit"
echo "$level equivalence: exit $status after $(( $(date +%s) - start )) s"
grep -E 'Verdict|Found difference|diagnosis' "$folder/run.log" || tail -n 15 "$folder/run.log"
if [ "$status" -ne 0 ]; then
    echo "$level equivalence: failed with exit $status, see $folder"
    exit 1
fi
echo "$level equivalence: pass"
