==============
Crewkerne-RAST
==============

---------------
Table of runs
---------------

Every run that decided something has a record in this folder. Slack is the
worst setup slack at SS (0.63 V, 100 C) with 5% OCV and 3% uncertainty. Hold is
the worst hold slack, informational while clocks are ideal. Overflow is the
share of the die above detailed-route capacity at global route, and DRC counts
router violations. Slack of a routed run is the sign-off command's where it
ran (lane-route-1), else the layout tool's on extracted parasitics. Area is the placed cell
area of the level's own cells.

================  =====  =========  ========  ==========  ========  ==========  =====  =========  =========================
Run               Level  Stage      Commit    WNS ps      TNS ps    Hold ps     Ovfl   DRC        Area um2
================  =====  =========  ========  ==========  ========  ==========  =====  =========  =========================
lane-tiles-1..4   lane   synthesis  4c35c4e+  record      record    n/a         n/a    n/a        3,310 to 3,764
lane-place-1      lane   placed     before    -28.5       -107.8    n/a         n/a    n/a        3,986
top-place-1       top    placed     before    -200.0      n/a       -7.9        0.9%   n/a        n/a
lane-place-2      lane   placed     0b1ba08   +35.5       0         n/a         n/a    n/a        4,097
top-place-2       top    placed     0b1ba08   +181.9      0         -8.0        0.5%   n/a        2,590
lane-route-1      lane   final      b583779   +44.4       0         +15.9       0      0          4,350
top-route-1       top    final      db30027   +47.3       0         +9.0        0.4%   0          3,362
================  =====  =========  ========  ==========  ========  ==========  =====  =========  =========================

The whole sign-off run of the lane at commit ``335b950`` gave SIGNOFF PASS
(excerpt in ``signoff/rast_lane.txt``, figures in ``signoff.csv``).

Records: ``lane_tiles_per_cycle.rst``, ``lane_place_1.rst``,
``top_place_1.rst``, ``lane_place_2.rst``, ``top_place_2.rst``,
``lane_route_1.rst``, ``top_route_1.rst``. Runs marked
"before" ran on RTL that was changed before its first commit.
