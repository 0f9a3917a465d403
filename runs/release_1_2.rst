=====================================================
Release 1.2: sign-off and hand-off from a clean tree
=====================================================

Release 1.2 adds the TRI_CULL counter to release 1.1 as a functional ECO on
release 1.1's routed top (Crewkerne-RAST Specification, section 13; record
``eco_1.rst``). A fresh clone of commit ``9ad6cd6`` with an empty build folder
ran ``make signoff`` (run make-signoff-7), ``make handoff`` (run handoff-6)
and ``make handoff-probes`` (run handoff-probes-7) in the same build, one
after the other, and ``signoff run --release`` then judged the ECO's top in
that build (run eco-release-1). The lane and the top as released are release
1.1's layouts byte for byte, which lane-release-4 and top-release-4 judged
with the release bars. CI ran on the same commit in a clone of its own, with an
empty home folder (run ci-1.2a). Commits after ``9ad6cd6`` change only the
README, ``doc/`` and ``runs/``.

1. Verdicts
===========

The runs gave the results below.

==================  ===================================================  =======  ====
Run                 Result                                               Minutes  Exit
==================  ===================================================  =======  ====
make-signoff-7      lane SIGNOFF PASS (28 passed, lane-signoff-12),      75       0
                    top as 1.1 SIGNOFF PASS (30 passed,
                    top-signoff-16), ECO's top SIGNOFF PASS (31
                    passed, eco-signoff-2), every own check passing
handoff-6           24 files and the manifest, every check passing,      8        0
                    the top's from the ECO
handoff-probes-7    every check failed each of its bad views, the        4        0
                    abstracts against release 1.1's LEF too
eco-release-1       ``signoff run --release`` on the ECO's top in the     21       0
                    same build: SIGNOFF PASS with the release bars, 31
                    passed
ci-1.2a             ``.ci/run`` with an empty home folder, passed        16.1     0
==================  ===================================================  =======  ====

Release 1.1's lane and top came out byte for byte as in release 1.1 (lane
GDS, top DEF and GDS as in make-signoff-6), so make still rebuilds release
1.1's databases from its unchanged RTL and scripts. The ECO's top came out
byte for byte as eco-1 (GDS ``759e2b9c``, DEF ``c1651386``), and the record
check of eco-signoff-2 compared its figures with eco-signoff-1's. An excerpt
of eco-signoff-2 is in ``signoff/rast_top_eco.txt`` of this folder.

2. Sign-off figures
===================

The sign-off command's figures of make-signoff-7 are listed below beside
release 1.1's (make-signoff-6), setup at SS and hold at FF.

==============  ===============  ========  =======  ====  ========  ===  ====  =============  ============
Configuration   Run              Setup ps  Hold ps  IR %  Power mW  DRC  LVS   Coverage %     Mutants %
==============  ===============  ========  =======  ====  ========  ===  ====  =============  ============
lane            lane-signoff-12  +46.6     +16.5    0.15  3.16      0    pass  100.0 / 100.0  100.0 / 85.0
top as 1.1      top-signoff-16   +51.6     +14.2    0.54  78.32     0    pass  99.9 / 99.8    93.3 / 90.0
ECO's top       eco-signoff-2    +50.6     +14.2    0.54  78.31     0    pass  99.9 / 99.8    93.3 / 90.0
release 1.1     top-signoff-15   +51.6     +14.2    0.54  78.32     0    pass  99.9 / 99.8    93.3 / 90.0
==============  ===============  ========  =======  ====  ========  ===  ====  =============  ============

The ECO's configuration, ``signoff/rast_top_eco.toml``, includes the same
locked limits as the top's and holds the figures of its [frozen] table and
its goals below.

========================  ==============  ============  ==============================
Figure                    Goal            Result        Note
========================  ==============  ============  ==============================
cells_added               at most 1,000   217           34 flops, 3 gates, 2 hold cells
cells_moved               0               0
cells_removed             -               0             fill is not compared
cells_resized             -               0
nets_rerouted             at most 1,148   323           5% of 22,965 routed nets
setup at SS, func mode    at least +49.6  +50.6 ps      release 1.1's less 2 ps
hold at FF, func mode     at least +12.2  +14.2 ps      release 1.1's less 2 ps
========================  ==============  ============  ==============================

The [frozen] table keeps the ports, pins, pin order, outline and placement
of release 1.1's routed DEF, and every one passed with 0 changes. It does
not keep the netlist, logic, clock tree or base layers, with the reason
written in the configuration. Fill is not compared, so no exception is
listed.

3. Own checks
=============

``make signoff`` ran every own check on the top as released and again on
the ECO's top, and its summary judged each as passing. The figures are
listed below beside release 1.1's (make-signoff-6).

======================================  ===============  ===============  ===============
Check                                   Release 1.1      Top as 1.1       ECO's top
======================================  ===============  ===============  ===============
Flat setup at SS, hold at FF            +48.4, +15.2 ps  +48.4, +15.2 ps  +49.1, +15.2 ps
Power sustained, both levels, TT        33.130 mW        33.130 mW        33.147 mW
Quarter-load, idle ratio                29.3%, 9.7%      29.3%, 9.7%      29.3%, 9.7%
Flops behind clock gates                99.46%           99.46%           99.46%
SLVT share, eight lanes                 9.89%            9.89%            9.88%
Scan shift, chain 8                     4,745 flops      4,745 flops      4,779 flops
Four-state, unknown control outputs     0                0                0
Floorplan check                         pass             pass             pass
Paths through new cells, setup, hold    -                -                +65.9, +25.0 ps
TRI_CULL wrap bench                     -                -                pass
======================================  ===============  ===============  ===============

4. Hand-off
===========

``make handoff`` built release 1.2's views, the top's from the ECO's
database and files and the lane's as before. Against release 1.1's hand-off
(handoff-5), every lane file (GDS, LEF, the three Liberty views, netlist,
SPEF and the lane's four SDC files) and the top's LEF are equal byte for byte.
The top's GDS, netlist, SPEF, models, SDC files and scan description
changed, and the hand-off gained the top's DEF. The checks gave the results
below.

=========================================  ================================  ============
Check                                      Result                            handoff-5
=========================================  ================================  ============
top LEF against the ECO's routed DEF       pass                              pass
top LEF against release 1.1's              equal byte for byte (89,997 B)    -
top models against the database            worst 0.772 ps (SS setup)         0.78 ps
lane models against flat timing            worst 0.961 ps                    0.961 ps
standalone SDC against the flow's          worst 0.001 ps, 8 cases           0.001 ps
scan description against a shift           pass, chain 8 of 4,779 flops      4,745
top netlist against the patched RTL        equivalent, 6,533 points, 5,075   6,524 points
                                           stores
lane netlist against the RTL               equivalent                        equivalent
=========================================  ================================  ============

The manifest lists 24 files at ``9ad6cd6`` with a clean tree. They are
listed below with the first digits of their checksums, against release
1.1's (handoff-5). The top's standalone SDC files change in the database
that their header names and in the reference register's clock arrival, to
which they resolve the port budgets, by about 0.01 ps (for example 377.015
to 377.027 ps on ``u_drain/slice_lane[0]``).

============================  ============  ==========  ====================
File                          Bytes         SHA-256     Against handoff-5
============================  ============  ==========  ====================
def/rast_top.def              41,499,693    c1651386    new
gds/rast_lane.gds             45,644,882    f772313d    same
gds/rast_top.gds              93,653,648    759e2b9c    changed (243ec35b)
lef/rast_lane.lef             80,770        6fdd55b5    same
lef/rast_top.lef              89,997        bcf1c091    same
lib/rast_lane_ff.lib          1,318,423     76ddb61b    same
lib/rast_lane_ss.lib          1,356,668     0266e525    same
lib/rast_lane_tt.lib          1,354,294     8c689db4    same
lib/rast_top_ff.lib           1,495,161     725dce06    changed (67ae32d2)
lib/rast_top_ss.lib           1,516,715     710965b5    changed (0e29e62b)
netlist/rast_lane.v           5,088,666     76eade4b    same
netlist/rast_top.v            3,073,328     25ef4ec2    changed (11b6bed9)
scan/rast_top.chains.csv      2,431,187     5532549d    changed (5b7d2a24)
scan/scan_chains.txt          3,940         4679910e    changed (2cd42709)
sdc/rast_lane.func.ff.sdc     7,298         d42697dd    same
sdc/rast_lane.func.ss.sdc     5,114         8a275ed8    same
sdc/rast_lane.shift.ff.sdc    4,005         a03890b8    same
sdc/rast_lane.shift.ss.sdc    3,895         fca6f931    same
sdc/rast_top.func.ff.sdc      11,037        f43c3196    changed (38af7ce8)
sdc/rast_top.func.ss.sdc      11,326        f08b6857    changed (a124ca4c)
sdc/rast_top.shift.ff.sdc     9,277         c290f8df    changed (8d515b44)
sdc/rast_top.shift.ss.sdc     9,463         bd91cd9f    changed (2589170d)
spef/rast_lane.spef           33,183,863    e8e3df01    same
spef/rast_top.spef            60,617,237    514f06f1    changed (d884bf48)
============================  ============  ==========  ====================

5. Not run
==========

Release 1.1 and release 1.0 stay buildable from their commits, which
release 1.2 did not change, and make-signoff-7 rebuilt release 1.1's layouts
byte for byte. The four broken copies
of the patched RTL that showed the bench patch failing were built in
scratch folders and are not part of the repository (record ``eco_1.rst``,
section 4).
