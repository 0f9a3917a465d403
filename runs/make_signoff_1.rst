====================================================
Make sign-off 1: both levels from a clean checkout
====================================================

``make signoff`` ran in a fresh clone of commit ``ba1ea27`` whose build
folder was an empty folder (run make-signoff-1). It synthesized and laid out
both levels to GDS, ran the sign-off command whole on the lane and then on
the top (runs lane-signoff-4 and top-signoff-7), and ran every own check. It
took 47 minutes on 15 cores. CI ran beside it in a second fresh clone of the
same commit and passed in 14 minutes. The CI runs of this record were not
named in the table of runs.

1. Summary
==========

The summary that the run printed is below.

::

    step                       result           judged   detail
    signoff rast_lane          SIGNOFF PASS     ok
    signoff rast_top           SIGNOFF PASS     ok
    four-state                 pass             ok
    scan-shift                 pass             ok
    gating-share               pass             ok
    vt-share                   pass             ok
    power                      pass             ok
    flat-timing                pass             ok
    check-floorplan-rast_lane  pass             ok
    check-floorplan-rast_top   pass             ok
    sign-off summary: every step passed or is listed in signoff/pending

The lane passed 28 checks, with lock, frozen, macros, antenna, rebuilt,
levels and faults not applicable. The top passed 30, with frozen, antenna,
rebuilt and faults not applicable; its levels check read the lane's run of
the same build, and its record check the figures that top sign-off 6 wrote.
``signoff/pending`` is empty. Excerpts of both runs are in
``signoff/rast_lane_1_0.txt`` and ``signoff/rast_top_1_0.txt``.

2. Rebuilt layouts
==================

The layouts came out byte for byte as those that top sign-off 6 judged in the
working build. The first 16 hex digits of their SHA-256 are listed below.

============================  ================
File                          SHA-256
============================  ================
``rast_lane/final`` GDS       2ce1aa3fa4b6b1b0
``rast_lane/final`` DEF       8e94a3702882e40e
``rast_top/final`` GDS        931e391c5936fd35
``rast_top/final`` DEF        444f6af120714227
``rast_top/final`` netlist    31ea962460d9d063
============================  ================

The lane's GDS is the one that its sign-off runs have passed since commit
``cb75694``.

3. Figures
==========

The main figures of the run are listed below. Timing is at SS for setup and
FF for hold, power at TT on the workload.

==================================  ===============  ===============
Figure                              Lane             Top
==================================  ===============  ===============
Setup                               +44.4 ps         +48.5 ps
Hold                                +15.9 ps         +13.2 ps
Static IR drop                      0.15%            0.62%
Power                               3.35 mW          81.41 mW
Die area                            7,254.3 um2      74,934 um2
Starting utilization                58.01%           51.84%
Aspect                              -                1.090
Channels                            -                1.674 um
Coverage, lines / branches          100% / 100%      99.9% / 99.7%
Mutants, all / control              96.7% / 85.0%    93.3% / 90.0%
DRC windows judged                  36 of 77         157 of 783
LVS nets, shorts / opens            0 / 0            0 / 0
==================================  ===============  ===============

The own checks of the whole design read flat setup +38.3 ps at SS and hold
+15.0 ps at FF, 98.09% of flops behind clock gates, an SLVT share of 11.66%,
and power ratios of 14.4% idle (5.218 of 36.252 mW) and 32.9% at quarter
load (11.918 mW), against the specification's 15% and 40%. Every four-state
reset run ended with no unknown control output, and every scan chain shifted
its pattern through.

4. Second run
=============

The layout scripts named a few options and one command that only the layout
tool has. They moved into a hook of the tool set-up (commit ``62c8721``),
and ``make signoff`` ran again in a fresh clone of that commit with an empty
build folder (run make-signoff-2, lane sign-off 5 and top sign-off 8). It
rebuilt the same layouts byte for byte (the GDS, DEF and netlist digests of
section 2) and printed the same summary, every step passing, in 43 minutes.
CI passed in a second fresh clone of the same commit in 13 minutes.

5. Not checked
==============

The DRC deck ran on the windows that the sign-off command drew. The idle ratio
has 0.6 points to its limit; the new top's clock tree, with 773 buffers
against the 664 of top-route-1, draws more of the idle power. The same build
passed ``signoff run --release`` at both levels afterwards (record
``release_2.rst``).
