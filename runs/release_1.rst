=========================================
Release 1: rebuild from an empty folder
=========================================

A fresh clone of commit ``1aff771`` with an empty build folder was built with
``make`` and judged with ``signoff run --release`` at both levels, the lane
first. ``make`` built both levels from synthesis to GDS, their timing, views,
pictures and own checks, and stopped as expected at the top's floorplan
check on its listed starting-utilization miss (42.09% against 52%).

The rebuilt files equal the signed-off ones byte for byte, so the flow
repeats exactly from the committed files.

=================================  ===============  ==============
File                               SHA-256 (start)  Same as signed
=================================  ===============  ==============
``rast_lane/synth/rast_lane.v``    3af439f245fa     yes
``rast_lane/final/rast_lane.def``  8e94a3702882     yes
``rast_lane/final/rast_lane.gds``  2ce1aa3fa4b6     yes
``rast_top/final/rast_top.v``      87a0d58af10f     yes
``rast_top/final/rast_top.def``    0e8209f1650c     yes
``rast_top/final/rast_top.gds``    fe0ac5f71d0c     yes
=================================  ===============  ==============

The release runs gave the verdicts below. The first lane run read the lane's
GDS while the first ``make`` had not yet written it and failed DRC and LVS on
the missing file, and the first top run then failed levels for want of a
passing lane run. Both were run again on the finished build. The second
runs are lane-release-1 and top-release-1 in the table of runs, and the
first runs were not named.

===========  =====================  ===================================
Level        First run              Second run
===========  =====================  ===================================
lane         FAIL (no GDS yet)      SIGNOFF PASS, 26 passed
top          FAIL (levels only)     SIGNOFF PASS, 29 passed
===========  =====================  ===================================

A second draw of DRC windows (``--seed 2``) on the signed-off layouts of
lane-signoff-2 and top-signoff-3 also passes: 36 of the lane's 77 windows and
162 of the top's 810, with no judged marker. These two runs were not named,
and their commit was not recorded. The two draws may share windows, so
together they cover at least the windows of one draw and not the whole die.
