======================================================
Top sign-off 2: the lanes' cells restored in the GDS
======================================================

The first whole sign-off run of the top (commit ``db30027``, excerpt in
``signoff/rast_top_1.txt``) found the lane cell of the merged GDS drawn
differently from the lane's own GDS, so LVS stopped before tracing and the
levels check failed. The DRC deck also found 65,351 M1 minimum-area markers,
35 latch-up markers and 224 M2 spacing markers that stock blocks do not have.

All of these had one cause. The lane's GDS brings its own copy of every kit
cell that it places, which the reader renames (``NAME$1``). The merge was
meant to move the lane's instances onto the kit's cell of the same name and
delete the copies, but it changed the cell index on a copy of each instance
that KLayout returns, so deleting the copies took every standard cell out of
the eight lanes. What stayed was the lanes' wiring, whose short M1 stubs and
pin-less M2 ends gave the markers.

The merge (``scripts/gds_merge.py``, commit ``4076ccd``) now moves the
instances in their parent cells and merges a copy only where its geometry
equals the cell of its name, via cells included. Three via cells of the lane
(``VIA_VIA23_1_3_36_36`` and two more) are stored as polygons by the DEF
reader and as boxes in the GDS, so the copies are compared as merged regions.
The lane cell in the top's GDS now has the same children as the lane's own
GDS, and the lane's GDS is byte-identical to the one that its sign-off run
passed (lane-signoff-1).

The table compares the two whole runs on the same routed top, runs
top-signoff-1 and top-signoff-2 in the table of runs.

==================  =========================  ==========================
Check               Run 1 (``db30027``)        Run 2 (``4076ccd``)
==================  =========================  ==========================
drc                 fail, 65,610 markers       0 judged markers
lvs                 cells differ, not traced   0 shorts, 0 of 26,143 open
levels              lane GDS not judged        lane run passes, same GDS
slack               shift hold -9.4 ps         36 of 36, hold +8.8 ps FF
structure           4 unread inputs            passes, 4 listed
crossings           234 unlisted               8 of 8
exceptions          2 without reason           3 of 3
ir                  pass, lanes without load   0.65%, lanes at 3.35 mW
==================  =========================  ==========================

Run 2 failed only on the five pending rows that its fixes left empty, and on
record, whose figures were still those of run 1 (power 54.3 mW without the
lanes against 81.1 mW with them, hold, one more exception). The rows were
removed, and the next whole run records its figures again. The deck ran on
162 of the die's 810 windows, as the sign-off command samples them.
