#!/bin/sh
#==============================================================================
# eco_gds.sh
# GDS of the ECO's top, lanes merged
#==============================================================================

# The merge reads a level's DEF and its macros' views at fixed places under
# build/, so it runs in a folder that links them there.
set -e
eco=build/rast_top_eco
work=$eco/gds_merge
root=$(pwd)

rm -rf "$work"
mkdir -p "$work"/build/rast_top/final "$work"/build/rast_lane/final "$work"/build/rast_lane/views
ln -s "$(realpath $eco/final/rast_top.def)" "$work"/build/rast_top/final/rast_top.def
ln -s "$(realpath build/rast_lane/final/rast_lane.gds)" "$work"/build/rast_lane/final/rast_lane.gds
ln -s "$(realpath build/rast_lane/views/rast_lane.lef)" "$work"/build/rast_lane/views/rast_lane.lef

cd "$work"
LEVEL=rast_top ${PYTHON:-python3} "$root"/scripts/gds_merge.py
mv build/rast_top/final/rast_top.gds "$root"/$eco/final/rast_top.gds
