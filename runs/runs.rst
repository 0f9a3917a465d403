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
top-fp-a1         top    groute     scratch   -25.5       -148.5    +5.9        10301  stalled    3,587
top-fp-a2         top    groute     scratch   -44.2       -976.8    -55.3       11056  n/a        3,844
top-fp-a3         top    groute     scratch   -48.3       -158.5    -10.5       16875  n/a        3,362
top-fp-a1b        top    groute     scratch   stopped     n/a       n/a         n/a    n/a        n/a
top-final-2       top    final      b167367   +56.6       0         +10.2       51     0          3,240
top-final-3       top    final      c90e6ef   +56.6       0         +11.9       51     0          3,245
top-final-4       top    final      e4acf52   +58.2       0         +15.1       51     0          3,258
eco-1             top    eco        e42e9ba   +50.6       0         +14.2       n/a    0          3,117
================  =====  =========  ========  ==========  ========  ==========  =====  =========  =========================

Eco-1 is the first build of release 1.2's ECO on release 1.1's routed top
(record ``eco_1.rst``); its slack is that of its sign-off run eco-signoff-1,
and it was routed incrementally, without a global route of its own. For the
runs top-fp-a1 to top-final-4, Ovfl counts gcell edges into the
routing reserve at global route and hold is at FF (record
``top_floorplan_52.rst``, whose attempts A1, A2, A3 and A1b are the runs
top-fp-a1, -a2, -a3 and -a1b, and A4 is top-final-2). The scratch runs ran the
committed flow with the settings that the record names, and the commit of that
flow was not recorded; A3's floorplan change is not in the repository.
Top-fp-a1b stopped at global route on 3 gcell edges over their tracks.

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
lane-signoff-2     lane   cb75694   PASS         +44.4      +15.9     0.15    3.35        0      96.7 / 85.0   ``signoff/rast_lane_1_0.txt``
top-signoff-3      top    cb75694   PASS         +49.6      +8.8      0.65    81.1        0      93.3 / 90.0   ``signoff/rast_top_1_0.txt``
lane-release-1     lane   1aff771   PASS         +44.4      +15.9     0.15    3.35        0      96.7 / 85.0   ``release_1.rst``
top-release-1      top    1aff771   PASS         +49.6      +8.8      0.65    81.1        0      93.3 / 90.0   ``release_1.rst``
top-signoff-4      top    b167367   FAIL (2)     +48.9      +8.6      0.62    81.4        0      93.3 / 90.0   ``top_hold_1.rst``
lane-signoff-3     lane   c90e6ef   PASS         +44.4      +15.9     0.15    3.35        0      96.7 / 85.0   (as lane-signoff-2)
top-signoff-5      top    c90e6ef   PASS         +47.4      +9.3      0.62    81.4        0      93.3 / 90.0   ``top_hold_1.rst``
top-signoff-6      top    e4acf52   PASS         +48.5      +13.2     0.62    81.4        0      93.3 / 90.0   ``top_hold_1.rst``
lane-signoff-4     lane   ba1ea27   PASS         +44.4      +15.9     0.15    3.35        0      96.7 / 85.0   ``make_signoff_1.rst``
top-signoff-7      top    ba1ea27   PASS         +48.5      +13.2     0.62    81.4        0      93.3 / 90.0   ``make_signoff_1.rst``
lane-release-2     lane   ba1ea27   PASS         +44.4      +15.9     0.15    3.35        0      96.7 / 85.0   ``release_2.rst``
top-release-2      top    ba1ea27   PASS         +48.5      +13.2     0.62    81.4        0      93.3 / 90.0   ``release_2.rst``
lane-signoff-5     lane   62c8721   PASS         +44.4      +15.9     0.15    3.35        0      96.7 / 85.0   ``make_signoff_1.rst``
top-signoff-8      top    62c8721   PASS         +48.5      +13.2     0.62    81.4        0      93.3 / 90.0   ``make_signoff_1.rst``
lane-signoff-6     lane   7f146d5   PASS         +44.4      +15.9     0.15    3.35        0      96.7 / 85.0   ``signoff/rast_lane_1_0.txt``
top-signoff-9      top    7f146d5   PASS         +48.5      +13.2     0.62    81.4        0      93.3 / 90.0   ``signoff/rast_top_1_0.txt``
lane-release-3     lane   7f146d5   PASS         +44.4      +15.9     0.15    3.35        0      96.7 / 85.0   ``release_1_0.rst``
top-release-3      top    7f146d5   PASS         +48.5      +13.2     0.62    81.4        0      93.3 / 90.0   ``release_1_0.rst``
lane-signoff-7     lane   da4eba4   PASS         +56.3      +16.2     0.15    3.25        0      100.0 / 85.0  ``power_2.rst``
top-signoff-10     top    da4eba4   PASS         +51.1      +13.3     0.60    80.9        0      93.3 / 90.0   ``power_2.rst``
lane-signoff-8     lane   4d1a3ad   PASS         +56.3      +16.2     0.15    3.25        0      100.0 / 85.0  ``signoff/rast_lane_1_1a.txt``
top-signoff-11     top    4d1a3ad   PASS         +51.1      +13.3     0.60    80.9        0      93.3 / 90.0   ``signoff/rast_top_1_1a.txt``
lane-signoff-9     lane   667a587   PASS         +46.6      +16.5     0.15    3.16        0      100.0 / 85.0  ``power_2.rst``
top-signoff-12     top    667a587   FAIL         +52.0      +14.3     0.54    79.8        0      93.3 / 90.0   ``power_2.rst``
lane-signoff-10    lane   d3a50fd   PASS         +46.6      +16.5     0.15    3.16        0      100.0 / 85.0  ``signoff/rast_lane_1_1b.txt``
top-signoff-13     top    d3a50fd   PASS         +52.0      +14.3     0.54    79.8        0      93.3 / 90.0   ``signoff/rast_top_1_1b.txt``
top-signoff-14     top    4d4bec5   PASS         +51.6      +14.2     0.54    78.3        0      93.3 / 90.0   ``signoff/rast_top_14.txt``
lane-signoff-11    lane   2451170   PASS         +46.6      +16.5     0.15    3.16        0      100.0 / 85.0  ``signoff/rast_lane.txt``
top-signoff-15     top    2451170   PASS         +51.6      +14.2     0.54    78.3        0      93.3 / 90.0   ``signoff/rast_top.txt``
lane-release-4     lane   2451170   PASS         +46.6      +16.5     0.15    3.16        0      100.0 / 85.0  ``release_1_1.rst``
top-release-4      top    2451170   PASS         +51.6      +14.2     0.54    78.3        0      93.3 / 90.0   ``release_1_1.rst``
eco-signoff-1      eco    3191324   PASS         +50.6      +14.2     0.54    78.3        0      93.3 / 90.0   ``eco_1.rst``
lane-signoff-12    lane   9ad6cd6   PASS         +46.6      +16.5     0.15    3.16        0      100.0 / 85.0  ``release_1_2.rst``
top-signoff-16     top    9ad6cd6   PASS         +51.6      +14.2     0.54    78.3        0      93.3 / 90.0   ``release_1_2.rst``
eco-signoff-2      eco    9ad6cd6   PASS         +50.6      +14.2     0.54    78.3        0      93.3 / 90.0   ``signoff/rast_top_eco.txt``
eco-release-1      eco    9ad6cd6   PASS         +50.6      +14.2     0.54    78.3        0      93.3 / 90.0   ``release_1_2.rst``
lane-signoff-13    lane   0112184   PASS         +53.1      +15.8     0.18    3.17        0      100.0 / 85.0  ``signoff/rast_lane_2_0.txt``
top-signoff-17     top    0112184   PASS         +52.8      +13.4     0.51    78.6        0      93.3 / 90.0   ``signoff/rast_top_2_0.txt``
lane-signoff-14    lane   336df74   FAIL         +53.1      +15.8     0.18    3.16        0      100.0 / 85.0  ``release_2_1.rst``
top-signoff-18     top    14cd5e3   FAIL         +46.4      +11.9     0.67    78.5        0      93.3 / 90.0   ``release_2_1.rst``
lane-signoff-15    lane   3eeb6af   PASS         +53.1      +15.8     0.18    3.16        0      100.0 / 85.0  ``signoff/rast_lane_2_1.txt``
top-signoff-19     top    3eeb6af   PASS         +46.4      +11.9     0.67    78.5        0      93.3 / 90.0   ``signoff/rast_top_2_1.txt``
=================  =====  ========  ===========  =========  ========  ======  ==========  =====  ============  ===========================

Top sign-off 4 ran on the new floorplan beside the lane's run, so its levels
check found no finished lane run, and its recorded figures were the old
floorplan's; every other check passed. Top sign-off 5 and 6 recorded the
new figures in ``signoff.csv``, 6 after the repair on routed wires was
raised to 15 ps of hold and 60 ps of setup (record ``top_hold_1.rst``).
Lane sign-off 4 and top sign-off 7 are the whole runs of ``make signoff``
(run make-signoff-1) in a fresh clone of ``ba1ea27`` with an empty build
folder, which rebuilt both layouts byte for byte as top sign-off 6 judged
them (record ``make_signoff_1.rst``). Top sign-off 1 failed on shift-mode reset hold, the crossing list, unread APB
bits, two exception comments and a GDS merge that dropped the lanes' cells;
run 2 had only empty pending rows and old recorded figures left (record
``top_signoff_2.rst``). Lane sign-off 2 repeats the lane's run with the bench
that holds the horizon triangles (record ``bench_mutants.rst``). Lane
sign-off 7 and top sign-off 10 ran with ``--record`` on the working build of
release 1.1 and wrote its figures to ``signoff.csv``; lane sign-off 8 and top
sign-off 11 are the whole runs of the first build of release 1.1's ``make
signoff`` (record ``release_1_1.rst``). Lane sign-off 9 and top sign-off 12
ran with ``--record`` on the working build of release 1.1's second build,
side by side, so the top's levels check found the lane's run not yet ended
and failed; run alone afterwards on the same build, it passed, and every
other check of top sign-off 12 passed. Lane sign-off 10 and top sign-off 13
are the whole runs of the second build's ``make signoff``. Top sign-off 14
ran alone with ``--record`` on the working build of release 1.1's third
build, with the top's hold margin after routing at 15.2 ps and each lane
loaded at 3.16 mW; its lane was that of lane sign-off 9, unchanged. Lane
sign-off 11 and top sign-off 15 are the whole runs of the third build's
``make signoff``, and lane release 4 and top release 4 judged the same
build with ``signoff run --release``, the lane first. The trials of release 1.1 (lane-trial, top-trial and
build-trial runs, and the trials of sections 4.6 and 4.7) and the
measurements measure-1.0, measure-1.1, measure-1.1b and measure-1.1c are
listed in record ``power_2.rst``. Level eco is release 1.2's top, the ECO
on release 1.1's routed top, judged by ``signoff/rast_top_eco.toml``.
Eco-signoff-1 ran with ``--record`` on the ECO's first build (record
``eco_1.rst``, which also lists the ECO's runs with ``--only``), and
lane-signoff-12, top-signoff-16 and eco-signoff-2 are the whole runs of
release 1.2's ``make signoff``, whose top run judged release 1.1's top
again; eco-release-1 judged the same build with ``signoff run --release``
(record ``release_1_2.rst``).

The whole builds of ``make signoff`` ran in a fresh clone with an empty
build folder. Each holds one whole sign-off run of each level and the own
checks of the whole design: flat setup at SS and hold at FF, the idle and
quarter-load power ratios, and the shares of gated flops and SLVT cells.

==============  =======  ===============  ===============  =======  ========  =======  ======  =========  =======  ======  =========================
Run             Commit   Lane run         Top run          Minutes  Setup ps  Hold ps  Idle %  Quarter %  Gated %  SLVT %  Record
==============  =======  ===============  ===============  =======  ========  =======  ======  =========  =======  ======  =========================
make-signoff-1  ba1ea27  lane-signoff-4   top-signoff-7    47       +38.3     +15.0    14.4    32.9       98.09    11.66   ``make_signoff_1.rst``
make-signoff-2  62c8721  lane-signoff-5   top-signoff-8    43       pass      pass     pass    pass       pass     pass    ``make_signoff_1.rst``
make-signoff-3  7f146d5  lane-signoff-6   top-signoff-9    54       +38.3     +15.0    14.4    32.9       98.09    11.66   ``release_1_0.rst``
make-signoff-4  4d1a3ad  lane-signoff-8   top-signoff-11   47       +45.2     +14.9    11.0    30.1       99.46    11.38   ``release_1_1.rst``
make-signoff-5  d3a50fd  lane-signoff-10  top-signoff-13   51       +49.1     +15.0    9.7     29.2       99.46    9.90    ``release_1_1.rst``
make-signoff-6  2451170  lane-signoff-11  top-signoff-15   45       +48.4     +15.2    9.7     29.3       99.46    9.89    ``release_1_1.rst``
make-signoff-7  9ad6cd6  lane-signoff-12  eco-signoff-2    75       +49.1     +15.2    9.7     29.3       99.46    9.88    ``release_1_2.rst``
make-signoff-8  0112184  lane-signoff-13  top-signoff-17   51       +47.7     +14.4    10.2    29.6       99.46    9.82    ``release_2_0.rst``
make-signoff-9  3eeb6af  lane-signoff-15  top-signoff-19   41       +47.3     +10.8    10.0    29.4       99.44    9.82    ``release_2_1.rst``
==============  =======  ===============  ===============  =======  ========  =======  ======  =========  =======  ======  =========================

Make-signoff-2 rebuilt the layouts of make-signoff-1 byte for byte, and its
own checks were recorded as passing without their figures. Make-signoff-7
also ran top-signoff-16 and every own check on release 1.1's top, with
make-signoff-6's figures; the figures in its row are those of the ECO's
top.

The hand-off runs build and check the views of ``make handoff`` on the final
layouts. Model and SDC figures are the worst difference from their
reference, and power the standard cells of both levels at TT.

================  ========  ===============  ========  ========  ========  =============================  =================
Run               Commit    Build            Model ps  Lane ps   SDC ps    Power idle / quarter / full    Record
================  ========  ===============  ========  ========  ========  =============================  =================
handoff-1         5d295fc   working build    0.86      0.81      0.001     5.218 / 11.918 / 36.252 mW     ``handoff_1.rst``
handoff-probes-1  5d295fc   working build    probes    probes    probes    n/a                            ``handoff_1.rst``
handoff-2         7f146d5   make-signoff-3   0.86      0.81      0.001     5.218 / 11.918 / 36.252 mW     ``release_1_0.rst``
handoff-probes-2  7f146d5   make-signoff-3   probes    probes    probes    n/a                            ``release_1_0.rst``
handoff-3         4d1a3ad   make-signoff-4   0.90      0.96      0.001     3.858 / 10.526 / 34.996 mW     ``release_1_1.rst``
handoff-probes-3  4d1a3ad   make-signoff-4   probes    probes    probes    n/a                            ``release_1_1.rst``
handoff-4         d3a50fd   make-signoff-5   0.78      1.036     0.001     3.216 / 9.689 / 33.128 mW      ``release_1_1.rst``
handoff-probes-4  d3a50fd   make-signoff-5   probes    probes    probes    n/a                            ``release_1_1.rst``
handoff-5         2451170   make-signoff-6   0.78      0.961     0.001     3.218 / 9.691 / 33.130 mW      ``release_1_1.rst``
handoff-probes-5  2451170   make-signoff-6   probes    probes    probes    n/a                            ``release_1_1.rst``
handoff-probes-6  3e57b87   make-signoff-6   probes    probes    probes    n/a                            ``view_corners_1.rst``
readings-1        3e57b87   make-signoff-6   n/a       n/a       n/a       n/a                            ``view_corners_1.rst``
handoff-6         9ad6cd6   make-signoff-7   0.772     0.961     0.001     3.218 / 9.691 / 33.130 mW      ``release_1_2.rst``
handoff-probes-7  9ad6cd6   make-signoff-7   probes    probes    probes    n/a                            ``release_1_2.rst``
handoff-7         0112184   make-signoff-8   0.779     1.013     0.001     3.413 / 9.911 / 33.499 mW      ``release_2_0.rst``
handoff-probes-8  0112184   make-signoff-8   probes    probes    probes    n/a                            ``release_2_0.rst``
handoff-8         3eeb6af   make-signoff-9   0.811     1.027     0.001     3.349 / 9.853 / 33.469 mW      ``release_2_1.rst``
handoff-probes-9  3eeb6af   make-signoff-9   probes    probes    probes    n/a                            ``release_2_1.rst``
================  ========  ===============  ========  ========  ========  =============================  =================

The working build's GDS files are byte for byte those of make-signoff-1 and
make-signoff-2. Every check of both runs passed, and every probe failed its
bad views. In handoff-4 every check passed but that of the lane's views,
whose worst pin read 1.036 ps from flat timing against its bound of 1.0 ps
(record ``release_1_1.rst``); every probe of handoff-probes-4 failed its bad
views. In handoff-5 every check passed, the lane's views within 0.961 ps.
Handoff-probes-6 and readings-1 ran the probes of commit ``3e57b87``, whose
timing-model probes add a lane FF view that carries the SS delays, and the
clock-gate check and the reading of the views' clock-to-output, on a copy of
make-signoff-6's build with handoff-5's views; neither rebuilt anything.
Handoff-6 wrote release 1.2's views, the top's from the ECO, and its power
is that of the top as released, from which the lane's TT model takes its
power; the ECO's top draws 3.226 / 9.701 / 33.147 mW (record
``release_1_2.rst``).
Handoff-7 wrote release 2.0's views. Every check passed but that of the
lane's views, whose worst pin read 1.013 ps from flat timing, a miss that
``signoff/pending`` lists; every probe of handoff-probes-8 failed its bad
views. Handoff-8 wrote release 2.1's views. Every check passed, the lane's
views with one listed miss inside the check (``u_lane2/tri_credit``,
1.027 ps at SS); every probe of handoff-probes-9 failed its bad views.

The layout trials of release 2.0 ran in scratch copies of the working tree
at commits ``caa1876`` to ``d5451c8``, each from a copy of the working
build, and stopped at the tree stage or at the final stage with the own
flat timing and power checks. They are listed in ``release_2_0.rst``,
section 7, with their figures. Run measure-2.0a is ``make measure`` on the
working build of ``d5451c8``, whose layouts equal the release build's, and
probes-2.0a is ``make probes`` and ``make spare-check-probe`` on it. CI runs
ci-2.0a and ci-2.0b passed (``release_2_0.rst``, section 1).

Lane-signoff-14 and top-signoff-18 are the whole runs of ``make signoff``
on the working build of release 2.1, in a clone started at ``336df74`` that
took ``14cd5e3`` (the bench's twelve runs, in ``tb/`` and
``designs/rast_top.json`` only) before the top's run; the layouts equal the
release build's byte for byte. Both failed only their record of figures
(the bench's idle and quarter runs start 30 ns later, and the top has 8
more excepted endpoints), and the top its levels check on the lane's run.
Run record-2.1a then ran ``--only ... --record`` on the same build (lane:
bench; top: bench, placement, routing, slack, constrained, exceptions,
power and size) and wrote ``signoff.csv`` (``3eeb6af``). The top trials of
release 2.1 ran in scratch copies of the working tree and are listed in
``release_2_1.rst``, section 7. CI run ci-2.1a at ``336df74`` failed the
design check on fourteen bench runs; ci-2.1b at ``14cd5e3`` (17.1 min) and
ci-2.1c at ``3eeb6af`` (12.7 min) passed, and ci-2.1d at the record commit
``6f818ca`` passed in 13.3 min.

Records: ``lane_tiles_per_cycle.rst``, ``lane_place_1.rst``,
``top_place_1.rst``, ``lane_place_2.rst``, ``top_place_2.rst``,
``lane_route_1.rst``, ``top_route_1.rst``, ``top_signoff_2.rst``,
``bench_mutants.rst``, ``own_check_probes.rst``, ``own_checks.rst``,
``release_1.rst``, ``top_floorplan_52.rst``, ``top_hold_1.rst``,
``flat_timing_1.rst``, ``power_1.rst``, ``make_signoff_1.rst``,
``release_2.rst``, ``handoff_1.rst``, ``release_1_0.rst``,
``power_2.rst``, ``release_1_1.rst``, ``view_corners_1.rst``,
``eco_1.rst``, ``release_1_2.rst``, ``release_2_0.rst``. Runs marked "before" ran on RTL that was changed before its
first commit, and ``4c35c4e+`` is the lane RTL of that commit with assertions
that were committed later.
