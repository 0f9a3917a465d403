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

Whole sign-off runs judge a level at every corner and in both modes. Setup is
at SS and hold at FF, IR drop on the worst rail, DRC the markers judged in the
sampled windows, and mutants the share caught over all modules and in
control logic.

=================  =====  ========  ===========  =========  ========  ======  ==========  =====  ============  ===========================
Run                Level  Commit    Verdict      Setup ps   Hold ps   IR %    Power mW    DRC    Mutants %     Excerpt
=================  =====  ========  ===========  =========  ========  ======  ==========  =====  ============  ===========================
lane-signoff-1     lane   335b950   PASS         +44.4      +15.9     0.15    3.35        0      96.7 / 85.0   (replaced by run 2)
top-signoff-1      top    db30027   FAIL         +49.6      -9.4      pass    54.3        65610  90.0 / 90.0   ``signoff/rast_top_1.txt``
top-signoff-2      top    4076ccd   FAIL (rows)  +49.6      +8.8      0.65    81.1        0      90.0 / 90.0   ``signoff/rast_top_2.txt``
lane-signoff-2     lane   cb75694   PASS         +44.4      +15.9     0.15    3.35        0      96.7 / 85.0   ``signoff/rast_lane.txt``
top-signoff-3      top    cb75694   PASS         +49.6      +8.8      0.65    81.1        0      93.3 / 90.0   ``signoff/rast_top.txt``
lane-release-1     lane   1aff771   PASS         +44.4      +15.9     0.15    3.35        0      96.7 / 85.0   ``release_1.rst``
top-release-1      top    1aff771   PASS         +49.6      +8.8      0.65    81.1        0      93.3 / 90.0   ``release_1.rst``
=================  =====  ========  ===========  =========  ========  ======  ==========  =====  ============  ===========================

Top sign-off 1 failed on shift-mode reset hold, the crossing list, unread APB
bits, two exception comments and a GDS merge that dropped the lanes' cells;
run 2 had only empty pending rows and old recorded figures left (record
``top_signoff_2.rst``). Lane sign-off 2 repeats the lane's run with the bench
that holds the horizon triangles (record ``bench_mutants.rst``).

Records: ``lane_tiles_per_cycle.rst``, ``lane_place_1.rst``,
``top_place_1.rst``, ``lane_place_2.rst``, ``top_place_2.rst``,
``lane_route_1.rst``, ``top_route_1.rst``, ``top_signoff_2.rst``,
``bench_mutants.rst``, ``own_check_probes.rst``, ``own_checks.rst``,
``release_1.rst``. Runs marked
"before" ran on RTL that was changed before its first commit.
