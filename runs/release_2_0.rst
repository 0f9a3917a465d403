=====================================================
Release 2.0: sign-off and hand-off from a clean tree
=====================================================

Release 2.0 is built from the RTL at both levels with release 1.2's TRI_CULL
counter merged into the RTL, spare cells in both levels (Crewkerne-RAST
Specification, section 14) and release 1.1's abstract. A fresh clone of the
release commit ``0112184`` with an empty build folder ran ``make signoff``
(run make-signoff-8), ``make handoff`` (run handoff-7) and ``make
handoff-probes`` (run handoff-probes-8) one after the other. CI ran on the
same commit in a clone of its own with an empty home folder (run ci-2.0a),
and again at the first record commit (run ci-2.0b). Commits after ``0112184``
change only the README, ``doc/`` and ``runs/``. Release 1.2's figures are
those of make-signoff-7 and handoff-6 (record ``release_1_2.rst``).

1. Verdicts
===========

The runs gave the results below.

==================  ===================================================  =======  ====
Run                 Result                                               Minutes  Exit
==================  ===================================================  =======  ====
make-signoff-8      lane SIGNOFF PASS (28 passed, lane-signoff-13), top  51       0
                    SIGNOFF PASS (31 passed, top-signoff-17), every own
                    check passing, spare checks of both levels included
handoff-7           24 files and the manifest, every check passing but   11       0
                    the lane models' listed miss (section 6)
handoff-probes-8    every check failed each of its bad views, both       6        0
                    abstracts against release 1.1's LEFs too
ci-2.0a             ``.ci/run`` at ``0112184`` with an empty home         15.5     0
                    folder, passed, beside the release runs
ci-2.0b             ``.ci/run`` at ``24885ac``, the first record         13.7     0
                    commit, with an empty home folder, passed
==================  ===================================================  =======  ====

The release build is byte for byte the working build of the same commit:
both levels' final DEFs and the flow's timing summaries came out equal.

2. Merge of release 1.2's change
==================================

Release 1.2's patches were applied to the RTL, model and bench of release
1.1 in the tree (commit ``e3e6669``), the wrap bench moved to ``tb/`` and the
cases were written again by the patched model. The merged files were
compared with a copy of release 1.1's files (``git archive 2451170``) with
the patches of ``61a1d1d`` applied and the cases written again, both trees
exported from their commits. The commands and their whole output are below.
The only difference is the bench's case folder, which is ``tests/cases/``
again.

.. code-block:: text

    $ diff -r ref/rtl merged/rtl
    (exit 0)
    $ diff -r ref/model merged/model
    (exit 0)
    $ diff -r ref/tb merged/tb
    diff -r ref/tb/rast_tb.sv merged/tb/rast_tb.sv
    51c51
    <   localparam string CASE_FOLDER        = "build/eco/src/tests/cases/";
    ---
    >   localparam string CASE_FOLDER        = "tests/cases/";
    (exit 1)
    $ diff -r ref/tests merged/tests
    (exit 0)

The RTL is frozen again at ``e3e6669``, and the bench is locked again at
``0112184`` (Crewkerne-RAST Specification, section 12). No test or check of release 1.2's bench was dropped: the bench
is release 1.2's, and the wrap bench runs as ``make cull-wrap`` in
``make signoff`` and in CI. The five faults of the top's sign-off
configuration were each caught by the bench inside the sign-off run. The
APB-reset fault is caught by ``+test=reset_apb``, which holds a non-zero
TRI_CULL over each APB reset (its case culls 62 triangles), so the release
1.2 weakness that this property was never seen to fail is closed.

3. Sign-off figures
===================

The sign-off command's figures of make-signoff-8 are listed below beside
release 1.2's (make-signoff-7), setup at SS and hold at FF.

=============  ===============  ========  =======  ====  ========  ===  ====  =============  ============
Level          Run              Setup ps  Hold ps  IR %  Power mW  DRC  LVS   Coverage %     Mutants %
=============  ===============  ========  =======  ====  ========  ===  ====  =============  ============
lane 2.0       lane-signoff-13  +53.1     +15.8    0.18  3.17      0    pass  100.0 / 100.0  100.0 / 85.0
top 2.0        top-signoff-17   +52.8     +13.4    0.51  78.59     0    pass  99.9 / 99.8    93.3 / 90.0
lane 1.2       lane-signoff-12  +46.6     +16.5    0.15  3.16      0    pass  100.0 / 100.0  100.0 / 85.0
ECO's top 1.2  eco-signoff-2    +50.6     +14.2    0.54  78.31     0    pass  99.9 / 99.8    93.3 / 90.0
=============  ===============  ========  =======  ====  ========  ===  ====  =============  ============

The lane passed 28 checks and the top 31, among them the top's faults
(5 of 5 caught, 89 s) and the record of figures. The top's mutant run left
four survivors, named in its report (``rast_emit.sv`` line 228,
``rast_classify.sv`` line 108, ``rast_walk.sv`` lines 220 and 241). The
top's power figure holds each lane at the 3.16 mW that its configuration
states, and the lane's own run gives 3.17 mW.

4. Own checks
=============

``make signoff`` ran every own check and its summary judged each as
passing. The figures are listed below beside release 1.2's.

======================================  ===================  ===================
Check                                   Release 1.2          Release 2.0
======================================  ===================  ===================
Flat setup at SS, hold at FF            +49.1, +15.2 ps      +47.7, +14.4 ps
Power sustained, both levels, TT        33.147 mW            33.499 mW
Quarter-load, idle ratio                29.3%, 9.7%          29.6%, 10.2%
Flops behind clock gates                99.46%               99.46%
SLVT share, eight lanes, routed         9.88%                9.82%
Scan shift, ten chains                  33,974 flops         33,974 flops, 452
                                                             spare flops left out
Four-state, unknown control outputs     0                    0
Floorplan check, starting utilization   57.83%, 51.84%       57.83%, 52.00%
TRI_CULL wrap bench                     pass                 pass
Spare check, lane and top               -                    pass, section 5
======================================  ===================  ===================

The top's starting utilization is 8,175.1 um2 of cells, taps and SRAMs in
15,720.3 um2, 52.004%, on the 52.0% that release 2.0 allows: the merged
TRI_CULL logic adds 145 synthesized cells and 25 um2 to release 1.1's top.
Power by group (``make measure`` on the same layouts, run measure-2.0a) puts
the top at 7.437 mW sustained, 1.531 mW of it in the clock ahead of the
gates, and the eight lanes at 26.062 mW.

5. Spare cells
==============

The spare step placed the groups below after global placement, from its
report ``6_place.spares.rpt`` of the release build. The own check judged the
placed and the routed DEF of each level.

=====  ======  ======  =====================  =====================  ======================
Level  Groups  Spares  Count, placed, routed  Largest distance to a  Largest distance to a
                                              spare of each type     group, placed, routed
=====  ======  ======  =====================  =====================  ======================
lane   26      314     1.09%, 1.00%           12.4, 12.7 um          11.9, 11.9 um
top    18      218     1.40%, 1.05%           23.8, 23.7 um          23.2, 23.4 um
=====  ======  ======  =====================  =====================  ======================

Every group holds the mix of section 14.1 exactly, every spare input sits
on a tie cell of its own group, and no spare output is joined to a net. The
top's groups stand as follows (x, y in um): seven along the south band at
y 110 to 112 (x 17, 63, 103, 143, 182, 225, 271), seven along the north band
at y 150 to 152, two at the strip's ends (x 4.8 and 278.1, y 131), and the
control groups at the APB (37.9, 114.1) and the drain (275.2, 132.2). The
spares and their ties take 51.7 um2 of each lane and 35.9 um2 of the top.
The pictures ``doc/images/rast_lane_spares.png`` and
``doc/images/rast_top_spares.png`` show them with a circle of the distance
limit around each group.

The clock-gated share, the scan shift, the floorplan check's full-scan item,
the scan description of the hand-off and the clock-gate tie check leave out
flops and gates whose clock pin sits on a tie cell, and print how many: 52
flops and 2 gates a lane, 36 and 2 in the top, 452 flops and 18 gates over
the block. The flat timing and power checks count the spares' 340 open
outputs a lane apart from the drivers that lack parasitics. ``make probes``
(32 probes) and ``make spare-check-probe`` (six bad DEFs) each failed every
bad input (run probes-2.0a, before the release build).

6. Hand-off
===========

``make handoff`` built release 2.0's views from both levels' final
databases. Both LEFs are equal byte for byte to release 1.1's kept copies
in ``handoff/release_1_1`` (80,770 and 89,997 bytes, SHA-256 ``6fdd55b5``
and ``bcf1c091``), which are the files of release 1.1's hand-off (handoff-5)
and of release 1.2's (handoff-6). Every other view changes with the new
layouts. The checks gave the results below.

=========================================  ================================  ===============
Check                                      Release 2.0                       Release 1.2
=========================================  ================================  ===============
both LEFs against the routed DEFs          pass                              pass
top LEF, lane LEF against release 1.1's    equal byte for byte               top LEF equal
top models against the database            worst 0.779 ps (SS setup)         0.772 ps
lane models against flat timing            worst 1.013 ps, listed miss       0.961 ps
standalone SDC against the flow's          worst 0.001 ps, 8 cases           0.001 ps
scan description against a shift           pass, 11 chains                   pass
top netlist against the RTL                equivalent, 6,533 points, 5,113   6,533 points
                                           stores against 5,075
lane netlist against the RTL               equivalent                        equivalent
=========================================  ================================  ===============

The top's netlist holds 38 more stores than the RTL's synthesis, its 36
spare flops and 2 spare clock gates, which drive nothing. The manifest
lists 24 files at ``0112184`` and notes 4 tracked files changed since the
commit: ``make signoff`` draws the pictures into ``doc/images``, and four of
them differed from those committed at the release commit, which an earlier
build of the same flow had drawn. The pictures of this build are committed
after the release. The manifest's checksums are listed below for the files
that chip integration places.

===========================  ==========  ==========
File                         Bytes       SHA-256
===========================  ==========  ==========
gds/rast_lane.gds            45,804,406  de9aed1d
gds/rast_top.gds             94,067,530  d3f4fa0f
lef/rast_lane.lef            80,770      6fdd55b5
lef/rast_top.lef             89,997      bcf1c091
lib/rast_lane_ss.lib         1,365,072   828fd6ac
lib/rast_top_ss.lib          1,531,595   740dd9c7
netlist/rast_lane.v          5,110,346   89e3b618
netlist/rast_top.v           3,142,809   f6759050
===========================  ==========  ==========

7. Layout decisions and attempts
================================

7.1 The top's pins and clock tree
---------------------------------

The top's pins are placed from ``flow/rast_top/pins_release_1_1.txt``, which
``scripts/pin_table.py`` writes from release 1.1's kept abstract
(``make pin-tables`` writes it again in CI and compares). Placed so from the
floorplan on, the pins gave the new netlist a clock tree of 665 buffers
against release 1.1's 277, with the top's registers 95 ps later and setup
at +16.8 ps in the layout tool. The first placement pass decides it: on
release 1.1's own netlist the same flow built 661 buffers, and release 1.1's
flow, whose pin placer put provisional pins in netlist order before that
pass, built 277. With release 1.1's floorplan pins held fixed for the first
pass (``pins_release_1_1_floorplan.txt``, from a release 1.1 build's
floorplan), the new netlist got a tree of 316 buffers, and the released
pins then replace them. The tree's shape follows every input of the tree
stage: the trials below ran on the same placement.

==============================================  =======  ========  =============
Trial                                           Buffers  Setup ps  Hold buffers
==============================================  =======  ========  =============
released pins from the floorplan on             665      +16.8     3,113
pin placer's pins, netlist order                569      +35.9     2,310
release 1.1's floorplan pins, held (adopted)    316      +49.1     2,467
cluster size 40, diameter 40 to 150 um          538-614  -         -
SRAM clock lead 54 ps, 58 ps                    702/739  +22.3 /   2,399 / 2,070
                                                         +39.2
lane clock lag 20 ps, 25 ps                     719/737  +39.2 /   2,359 / 2,382
                                                         +35.2
==============================================  =======  ========  =============

Setup and hold buffers are the layout tool's after routing, at hold margins
of 15.0/15.2 ps, and of 14.2/14.4 ps for the lane-lag trials, which drew
34.245 and 34.307 mW sustained against 33.499 mW of the adopted layout.

7.2 Hold margins
----------------

With the 316-buffer tree, the top's hold margins on global routes and after
routing set the hold buffers and the triangle inputs' setup, where hold at
FF and setup at SS share one window. Each row was a whole top build with
the own flat timing check, and the first two also had sign-off's timing.

=================  ============  ===================  ==================
Margins ps         Hold buffers  Sign-off setup/hold  Flat setup/hold
=================  ============  ===================  ==================
15.0 / 15.2        2,467         +51.3 / +13.3 ps     -
13.5 / 13.7        1,912         +48.1 / +13.4 ps     +44.7 / +13.8 ps
15.0 / 15.2, SRAM  2,351         -                    +47.7 / +15.2 ps
uncertainty 10 ps
14.2 / 14.4        2,071         +52.8 / +13.4 ps     +47.7 / +14.4 ps
(adopted)
=================  ============  ===================  ==================

7.3 Misses
----------

Sustained power is 33.499 mW against 33.40 mW (``release-2.0:sustained_power``
in ``signoff/pending``). The top draws 0.30 mW more than release 1.2's, and
its clock ahead of the gates holds 155 buffers against 105 in release 1.1:
the tree holds the top's gates back to the lanes' insertion with longer
chains. The SRAM lead and lane lag trials above, the two sets of hold
margins and the pin placements were each a different attempt, and none
gave a tree of fewer buffers ahead of the gates.

The lane's SS view reads setup at ``u_lane2/link_valid`` 1.013 ps from flat
timing against the check's 1.0 ps bound (``own:handoff-check-liberty``). The
view lumps the top's load at the lane pin, which flat timing sees as one
network with the lane's output wire, and lane 2's link wire is longer in
this top. It was found in the hand-off of the adopted layout, and no layout
attempt was made on it. ``make handoff`` reports it as a listed miss.

8. Weaknesses and what was not run
==================================

- The top's clock tree changes shape with any change to the inputs of its
  tree stage (section 7.1), so a new top must have its timing, hold buffers
  and power judged again. Release 2.0's tree came from release 1.1's
  floorplan pins, held for the first placement pass, which is a measured
  choice and not a rule that the tree builder gives reasons for.
- Flat setup at SS is +47.7 ps at the triangle inputs, 1.6 ps above release
  2.0's floor of +46.1 ps, and the top's hold buffers (2,071) are 29 below
  the release's bound.
- The top starts at 52.004% of its free area against the 52.0% that release
  2.0 allows, because the merged logic adds 25 um2.
- The spare distances are 23.8 um in the top against 25 um. A spare flop
  joins no chain and needs its clock from a leaf of the tree when it is
  used. No metal-only change has yet been made on the spares, so their use
  is planned (Crewkerne-RAST Specification, section 14.4) and not shown.
- ``runs/signoff.csv`` at the release commit held the top's figures of a
  recording run on the build with hold margins of 13.5/13.7 ps (cell area
  3,169.0 um2, setup +48.1 ps), within the record check's tolerances of the
  release runs, which passed. After the release, recording runs on the
  release build (placement, routing, slack, constraints, bench and power
  groups of both levels, run record-2.0a) wrote release 2.0's own figures,
  which are committed.
- The top's mutant run left four survivors, and the lane's seven earlier
  ones are not all re-judged here; the bench is release 1.2's.
- The weaknesses of release 1.1 and 1.2 that this release does not change
  stand (record ``release_1_1.rst``, section 6.3, and ``release_1_2.rst``):
  the SRAM has no layout and estimated timing and power, the top's models
  read ``rst_n`` and ``presetn`` optimistic, DRC ran on sampled windows and
  the kit has no antenna rules, the top's sign-off configuration states the
  lane's power by hand (3.16 mW, 3.17 mW measured), and the first TRI_CULL
  read after a core reset ends with ``pslverr`` in every run.
- Not run: ``signoff run --release`` on either level, and a metal-only
  change on the spares.
