====================================================
Release 1.1: sign-off and hand-off from a clean tree
====================================================

Release 1.1 was built from commit ``4d1a3ad``. A fresh clone of that commit
with an empty build folder ran ``make signoff`` (run make-signoff-4), then
``make handoff`` (run handoff-3), ``make measure`` (run measure-1.1) and
``make handoff-probes`` (run handoff-probes-3) in the same build, one after
the other. CI ran on the same commit in a clone of its own beside the
release (run ci-1.1). What changed since release 1.0, and why, is in record
``power_2.rst``.

1. Verdicts
===========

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

2. Sign-off figures
===================

The sign-off command's figures of make-signoff-4 are listed below, setup at
SS and hold at FF.

=====  ========  =======  =======  ========  ========  ============  ==============  =================
Level  Setup ps  Hold ps  IR %     Power mW  DRC       LVS           Coverage %      Mutants %
=====  ========  =======  =======  ========  ========  ============  ==============  =================
lane   +56.3     +16.2    0.15     3.25      0         pass          100.0 / 100.0   100.0 / 85.0
top    +51.1     +13.3    0.60     80.91     0         pass          99.9 / 99.8     93.3 / 90.0
=====  ========  =======  =======  ========  ========  ============  ==============  =================

The DRC deck ran on 36 of the lane's 77 windows and 157 of the top's 783.
Excerpts of both runs are in ``signoff/rast_lane.txt`` and
``signoff/rast_top.txt`` of this folder, and those of release 1.0 in
``signoff/rast_lane_1_0.txt`` and ``signoff/rast_top_1_0.txt``.

3. Own checks
=============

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

4. Hand-off
===========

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

5. Not run
==========

Release 1.0 was not built again from its commit in this session. The
DRC deck ran only on the windows that each sign-off run drew. The views were
read by the layout tool's timer alone.
