====================================================
Release 1.0: sign-off and hand-off from a clean tree
====================================================

Release 1.0 was built from commit ``7f146d5``. A fresh
clone of that commit with an empty build folder ran ``make signoff`` (run
make-signoff-3), then ``make handoff`` (run handoff-2) and ``make
handoff-probes`` (run handoff-probes-2) in the same build, one after the
other. The build was then judged with ``signoff run --release`` at both
levels, the lane first (runs lane-release-3 and top-release-3). CI ran on
the same commit in a clone of its own beside the release (run ci-1.0).

1. Verdicts
===========

The runs gave the results below.

==================  ===================================================  =======  ========
Run                 Result                                               Minutes  Exit
==================  ===================================================  =======  ========
make-signoff-3      lane SIGNOFF PASS (28 passed, lane-signoff-6),       54.5     0
                    top SIGNOFF PASS (30 passed, top-signoff-9),
                    every own check passing
handoff-2           23 views, every check passing                        7.9      0
handoff-probes-2    every check failed each of its bad views             6.2      0
lane-release-3      SIGNOFF PASS with the release bars, 28 passed        16.3     0
top-release-3       SIGNOFF PASS with the release bars, 30 passed        22.6     0
ci-1.0              ``.ci/run`` with an empty home folder, passed        15.3     0
==================  ===================================================  =======  ========

Both layouts came out byte for byte as in make-signoff-1 and -2 (lane GDS
``2ce1aa3f``, top GDS ``931e391c``, top DEF ``444f6af1``), so the sign-off
figures are theirs. Nothing stands in ``signoff/pending``. Every target of
the release's table was closed, with the sign-off of both levels by the
sign-off command and the own checks, and the hand-off views with their
checks.

2. Sign-off figures
===================

The sign-off command's figures of make-signoff-3 are listed below, setup at
SS and hold at FF.

=====  ========  =======  =======  ========  ========  ============  ==============  =================
Level  Setup ps  Hold ps  IR %     Power mW  DRC       LVS           Coverage %      Mutants %
=====  ========  =======  =======  ========  ========  ============  ==============  =================
lane   +44.4     +15.9    0.15     3.35      0         pass          100.0 / 100.0   96.7 / 85.0
top    +48.5     +13.2    0.62     81.41     0         pass          99.9 / 99.7     93.3 / 90.0
=====  ========  =======  =======  ========  ========  ============  ==============  =================

The DRC deck ran on 36 of the lane's 77 windows and 157 of the top's 783.
Excerpts of both runs are in ``signoff/rast_lane_1_0.txt`` and
``signoff/rast_top_1_0.txt`` of this folder.

3. Own checks
=============

``make signoff`` ran every own check after the two sign-off runs, and its
summary judged each as passing. Their figures are listed below.

==========================  =========================================================  ======
Check                       Figure                                                     Result
==========================  =========================================================  ======
flat timing, SS func        setup +38.3 ps, hold +24.4 ps                              pass
flat timing, FF func        setup +152.7 ps, hold +15.0 ps                             pass
flat timing, shift          setup +394.8 ps SS, hold +15.1 ps FF                       pass
power, idle / sustained     5.218 / 36.252 mW = 14.4%, limit 15%                       pass
power, quarter / sustained  11.918 / 36.252 mW = 32.9%, limit 40%                      pass
gated flops                 98.09% of 33,940 (lane 98.10%, top 98.05%), limit 92%      pass
SLVT share                  11.66% of 274,382 cells (lane 12.64%), limit 28%           pass
scan shift                  every chain of both levels                                 pass
four-state after reset      every control output                                       pass
floorplan, lane and top     utilization, keep-outs, pin sides, chains, layers          pass
==========================  =========================================================  ======

The power check gives the top's standard cells 8.755 mW, the eight lanes'
27.496 mW and, with the 21 SRAMs at the specification's assumed 1.2 mW, an
estimate of 61.45 mW in the sustained window.

4. Hand-off
===========

Run handoff-2 passed every check with the figures of run handoff-1 (record
``handoff_1.rst``): top models within 0.86 ps of the database, lane views
within 0.81 ps of flat timing, standalone constraints within 0.001 ps,
abstracts and scan description equal to their references, routed netlists
of both levels equivalent to the RTL. Its manifest names ``7f146d5`` with a
clean tree. The checksums are listed below, and every file is byte for byte
that of handoff-1.

===============================  ==========  ================================================================
File                             Bytes       SHA-256
===============================  ==========  ================================================================
gds/rast_lane.gds                44,897,452  2ce1aa3fa4b6b1b065f973ed3c3a2bf5fa24a17e3cf9feaad1fa6d5a1c953cab
gds/rast_top.gds                 92,603,568  931e391c5936fd35ff1f05c79935ff94bed2fd9ac5cf5a77444b4cae1c7a657d
lef/rast_lane.lef                80,770      80da776ed6e2eafa04c549eeb90abf4dc31a55471b3d8958fc504e2f09ab179d
lef/rast_top.lef                 89,976      ccfab360347b71765609464c85a3a3b73f727626a3633d2e8fe1700e252e7c64
lib/rast_lane_ff.lib             1,329,260   27480922d528d3938813c025444f35d1d6db8e88973ad6c898c9aa2a9a36da3b
lib/rast_lane_ss.lib             1,346,339   8e7ec50b1e2f68b1acd60cb18e97458c7e167e51cf9b2c8af6fae869d74f3e2c
lib/rast_lane_tt.lib             1,353,381   48e673af57e965b7ca78b8d38eb97aed493f51d01e4e0be685440d59e7f3e260
lib/rast_top_ff.lib              1,478,277   b45a4e10ed21c81057350098539b5dffe4bc14f33001b8acc6539c63a36d1467
lib/rast_top_ss.lib              1,510,015   ad7ec87e6746875ca57396df27f3e8d5796e00183f4c8186afa41cb5d3fab241
netlist/rast_lane.v              5,118,030   5369362e3e890f7079018bfd7701d57cba74448b0569e33d889981167ff05cd7
netlist/rast_top.v               3,222,875   31ea962460d9d063a2596692b5b62bd64b801cb267b72771d8eda625638b71d0
scan/rast_top.chains.csv         2,429,104   083e536a635af5bf25ce3ff20bae83be96510b21b1ae8b257ecfa477c0ddbe12
scan/scan_chains.txt             3,940       14b265e567df2c8c6f6066fd7d52b87cc6ef475d26a79e084e98a00789449e37
sdc/rast_lane.func.ff.sdc        5,014       5e82553fbc07764a123236ddc2e6ea6343b0974b73d33e1462724b6d194bcbe9
sdc/rast_lane.func.ss.sdc        5,244       591242d15efff843de1b4bf7791ed0a351f712817865c6a8b8b2aa269efcaaa0
sdc/rast_lane.shift.ff.sdc       3,845       7a7f2fcdd97655217b0c00de1b3bc0b43ae966ff48a41d810143d6fae0e44b54
sdc/rast_lane.shift.ss.sdc       3,961       0e75459a0a4f4f59d13cc0b39ca0cfe99a5bb7e0a7036038ebdcc49429fa41b6
sdc/rast_top.func.ff.sdc         9,547       5728e1a0fac529062460e8e9c7e716245a17bd358565b22dee7b224ebc9090d9
sdc/rast_top.func.ss.sdc         11,242      11045f6f5400db729c52187f78e3f6a20da594beab54988c6521d023cff4e1c2
sdc/rast_top.shift.ff.sdc        7,777       14ee78a7e1b4ca4cb8d8daa048489d1dd968c9f37a3eef998c6fa66f710a647d
sdc/rast_top.shift.ss.sdc        9,505       85d8ff7e56ddabc66927cec8a515beeb8b03b55424c350167a330d6be34dbcaf
spef/rast_lane.spef              32,963,831  0ad10c276779af1f419812cd61d42cd52df31b282c1f5347e379dd3a742da3f5
spef/rast_top.spef               59,870,377  c46046d1941f0005cf6c85e37fd9559274e43c971f5ec13f8b11c8f0ea60028b
===============================  ==========  ================================================================

5. Building the release again
=============================

Release 1.0 stays buildable from its commit with the same tools, in a
worktree of its own:

::

    git worktree add ../rast-1.0 7f146d5
    cd ../rast-1.0
    make signoff && make handoff

Its ``runs/signoff.csv`` holds release 1.0's figures, so the record check of
the sign-off command compares against them. The commits between release 1.0
and the first change of release 1.1 (``c5a8514``) touch only the README,
``doc/`` and ``runs/``.

6. Not run
==========

The DRC deck ran only on the windows that each sign-off run drew. The views
were read by the layout tool's timer alone, and no other chip-level tool
read the abstracts or models. The weaknesses listed in the README of commit
``7f146d5`` stand as they were.
