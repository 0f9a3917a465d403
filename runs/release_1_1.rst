====================================================
Release 1.1: sign-off and hand-off from a clean tree
====================================================

Release 1.1 was built three times. Its first build, from commit
``4d1a3ad``, left three of the release's targets open (section 3). The
second, from commit ``d3a50fd``, closed two of them, but read flat hold at FF
0.02 ps below release 1.0's and missed one hand-off check at one pin
(section 2). The third, from commit ``2451170``, is the release: a fresh
clone of it with an empty build folder ran ``make signoff`` (run
make-signoff-6), ``make handoff`` (run handoff-5), ``make measure`` (run
measure-1.1c) and ``make handoff-probes`` (run handoff-probes-5) in the same
build, one after the other. The build was then judged with ``signoff run
--release`` at both levels, the lane first (runs lane-release-4 and
top-release-4), each in a folder of its own. CI ran on the same commit in a clone of its own
beside the release (run ci-1.1c). What changed, and why, is in record
``power_2.rst`` (section 4.7 for the third build) and summarized in section
5, and the release's own targets are in section 4.

1. Third build
==============

1.1 Verdicts
------------

The runs gave the results below.

==================  ===================================================  =======  ========
Run                 Result                                               Minutes  Exit
==================  ===================================================  =======  ========
make-signoff-6      lane SIGNOFF PASS (28 passed, lane-signoff-11),      45.2     0
                    top SIGNOFF PASS (30 passed, top-signoff-15),
                    every own check passing
handoff-5           23 views and the manifest, every check passing       6.9      0
measure-1.1c        power split, clock trees and hold buffers            0.8      0
handoff-probes-5    every check failed each of its bad views             6.7      0
lane-release-4      SIGNOFF PASS with the release bars, 28 passed        13.8     0
top-release-4       SIGNOFF PASS with the release bars, 30 passed        20.1     0
ci-1.1c             ``.ci/run`` with an empty home folder, passed        13       0
==================  ===================================================  =======  ========

Both layouts came out byte for byte as in the working build's sign-off runs
(lane-signoff-9 for the lane, top-signoff-14 for the top) and as in trial
H2 (lane GDS ``f772313d``, the second build's; top GDS ``243ec35b``, top DEF
``71593b71``), and the record check of both sign-off runs compared their
figures with those runs'. The measurement equals that of trial H2 (record
``power_2.rst``, section 4.7) in every figure. Commits after ``2451170``
change only the README, ``doc/``, ``runs/`` and the pending list, and add
``scripts/signoff_excerpt.py``, which writes the excerpts in ``signoff/`` of
this folder and which no build step runs.

1.2 Sign-off figures
--------------------

The sign-off command's figures of make-signoff-6 are listed below, setup at
SS and hold at FF.

=====  ========  =======  =======  ========  ========  ============  ==============  =================
Level  Setup ps  Hold ps  IR %     Power mW  DRC       LVS           Coverage %      Mutants %
=====  ========  =======  =======  ========  ========  ============  ==============  =================
lane   +46.6     +16.5    0.15     3.16      0         pass          100.0 / 100.0   100.0 / 85.0
top    +51.6     +14.2    0.54     78.32     0         pass          99.9 / 99.8     93.3 / 90.0
=====  ========  =======  =======  ========  ========  ============  ==============  =================

The lane's figures are those of the second build, whose lane this is. The
top's worst setup path is the triangle input ``tri_data[73]``, its worst
hold a scan hop inside ``u_out_fifo3`` on ``clk``. The top's power loads
each lane at 3.16 mW, the lane's own sign-off power, where the second
build's configuration stated release 1.0's 3.35 mW (79.84 mW). The DRC deck
ran on 36 of the lane's 77 windows and 157 of the top's 783. Excerpts of
both runs are in ``signoff/rast_lane.txt`` and ``signoff/rast_top.txt`` of
this folder, and of the working build's top run in
``signoff/rast_top_14.txt``.

1.3 Own checks
--------------

``make signoff`` ran every own check after the two sign-off runs, and its
summary judged each as passing. Their figures are listed below beside the
second build's (make-signoff-5).

==========================  ==============================  ==============================  ======
Check                       Second build                    Release 1.1                     Result
==========================  ==============================  ==============================  ======
flat timing, SS func        setup +49.1 ps, hold +31.7 ps   setup +48.4 ps, hold +27.1 ps   pass
flat timing, FF func        setup +163.2 ps, hold +15.0 ps  setup +162.1 ps, hold +15.2 ps  pass
flat timing, shift          setup +404.4 ps, hold +15.0 ps  setup +404.4 ps, hold +15.2 ps  pass
power, idle / sustained     3.216 / 33.128 mW = 9.7%        3.218 / 33.130 mW = 9.7%        pass
power, quarter / sustained  9.689 / 33.128 mW = 29.2%       9.691 / 33.130 mW = 29.3%       pass
gated flops                 99.46% of 33,940                99.46% of 33,940                pass
SLVT share                  9.90% of 272,312 cells          9.89% of 272,417 cells          pass
scan shift                  every chain of both levels      every chain of both levels      pass
four-state after reset      every control output            every control output            pass
floorplan, lane and top     placed and final databases      placed and final databases      pass
==========================  ==============================  ==============================  ======

The own check prints flat timing to 0.1 ps. The same flat session at three
decimals read FF hold at +15.233 ps on this build against +15.03 ps on the
second build's and +15.05 ps on release 1.0's (record ``power_2.rst``,
sections 4.7 and 5). With the 21 SRAMs at the specification's assumed
1.2 mW, the sustained window is an estimated 58.33 mW.

1.4 Hand-off
------------

``make handoff`` passed every check: top models within 0.78 ps of the
database's port slacks (``tri_ready``, SS setup), lane views within 0.961 ps
of flat timing at all 3,984 lane pins (``u_lane2/scan_out``, SS setup),
standalone constraints within 0.001 ps in each level, mode and corner,
abstracts and scan description equal to their references, and the routed
netlists of both levels equivalent to the RTL with ``scan_en`` at 0. The
top's models read ``rst_n`` up to 287 ps optimistic, which their headers
say to time flat. The lane's TT view carries 3.251 mW. The manifest names
``2451170`` with a clean tree.

The lane's views pass because the top's layout changed, not the views: the
lane views are byte for byte the second build's at SS and FF. In the
second build ``u_lane2/link_data[65]`` read 1.036 ps apart at FF setup, over
the bound; in this build the same pin reads 0.728 ps apart (FF setup). A
model gives each output's delay at the lane's pin with the wire and vias
from the lane's output buffer to the pin (182 ohm at that pin, a median of
140 ohm over the lane's outputs) charged with the whole top load as if it
sat at the pin, where flat timing sees that resistance and the top's wire
as one network. In the lane alone at FF, the pin's arrival rose 1.17 ps a
fF of load against 0.98 ps at the buffer's output, the difference being the
182 ohm times the load; on the second build's 19.4 fF top net the views
put the capture register's arrival 1.35 ps later than flat timing. The
interpolation between the model's load points of 5.76 and 46.08 fF accounts
for about 0.02 ps, since the buffer's delay is nearly linear in load
between them; this record first gave it as the cause. A top whose wire
from a lane output grows can take the check over its bound again.

Against the second build, the lane's files, the abstracts, the scan
description and the lane's standalone constraints are byte for byte the
same, but for the lane's TT view, whose power header follows the own power
check's activity; the top's GDS, models, netlist, parasitics and standalone
constraints changed with its repair after routing. The files and their
checksums are listed below.

===============================  ==========  ================================================================
File                             Bytes       SHA-256
===============================  ==========  ================================================================
gds/rast_lane.gds                45,644,882  f772313d90d355f8faa24c495fa8a123a5247cad6e161a26ea7c01851f7b38ef
gds/rast_top.gds                 93,268,004  243ec35bb2b9d91fa4be4b261f3350d31a044b909d862747ea4b1cebf478ed7c
lef/rast_lane.lef                80,770      6fdd55b56f21ad2de346e017fd664ca0863d5e90b89fb6fbc041933b0544f60b
lef/rast_top.lef                 89,997      bcf1c0918e9c8b7dd37b1d19c97b6f9719e593d2579426a9b07f958cbf26edc9
lib/rast_lane_ff.lib             1,318,423   76ddb61b7b01ca09f0cac8e72022568d9be47c1a9180dd597848a0577653606d
lib/rast_lane_ss.lib             1,356,668   0266e525b07043121ff35992f92501ac268be1d92955556f13f251e5062b0858
lib/rast_lane_tt.lib             1,354,294   8c689db4cc77175902eb86b56480551846262eb186df40baa647116b04a61999
lib/rast_top_ff.lib              1,495,214   67ae32d25cb181294d60f6ca2793ac40b8f3cb23ac347b816db658e65ab24320
lib/rast_top_ss.lib              1,516,726   0e29e62bb11c382bd7672d7d16ecc77408d96b5363f59d99dba99954dd571cb6
netlist/rast_lane.v              5,088,666   76eade4bde51a1dbc0993b59e7c4afae0ad95950b2944f4058fe080353c4874f
netlist/rast_top.v               3,032,346   11b6bed9997c0f8685edf990c98403c3b1a68bb03d6f8c6e3199909137ad9ede
scan/rast_top.chains.csv         2,428,920   5b7d2a247dfc3df427e34b3a20de1a32f41cddb5993496c7e37c1af176ee34c2
scan/scan_chains.txt             3,940       2cd427096d2db9287bfbf3f96a2b3093c0ad80a01858cc9b3de967c95e126753
sdc/rast_lane.func.ff.sdc        7,298       d42697dd05a92b42f6c8b67bd79f680c9540e658cd502d7ed7933cef1a7540e1
sdc/rast_lane.func.ss.sdc        5,114       8a275ed86473ae692f9ea916d1e2ec8c76e21283f6943afd949bfd909fc3e91e
sdc/rast_lane.shift.ff.sdc       4,005       a03890b8bd80e921c9d3dea96b3fb2fbaf5b8fd1595755ef63019f8bedba27a1
sdc/rast_lane.shift.ss.sdc       3,895       fca6f931192b889af4cfae90bacb4d509852d3a1306f6868d26b2bd28f47dd4b
sdc/rast_top.func.ff.sdc         11,031      38af7ce8553c5c349acb4f41a2ec0504fb689a275cbc4a4ef491a0e06208f922
sdc/rast_top.func.ss.sdc         11,174      a124ca4c3b983e5b85499bdfd012c018ac42205971a92830964ebc1d83e3697f
sdc/rast_top.shift.ff.sdc        9,271       8d515b449dd41f86ca8b815622fd338e76579cded248b8d4ae7e91bdbc684cca
sdc/rast_top.shift.ss.sdc        9,457       2589170d91d7af6ec4895623286bbda9d1a98d3f5e347ca5f33e18388b102a3a
spef/rast_lane.spef              33,183,863  e8e3df016df87cdefe153d7aefb14695efc3d331ba0537a13a4b5af15806de03
spef/rast_top.spef               60,230,293  d884bf48354fddce44a6341146d3ae9af4af1ae660e0836ea7ae4b52facbce4c
===============================  ==========  ================================================================

2. Second build
===============

2.1 Verdicts
------------

The runs gave the results below.

==================  ===================================================  =======  ========
Run                 Result                                               Minutes  Exit
==================  ===================================================  =======  ========
make-signoff-5      lane SIGNOFF PASS (28 passed, lane-signoff-10),      51.2     0
                    top SIGNOFF PASS (30 passed, top-signoff-13),
                    every own check passing
handoff-4           23 views and the manifest; every check passing but   4.5,     2, 2
                    the lane's views (one pin 1.036 ps from flat         6.1
                    timing, bound 1.0 ps)
measure-1.1b        power split, clock trees and hold buffers            1.0      0
handoff-probes-4    every check failed each of its bad views             6.8      0
ci-1.1b             ``.ci/run`` with an empty home folder, passed        15       0
==================  ===================================================  =======  ========

Both layouts came out byte for byte as in the working build's sign-off runs
lane-signoff-9 and top-signoff-12 (lane GDS ``f772313d``, top GDS
``805e24fb``, top DEF ``ac646e2b``), and the record check of both sign-off
runs compared their figures with those runs'. The measurement equals that
of trial TJ (record ``power_2.rst``, section 4.6) in every figure.

2.2 Sign-off figures
--------------------

The sign-off command's figures of make-signoff-5 are listed below, setup at
SS and hold at FF.

=====  ========  =======  =======  ========  ========  ============  ==============  =================
Level  Setup ps  Hold ps  IR %     Power mW  DRC       LVS           Coverage %      Mutants %
=====  ========  =======  =======  ========  ========  ============  ==============  =================
lane   +46.6     +16.5    0.15     3.16      0         pass          100.0 / 100.0   100.0 / 85.0
top    +52.0     +14.3    0.54     79.84     0         pass          99.9 / 99.8     93.3 / 90.0
=====  ========  =======  =======  ========  ========  ============  ==============  =================

The lane's worst setup path is the enable of a configuration gate from its
port (``cfg_scissor[52]`` to ``u_cfg3_gate``), the top's the triangle input
``tri_data[73]``; the top's worst hold is an APB scan hop on ``pclk``. The
DRC deck ran on 36 of the lane's 77 windows and 157 of the top's 783.
Excerpts of both runs are in ``signoff/rast_lane_1_1b.txt`` and
``signoff/rast_top_1_1b.txt`` of this folder.

2.3 Own checks
--------------

``make signoff`` ran every own check after the two sign-off runs, and its
summary judged each as passing. Their figures are listed below beside the
first build's (make-signoff-4).

==========================  ==============================  ==============================  ======
Check                       First build                     Release 1.1                     Result
==========================  ==============================  ==============================  ======
flat timing, SS func        setup +45.2 ps, hold +25.7 ps   setup +49.1 ps, hold +31.7 ps   pass
flat timing, FF func        setup +157.9 ps, hold +14.9 ps  setup +163.2 ps, hold +15.0 ps  pass
flat timing, shift          setup +390.3 ps, hold +14.9 ps  setup +404.4 ps, hold +15.0 ps  pass
power, idle / sustained     3.858 / 34.996 mW = 11.0%       3.216 / 33.128 mW = 9.7%        pass
power, quarter / sustained  10.526 / 34.996 mW = 30.1%      9.689 / 33.128 mW = 29.2%       pass
gated flops                 99.46% of 33,940                99.46% of 33,940                pass
SLVT share                  11.38% of 269,183 cells         9.90% of 272,312 cells          pass
scan shift                  every chain of both levels      every chain of both levels      pass
four-state after reset      every control output            every control output            pass
floorplan, lane and top     placed and final databases      placed and final databases      pass
==========================  ==============================  ==============================  ======

With the 21 SRAMs at the specification's assumed 1.2 mW, the sustained
window is an estimated 58.33 mW.

2.4 Hand-off
------------

``make handoff`` stopped at the check of the lane's timing views:
``u_lane2/link_data[65]`` read 739.161 ps of FF setup slack through the
views against 740.197 ps in flat timing, 1.036 ps apart against the check's
bound of 1.0 ps. The same pin was the worst at every corner and check (SS
setup 0.963 ps, SS hold 0.867 ps, FF hold 0.646 ps), and every other of the
3,984 lane pins stayed within the bound. The pin drives 18.2 fF of top
wire; the cause of the difference is given in section 1.4. This record
first gave the interpolation between the model's load points of 5.76 and
46.08 fF as the cause, which accounts for about 0.02 ps. The bound was not
widened and the layouts were not changed for it; the miss is listed in
``signoff/pending``. ``make -k handoff`` then ran
the checks after it, each passing: top models within 0.78 ps of the
database's port slacks, standalone constraints within 0.001 ps in each
level, mode and corner, abstracts and scan description equal to their
references, and the routed netlists of both levels equivalent to the RTL
with ``scan_en`` at 0. The top's models read ``rst_n`` up to 287 ps
optimistic, which their headers say to time flat. The lane's TT view
carries 3.251 mW. The manifest names ``d3a50fd`` with a clean tree. The
abstracts and ``scan/scan_chains.txt`` are byte for byte the first build's;
the other files changed with the new netlists and layouts.

The files and their checksums are listed below.

===============================  ==========  ================================================================
File                             Bytes       SHA-256
===============================  ==========  ================================================================
gds/rast_lane.gds                45,644,882  f772313d90d355f8faa24c495fa8a123a5247cad6e161a26ea7c01851f7b38ef
gds/rast_top.gds                 93,062,770  805e24fb639e4cbc762319b71514d27eaf1399530df1b5487947b06bcfcb622a
lef/rast_lane.lef                80,770      6fdd55b56f21ad2de346e017fd664ca0863d5e90b89fb6fbc041933b0544f60b
lef/rast_top.lef                 89,997      bcf1c0918e9c8b7dd37b1d19c97b6f9719e593d2579426a9b07f958cbf26edc9
lib/rast_lane_ff.lib             1,318,423   76ddb61b7b01ca09f0cac8e72022568d9be47c1a9180dd597848a0577653606d
lib/rast_lane_ss.lib             1,356,668   0266e525b07043121ff35992f92501ac268be1d92955556f13f251e5062b0858
lib/rast_lane_tt.lib             1,354,294   7918a2d980186dfc8f152775878e785da80a245bb2e545104b14949d762ffc3d
lib/rast_top_ff.lib              1,495,118   eb75b3d2528c0a77bed9bc989438f0cddc2b6576e298bd725d39d80476d43adb
lib/rast_top_ss.lib              1,516,923   20c577902d3d4608505109ded1c40ce49a8bcc9021bf745c8c0b05b316f8c1d2
netlist/rast_lane.v              5,088,666   76eade4bde51a1dbc0993b59e7c4afae0ad95950b2944f4058fe080353c4874f
netlist/rast_top.v               3,021,948   b926dbe1522b25ba86997acf5c1400779cd33d2e573af09def27d9e02fa294ab
scan/rast_top.chains.csv         2,428,920   5b7d2a247dfc3df427e34b3a20de1a32f41cddb5993496c7e37c1af176ee34c2
scan/scan_chains.txt             3,940       2cd427096d2db9287bfbf3f96a2b3093c0ad80a01858cc9b3de967c95e126753
sdc/rast_lane.func.ff.sdc        7,298       d42697dd05a92b42f6c8b67bd79f680c9540e658cd502d7ed7933cef1a7540e1
sdc/rast_lane.func.ss.sdc        5,114       8a275ed86473ae692f9ea916d1e2ec8c76e21283f6943afd949bfd909fc3e91e
sdc/rast_lane.shift.ff.sdc       4,005       a03890b8bd80e921c9d3dea96b3fb2fbaf5b8fd1595755ef63019f8bedba27a1
sdc/rast_lane.shift.ss.sdc       3,895       fca6f931192b889af4cfae90bacb4d509852d3a1306f6868d26b2bd28f47dd4b
sdc/rast_top.func.ff.sdc         11,031      ee042a49170f09ca39e8536d0a95d071ce67087720d895182bc05e9eea61813e
sdc/rast_top.func.ss.sdc         11,174      e20e41fe1a769bfe5ce7c789bc2fb7ac49bac103871f37fe5f4aba427ad20859
sdc/rast_top.shift.ff.sdc        9,271       5175dd19b9e139fc77cfcaf4e5cf68a67b008a332c4eaa38c7ed4c079f71b7d0
sdc/rast_top.shift.ss.sdc        9,457       c1b8e9549e3307dd093f196b5c47019b4ceb0b3704e4b2423e68fd7be7eee6e0
spef/rast_lane.spef              33,183,863  e8e3df016df87cdefe153d7aefb14695efc3d331ba0537a13a4b5af15806de03
spef/rast_top.spef               60,119,514  64784a25ea7d3b33bd36700cad4850aaf6259098190c2c89b722608c5ce4a78e
===============================  ==========  ================================================================

3. First build
==============

Release 1.1's first build was commit ``4d1a3ad``. A fresh clone of it ran
``make signoff`` (run make-signoff-4), ``make handoff`` (run handoff-3),
``make measure`` (run measure-1.1) and ``make handoff-probes`` (run
handoff-probes-3), with CI beside it (run ci-1.1).

3.1 Verdicts
------------

The runs gave the results below.

==================  ===================================================  =======  ========
Run                 Result                                               Minutes  Exit
==================  ===================================================  =======  ========
make-signoff-4      lane SIGNOFF PASS (28 passed, lane-signoff-8),       47.4     0
                    top SIGNOFF PASS (30 passed, top-signoff-11),
                    every own check passing
handoff-3           23 views, every check passing                        8.2      0
measure-1.1         power split, clock trees and hold buffers            1.3      0
handoff-probes-3    every check failed each of its bad views             6.2      0
ci-1.1              ``.ci/run`` with an empty home folder, passed        14.2     0
==================  ===================================================  =======  ========

Both layouts came out byte for byte as in the working build's sign-off runs
lane-signoff-7 and top-signoff-10 (lane GDS ``d4c23801``, top GDS
``83dd2aa3``, top DEF ``895356f5``), and the record check of both sign-off
runs compared their figures with those runs'. Three targets of the release
stand in ``signoff/pending``, none of them a check of the sign-off command
or an own check of ``make signoff``.

3.2 Sign-off figures
--------------------

The sign-off command's figures of make-signoff-4 are listed below, setup at
SS and hold at FF.

=====  ========  =======  =======  ========  ========  ============  ==============  =================
Level  Setup ps  Hold ps  IR %     Power mW  DRC       LVS           Coverage %      Mutants %
=====  ========  =======  =======  ========  ========  ============  ==============  =================
lane   +56.3     +16.2    0.15     3.25      0         pass          100.0 / 100.0   100.0 / 85.0
top    +51.1     +13.3    0.60     80.91     0         pass          99.9 / 99.8     93.3 / 90.0
=====  ========  =======  =======  ========  ========  ============  ==============  =================

The DRC deck ran on 36 of the lane's 77 windows and 157 of the top's 783.
Excerpts of both runs are in ``signoff/rast_lane_1_1a.txt`` and
``signoff/rast_top_1_1a.txt`` of this folder, and those of release 1.0 in
``signoff/rast_lane_1_0.txt`` and ``signoff/rast_top_1_0.txt``.

3.3 Own checks
--------------

``make signoff`` ran every own check after the two sign-off runs, and its
summary judged each as passing. Their figures are listed below beside
release 1.0's (make-signoff-3).

==========================  ==============================  ==============================  ======
Check                       Release 1.0                     Release 1.1                     Result
==========================  ==============================  ==============================  ======
flat timing, SS func        setup +38.3 ps, hold +24.4 ps   setup +45.2 ps, hold +25.7 ps   pass
flat timing, FF func        setup +152.7 ps, hold +15.0 ps  setup +157.9 ps, hold +14.9 ps  pass
flat timing, shift          setup +394.8 ps, hold +15.1 ps  setup +390.3 ps, hold +14.9 ps  pass
power, idle / sustained     5.218 / 36.252 mW = 14.4%       3.858 / 34.996 mW = 11.0%       pass
power, quarter / sustained  11.918 / 36.252 mW = 32.9%      10.526 / 34.996 mW = 30.1%      pass
gated flops                 98.09% of 33,940                99.46% of 33,940                pass
SLVT share                  11.66% of 274,382 cells         11.38% of 269,183 cells         pass
scan shift                  every chain of both levels      every chain of both levels      pass
four-state after reset      every control output            every control output            pass
floorplan, lane and top     placed database                 placed and final databases      pass
==========================  ==============================  ==============================  ======

With the 21 SRAMs at the specification's assumed 1.2 mW, the sustained
window is an estimated 60.20 mW against release 1.0's 61.45 mW.

3.4 Hand-off
------------

Run handoff-3 passed every check: top models within 0.90 ps of the
database's port slacks, lane views within 0.96 ps of flat timing at all
3,984 lane pins, standalone constraints within 0.001 ps in each level, mode
and corner, abstracts and scan description equal to their references, and
the routed netlists of both levels equivalent to the RTL with ``scan_en`` at
0. The top's models read ``rst_n`` up to 349 ps optimistic, which their
headers say to time flat. The manifest names ``4d1a3ad`` with a clean tree.
The checksums are listed below. Against release 1.0 every file changed:
the abstracts in their pin places, since the pin placer orders the pins by
the netlist, and the rest with the new netlists and layouts.

The files and their checksums are listed below.

===============================  ==========  ================================================================
File                             Bytes       SHA-256
===============================  ==========  ================================================================
gds/rast_lane.gds                45,473,240  d4c23801e17d7a1a503b90a6564610cd81107d7d55eebab00482db23385c4626
gds/rast_top.gds                 93,823,072  83dd2aa37c473fc66002190784adf1cf19c420e1736214290455339934330578
lef/rast_lane.lef                80,770      6fdd55b56f21ad2de346e017fd664ca0863d5e90b89fb6fbc041933b0544f60b
lef/rast_top.lef                 89,997      bcf1c0918e9c8b7dd37b1d19c97b6f9719e593d2579426a9b07f958cbf26edc9
lib/rast_lane_ff.lib             1,319,174   624a2faa0bb594d1b2b59209d7b50e35ab8b0d779abe361c06fe3e40089ce542
lib/rast_lane_ss.lib             1,332,728   74924c0f0b29a7d0d5d292f06772bc51d560c79f7abf7c50fe2d64fcb75a91f2
lib/rast_lane_tt.lib             1,333,277   dfef62a364cf2770f7a58f9c7ca46a6b0d0d33e85db6b259a9d70157ff22d6d5
lib/rast_top_ff.lib              1,504,307   17dfbf2c964f11919fdba1c78812bd7d055121c406dde07499f04f6d58057a5c
lib/rast_top_ss.lib              1,527,828   d384645c357aa7368542bcca0b487c0b3829dead907decfc9e200088396f4349
netlist/rast_lane.v              5,074,070   cddfe2625ef0b6e457843a0e57892e9590a3beefc2f25ba65f9942926eb81e67
netlist/rast_top.v               3,078,413   fdc4d7ad538fc4fc21335264a0f1842c78580999fd3e103727e9b90de6382adc
scan/rast_top.chains.csv         2,428,920   2c8bfbf0ce4637361cf182f6ae9f5cfe7072e87ba7e36c04c9a4bf61885537fb
scan/scan_chains.txt             3,940       2cd427096d2db9287bfbf3f96a2b3093c0ad80a01858cc9b3de967c95e126753
sdc/rast_lane.func.ff.sdc        5,334       c6ecfc3758ef9bef5df0c8a4c0eb21931453c8b608df936aeae9bfc741098fc1
sdc/rast_lane.func.ss.sdc        5,018       831a90233e209ee7e87b3ffb51164817d1ec13d8f2ef72ef16c12b222dfd11ef
sdc/rast_lane.shift.ff.sdc       4,005       bfb393a1a48d19270cb8e29bab410feb9baf40e94fa1b924b84208570d263ee6
sdc/rast_lane.shift.ss.sdc       3,847       b1f4075b998664063eb0fb92599852e361fc8a6cb00c38323a9594c7cd26cee5
sdc/rast_top.func.ff.sdc         9,437       eaa158004025332f2e8260051b754163c9a60abef7a6b9558fd966c0b5a06760
sdc/rast_top.func.ss.sdc         9,544       96b5ba0ae944bea01926a03508de95028f3a51d21dc0830734c33b48312bfac8
sdc/rast_top.shift.ff.sdc        7,382       4b15b62d7499392ddac315cd44d5cc0b4b71a230e58b0c92591a94d3fc18f3c2
sdc/rast_top.shift.ss.sdc        7,450       cee2fb04866b8910e273c0d12712ffd0794c57971b386905c9d9589c5a39ab8d
spef/rast_lane.spef              32,861,839  bc1d807ab39d165386997f1609c70eb16fa582d5ec34af81b6bb91c33e928985
spef/rast_top.spef               61,040,426  34278408fbb919f9576f850be823da23e75cdd0795e6b38b0bcc361b8924523b
===============================  ==========  ================================================================

4. Targets of the release
=========================

Release 1.1 had targets of its own, which are listed below beside release
1.0's figures and those of the first and second builds. Release 1.0's
figures come from make-signoff-3 and measure-1.0, the first build's from
make-signoff-4 and measure-1.1, the second's from make-signoff-5 and
measure-1.1b, and release 1.1's from make-signoff-6 and measure-1.1c. The
builds' commits are ``4d1a3ad``, ``d3a50fd`` and ``2451170``.

================================  =================  ===============  =================  =================  =================  ============
Figure                            Release 1.0        Target           First build        Second build       Release 1.1        Status
================================  =================  ===============  =================  =================  =================  ============
Idle ratio                        14.4%              at most 12.5%    11.0%              9.7%               9.7%               met
Quarter-load ratio                32.9%              no higher        30.1%              29.2%              29.3%              met
Standard-cell power, sustained,   36.252 mW          at most 34.4 mW  34.996 mW          33.128 mW          33.130 mW          met
TT, both levels                                                                                             (8.6% lower)
Hold buffers in the top           3,458              at most 2,100    1,777              1,774              1,883              met
Hold buffers on scan hops, top    1,720 (1,699 by    at most 300      243                233                284                met
                                  the older count)
Setup at SS: lane, top, flat      +44.4 / +48.5      each no worse    +56.3 / +51.1      +46.6 / +52.0      +46.6 / +51.6      met
                                  / +38.3 ps                          / +45.2 ps         / +49.1 ps         / +48.4 ps
Hold at FF: lane, top, flat       +15.9 / +13.2      each no worse    +16.2 / +13.3      +16.5 / +14.3      +16.5 / +14.2      met
                                  / +15.05 ps                         / +14.9 ps         / +15.03 ps        / +15.23 ps
Die area, outline, channels       7,254.3 / 74,934   unchanged        unchanged          unchanged          unchanged          met
                                  um2, as placed
Starting utilization              58.01% lane,       unchanged        57.83% lane,       57.83% lane,       57.83% lane,       lane moved,
                                  51.84% top                          51.84% top         51.84% top         51.84% top         pending
SLVT share                        11.66%             no worse         11.38%             9.90%              9.89%              met
Clock-gated share                 98.09%             no worse         99.46%             99.46%             99.46%             met
================================  =================  ===============  =================  =================  =================  ============

The second build's flat hold of +15.03 ps missed release 1.0's +15.05 ps by
0.02 ps on a scan hop of the top, because the top's repair after routing
padded ends only to 15.0 ps. Release 1.1 pads them to 15.2 ps (section 5.3).

The lane's starting utilization is the one target missed. Its core stays at
release 1.0's size, because the outline and the lane's pins hold the top's
floorplan, while its netlist shrank by 232 cells. A core four sites narrower
inside the same outline starts at 58.02%, but it moved every lane pin and
lost the lane's setup. The row stands in ``signoff/pending`` with its three
attempts (record Power 2, sections 4.1, 4.3 and 4.6).

5. Changes by build
===================

Each build's changes are summarized below with their reasons. The trials
behind them are in record Power 2, sections 3, 4.6 and 4.7.

5.1 First build
---------------

* Configuration registers of the lane behind clock gates. 58 of each lane's
  69 ungated flops reloaded an unchanged configuration every cycle, 0.79 mW
  of release 1.0's 5.22 mW idle power. They now sit in four groups, each
  behind a gate that opens only when the group's ports differ from its
  registers (``rtl/rast_lane.sv``), and the registers load exactly what they
  loaded before. This is the release's one RTL change (commit ``1413e59``),
  and its reason is the power report of release 1.0.
* Scan chains ordered by clock leaf. After the tree each chain is ordered
  again leaf by leaf, siblings in the tree first. Scan hops took 1,720 of the
  top's and 1,416 of each lane's hold buffers, and now take 243 and 613.
* Hold repair. The lane's margin before routing is 16.5 ps, below the
  17.5 ps that a hop inside one leaf holds by itself, and the lane is
  repaired again after routing, to 17 ps of hold and 50 ps of setup.
  Repairs before routing pad only ends below their margin.
* Ports timed as sign-off times them. The flow's two-corner sessions take
  the max budgets from the register that sign-off picks at SS and the min
  budgets from the one it picks at FF, picked on the stage's own wires. The
  top's worst setup port (``tri_valid``) read +58.2 ps in the flow against
  +48.5 ps at sign-off on release 1.0's database, and reads +48.7 ps in the
  flow with the change. The rest of the difference comes from the two
  extractions. On the first build the layout tool and flat timing read
  +45.2 ps of setup in the top where sign-off reads +51.1 ps.
* Threshold share. Fewer LVT hold buffers raised the SLVT share, so lane
  logic with more than 125 ps of setup slack goes back to LVT after routing.
* The lane's core is fixed at release 1.0's size, and its global placement
  runs in routability mode.

The top's clock tree was tried with BUFx8 buffers and strong cluster
drivers, which cut its buffers from 773 to 271. Every such tree lost setup
at the triangle inputs, and none was taken (record Power 2, section 4.2).

5.2 Second build
----------------

* Lane clock gates outside the DC family. The flow had sized the RTL's ICGx1
  gates into ICGx4DC to ICGx8DC, whose enable asks 58 to 78 ps of setup at
  SS against 34 to 46 ps, in twice the area. With the power-priced placement
  below, the lane's worst setup paths were the enables of the configuration
  gates from their ports (trial W, +43.6 ps at sign-off). Kept to ICGx1 to
  ICGx5, the eight lanes' gates draw 0.36 mW on the workload against
  0.70 mW.
* Power priced in the lane's placement and repairs. Global placement then
  lines registers up by clock, and the lanes' clock trees draw 0.40 mW less.
  In the top, a price of power in the stages after placement left the
  repair after routing 7 to 10 ps short of its hold margin (trials with the
  DC family barred), or the clock gate of the triangle inputs short of
  setup, so the top prices none.
* SRAM inputs held further after routing. Sign-off read the SRAM inputs'
  hold 1.6 to 3.1 ps below the layout tool, and one build came out at
  +11.9 ps there. The top's repair on extracted wires now times them with
  4 ps more hold uncertainty. A margin of 16 ps everywhere cost 411 more
  hold buffers in a trial.
* The top's flow is otherwise that of the first build. Only its repair after
  routing changed, but its layout differs from the first build's because it
  reads the new lane's timing views.

5.3 Third build
---------------

* The top's hold margin after routing is 15.2 ps. The second build's repair
  on extracted wires padded the top's ends to 15.0 ps, and flat timing,
  which reads them up to 0.05 ps below the layout tool, put the worst at
  +15.03 ps against release 1.0's +15.05 ps. At 15.1 ps flat timing read
  +15.058 ps (trial H1), and at 15.2 ps +15.233 ps (trial H2), for 109 hold
  buffers more than the second build, 51 of them on scan hops (284 against
  the target of 300). Setup and power did not move beyond 0.6 ps and
  0.002 mW.
* The lanes' power in the top's sign-off. The top's sign-off configuration
  loaded each lane at release 1.0's 3.35 mW in its power and drop analyses.
  It now states release 1.1's 3.16 mW (lane-signoff-10), and the top's
  sign-off power reads 78.32 mW against 79.84 mW. The layout does not read
  it.
* The lane and the top's layout up to global routing are byte for byte the
  second build's.

The second and third builds changed no RTL. The bench, the equivalence
checks and the mutants ran again in the release's sign-off runs.

6. Closed and open at the release
=================================

6.1 Closed
----------

The items below were closed at release 1.1.

* The Crewkerne-RAST Specification, Interface, Integration and Design Review,
  the last with two review passes of the 52% floorplan.
* The bit-exact reference model (``model/``) and the vectors it writes
  (``tests/cases/``).
* The whole RTL at full size (``rtl/``), frozen at the content of ``rtl/``
  in commit ``335b950`` (Crewkerne-RAST Specification, section 12). Since the
  freeze, an RTL change needs a reason from a report, a review or a failing
  test, named in its commit, and CI judges the bench's line and branch
  coverage at both levels with the sign-off command, at least 90% each. The
  lane's whole run measured 100% of 723 lines and of 272 branches
  (lane-signoff-11).
* The self-checking testbench. Twelve runs pass in Verilator and in the
  four-state simulator.
* Constraints of both levels in the functional and shift modes.
* The top at its 52% start within the specification's outline, with narrow
  channels and a 51.57 um strip, after four attempts with rows in the
  channels and a 43.2 um strip, whose global routes went 10,000 to 17,000
  gcell edges into the routing reserve or over the tracks (record Top
  floorplan 52).
* The top's hold repair. Release 1.0 had 3,458 hold buffers (top-final-4)
  against 7,073 (top-route-1), with FF hold at +13.2 ps (top-signoff-7)
  against the landed +8.8 ps (top-signoff-3, record Top hold 1). Release 1.1
  has 1,883, with the chains ordered by clock leaf and the repair after
  routing at 15.2 ps (1,774 at 15.0 ps in its second build, record Power 2).
* The power recovery of release 1.1: 33.130 mW of sustained standard-cell
  power against release 1.0's 36.252 mW, idle ratio 9.7% and quarter-load
  ratio 29.3% (record Power 2, changes in section 5 of this record).
* Flat timing and the two power figures reconciled with the levels' (records
  Flat timing 1 and Power 1).
* Both levels from RTL to GDS, the lanes' GDS merged into the top's, with
  their whole sign-off runs (excerpts in ``signoff/`` of this folder).
* The project's own checks: four-state after each reset, scan shift through
  every chain, clock-gated share, SLVT share, power ratios, flat timing and
  the floorplan checks, each seen to fail on bad inputs (``make probes``,
  record Own checks: probes on bad inputs).
* The hand-off views (``make handoff``), each checked against the final
  design and each check seen to fail on bad views (runs handoff-1 and
  handoff-probes-1, record Hand-off 1), built again for each build of
  release 1.1 (runs handoff-3, handoff-4 and handoff-5).
* Release 1.1's views and netlists against two traps of the sign-off
  command's corrected closing notes. Every timing view is written with one
  corner loaded, and the fast views carry fast clock-to-output (lane 168 to
  325 ps at FF against 286 to 602 at SS). No clock gate of either level has
  ENA or SE held at a constant, traced back through buffers (``make
  gate-ties``, seen to fail on spoilt netlists by ``make gate-ties-probe``).
  Runs handoff-probes-6 and readings-1, record Timing views by corner, and
  clock gates held open.
* CI (``.ci/run``), green on an empty build folder at ``2451170`` in 13
  minutes beside the release build (run ci-1.1c), with bench, coverage and
  mutants of both levels.

6.2 Open
--------

One row stands in ``signoff/pending``: the lane's starting utilization
(57.83% against 58.01%), a target of release 1.1, with its reason and three
attempts (section 4). The second build's row for the hand-off check of the
lane's timing views (1.036 ps at one pin against the check's 1.0 ps, run
handoff-4) was taken out when release 1.1's build passed that check (run
handoff-5). Its cause stays (section 6.3).

6.3 Weaknesses and checks not made
----------------------------------

The weaknesses known at release 1.1 are listed below.

* Seven mutants survive the bench (lane-signoff-11: three in control logic;
  top-signoff-15: two of all and two in control logic), none of them in the
  new configuration gating. Two only leave a clock gate open
  (``u_link_gate``, ``u_bound_gate``) and so cost power. The testbench is
  locked as released, so no test was added for them. Release 1.0's
  survivors are explained in record Bench mutants.
* The sign-off command's RTL-to-netlist comparison of the lane rests on
  20,000 random cycles for 191 of 11,011 compare points (multiplier
  products; 223 in lane-signoff-8, 227 in lane-signoff-10 and
  lane-signoff-11), not on a proof. The project's own equivalence check
  proves the lane's netlist after scan stitching (``make
  equivalence-rast_lane``) and the routed netlists of both levels (``make
  equivalence_final-LEVEL``, run handoff-1) equivalent to the RTL with
  ``scan_en`` held at 0. The scan path itself is checked by a simulated
  shift, not by a proof, and no test patterns were generated.
* The DRC deck runs on a sample of each die's windows, as the sign-off
  command draws them (36 of 77 in the lane, 157 of 783 in the top,
  make-signoff-1). Windows that the draw did not take were not checked. The
  kit has no antenna rules, so no antenna check was made.
* Flat timing and the power check would not notice a top SPEF cut between
  two nets (a lane SPEF cut so is caught by both).
* Top wires in the 1.674 um channels and on M6 and M7 over the lanes couple
  into the lanes, and no timing view or flat session models that coupling.
* The top's layout is sensitive to the lane's timing views. Trial builds
  whose lane views differed, most with small changes to the top's settings,
  gave the top between 7.1 and 8.4 mW of sustained power, 1,589 to 2,484
  hold buffers and worst setup between +24.5 and +62.5 ps in the layout
  tool (record Power 2, sections 4.3 and 4.6). Release 1.1's top is one such
  build, and a change to the lane that moves its views will give another.
  At the triangle inputs FF hold and SS setup share one window.
* The top prices no power in its placement and repairs. In every trial that
  did, the repair after routing ended short of its hold margin or the clock
  gate of the triangle inputs short of setup, and the cause was not found.
* Sign-off reads the top's SRAM inputs from 1.6 to 3.1 ps below the layout
  tool, depending on the build. The flow's 4 ps of extra hold uncertainty
  there covers what was seen, not a bound.
* The top's sign-off configuration states each lane's power by hand
  (3.16 mW, lane-signoff-10) for its power and drop analyses. Release 1.1's
  second build still stated release 1.0's 3.35 mW there, and a changed lane
  needs the figure stated again.
* The die is within its outline limit by 66 um2 (top-signoff-7), less than
  one row of the strip, so a taller lane would break it.
* The SRAM is the kit's register-file abstract with an own simulation model
  and no layout (each instance is an empty cell in the GDS). Its power and
  timing are estimates.
* The top's timing models cannot hold the max delay that bounds ``rst_n``
  and ``presetn`` to their synchronizers, so those pins read up to 287 ps
  optimistic through the models (311 ps in run handoff-1, 349 ps in
  handoff-3). The models' headers say to time them on the database (runs
  handoff-4 and handoff-5). The lane's TT model was checked for its power,
  not for its timing arcs.
* The layout tool picks the register that port budgets count from on its
  own extraction, and sign-off on its own. The picks differ, and with the
  extractions the top's worst setup reads +48.4 ps in the layout tool and
  in flat timing against +51.6 ps at sign-off, while the lane's input ports
  read up to 1 ps lower at sign-off (record Power 2).
* The lane's threshold recovery swaps only cells off the port paths, the
  clock tree and the registers, and judges slack at SS alone.
* The lane's timing views agree with flat timing within 0.961 ps at their
  worst pin (handoff-5, SS setup at ``u_lane2/scan_out``), close to the
  check's bound of 1 ps. The second build read 1.036 ps at
  ``u_lane2/link_data[65]`` (handoff-4), the first 0.96 ps and release 1.0
  0.81 ps, so a top layout that lengthens a wire from a lane output can take
  the check over its bound again. The cause is given in section 1.4. The
  second build's README, like this record at first, gave the interpolation
  between the model's load points as the cause, which was wrong. The views
  read late at such pins, which is pessimistic for setup and
  optimistic by up to 0.87 ps for hold (second build).
* The pins of both levels moved along their edges from release 1.0, since
  the pin placer orders them by the netlist. A chip floorplan built on
  release 1.0's abstract must read release 1.1's (Crewkerne-RAST
  Integration, section 10).

7. Not run
==========

Release 1.0 was not built again from its commit for release 1.1, and the
first and second builds were not built again for the third. The DRC deck
ran only on the windows that each sign-off run drew. The views were read by
the layout tool's timer alone. The first and second builds were not judged
with the release bars (``--release``).
