==============================
Top placement 2: committed RTL
==============================

The top was placed by ``make place-rast_top`` at commit ``0b1ba08`` from an
empty build folder (run top-place-2), with the lane views of lane placement 2
and the RTL whose long paths were shortened after top placement 1 (counters
in halves, one-hot drain select a copy per slice, a broadcast copy per lane
column). Top placement 1 is run top-place-1, which has no commit.

=============================  ==================  ==================
Figure                         Top placement 1     Top placement 2
=============================  ==================  ==================
Synthesized cells (own)        8,949               10,871
Placed cells (own)             14,488              15,525
Die                            292.5 x 259.7 um    296.2 x 265.4 um
Aspect                         1.126               1.116
Strip, channels                52.4 um, 5.4 um     54.8 um, 5.1 um
Starting utilization           41.8%               42.09%
Worst setup slack              -200.0 ps           +181.9 ps
Worst setup, without scan_en   -25.2 ps            +181.9 ps
Worst hold (ideal clocks)      -7.9 ps             -8.0 ps
Die above route capacity       0.9%                0.5%
=============================  ==================  ==================

The worst setup path is now ``scan_en`` into a lane pin, which the lane's view
gives 400 ps of setup. The floorplan check passed every item but one: all ten
chains trace through their lanes or registers, 69 synchronizer groups stay in
order, lane pins face the strip, channels are 5.13 um, and the outline is
1.116. It misses the starting utilization, 42.09% against 52%, which stands
in the pending list.

The global route's tightest spot is at the pin columns of the output-FIFO
SRAMs of lane columns 2 and 6 (112% of what detailed routing can fill). Not
checked here: clock trees, hold repair and detailed routing.
