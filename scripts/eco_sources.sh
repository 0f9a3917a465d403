#!/bin/sh
#==============================================================================
# eco_sources.sh
# Release 1.2 sources, patched from a copy
#==============================================================================

# The patches in eco/ apply to a copy of release 1.1's sources, which stay
# as they are. Test vectors are written again by the patched model.
set -e
out=$1

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model sim tests "$out"/

for patch in eco/*.patch; do
    patch -d "$out" -p1 --fuzz=0 --no-backup-if-mismatch --quiet < "$patch"
done

cd "$out"
${PYTHON:-python3} model/gen_cases.py
