=================================
Lane placement 1: 56-bit row step
=================================

The first placement of the lane (``TILES_PER_CYCLE`` = 2, RTL as first
written) ran synthesis, floorplan at 58% utilization, scan swap, power grid,
global placement, scan stitch, repair and legalization. Worst slack at the
slow corner with OCV, uncertainty and scan flops, ideal clocks, was -28.5 ps
(TNS -107.8 ps), inside the -44 ps bound but with no room for the clock tree.

The failing paths all ended in the walker's next-row origin registers: the
56-bit step ``g_function[k].next_row`` added ``8B`` to the row origin and
selected between the step and a fresh origin in the same cycle. The walker
was changed to compute the next row's origin a cycle ahead, so the select
lands on a registered sum. The same netlist flow then gave the figures below.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
Worst setup slack            -28.5 ps    +18.4 ps
TNS                          -107.8 ps   0
Synthesized cells            26,399      26,399
Placed cells                 27,748      27,748
Starting utilization         57.90%      57.90%
===========================  ==========  ==========

The worst path afterwards ran from the walker's ``remaining`` count through
the send decision into the emitter's 8-bit credit counter (+18.4 ps). The
first run is lane-place-1 in the table of runs, and the second was not
named. Both runs predate the first commit of the RTL, so neither has a
commit. Hold was not judged (ideal clocks).
