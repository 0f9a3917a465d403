==========================================
Top floorplan 52: attempts at a 52% start
==========================================

The specification asks the top to start at 52% of the core outside the lanes
and holds its outline to 75,000 um2. The landed top (runs top-place-2 and
top-route-1) started at 42.09% on a die of 78,612 um2. Its 5.13 um channels
between lane columns held 3,200 um2 of core without rows, and the strip of
54.81 um held the rest. Five floorplans were taken through placement, the
clock tree and global route, each from the committed RTL with the layout flow
of its commit plus the settings named below. Cells and area are the top's own,
lanes excluded. Setup and hold are the layout tool's, at SS and FF, with
estimated wires until routing.

1. Attempts
===========

A1 to A3 keep rows in the channels and reshape the lane to a core aspect of
1.62 (67.392 x 107.730 um, 7,260 um2), so that the die stays near 1.1:1 with
5.18 um channels. The strip then comes to 43.20 um, capped by the outline.
A4 keeps the signed-off lane and makes the channels as narrow as the lanes'
keep-outs allow, so that their core goes to the strip.

======  ==================================================================
Run     Floorplan
======  ==================================================================
A1      Mirrored SRAM pairs sharing one 4 um pin space (row 229.8 um), rows
        in the channels within 40 um of the strip, M5 straps at 2.7 um so
        that every channel row has one
A2      A1 with single upright SRAMs and 2 um pin spaces (row 217.7 um)
A3      A1 with each lane column's SRAM pairs under the column and the input
        FIFO between columns 1 and 2, channel rows within 50 um, placement
        density 0.65 (a change of the floorplan script that was not kept)
A1b     A1 with the row centred, channel rows within 50 um, density 0.65
        and the hold changes of record ``top_hold_1.rst``
A4      Signed-off lane, channels of 1.67 um without rows, strip 51.57 um,
        single upright SRAMs with 4 um pin spaces as landed (row 260.1 um),
        centred, M5 straps at 5.4 um, density 0.65, hold changes
======  ==================================================================

The figures below come from each run's stage reports. A1, A2, A3 and A1b are
runs top-fp-a1, -a2, -a3 and -a1b in the table of runs, and the commit of the
flow that each started from was not recorded. A4 is run top-final-2 at commit
``b167367`` (SRAM lead 50 ps, hold repair after routing). Its first run with
a 60 ps lead and no repair after routing ended at +61.0 ps setup and +7.3 ps
FF hold with 2,880 hold buffers; that run was not named, and its commit was
not recorded.

===========================  ==========  ==========  ==========  ==========  ===========
Figure                       A1          A2          A3          A1b         A4
===========================  ==========  ==========  ==========  ==========  ===========
Die um2 (aspect)             74,985      74,985      74,985      74,985      74,934
                             (1.102)     (1.102)     (1.102)     (1.102)     (1.090)
Strip um                     43.20       43.20       43.20       43.20       51.57
Start utilization            52.13%      52.13%      52.30%      52.21%      51.85%
Placed cells                 17,663      18,155      21,990      21,569      16,228
Placed area um2              2,835       2,847       3,265       3,303       2,723
Placed setup ps              +2.6        +6.2        +9.2        -4.3        +109.5
Hold buffers after tree      3,213       2,969       1,552       1,943       1,873
Setup at global route        -25.5       -44.2       -48.3       stopped     +50.7
Hold FF at global route      +5.9        -55.3       -10.5       stopped     -3.7
Register spread SS/FF ps     89 / 65     164 / 128   171 / 127   stopped     106 / 69
Hold buffers, global route   5,957       8,459       2,895       stopped     3,122
Edges over tracks            0           0           0           3           0
Edges into the reserve       10,301      11,056      16,875      n/a         51
Detailed route               stalled     not run     not run     not run     clean
===========================  ==========  ==========  ==========  ==========  ===========

Placed setup and setup at global route include the layout's own scan-enable
constraint, which set the global-route figure of A1 to A3. Without it, A1
had +42.7 ps, A2 -24.2 ps (``tri_valid``) and A3 +15.7 ps. A1 and A2
counted hold buffers by the flow's earlier rule, which also took five APB
registers, and the table gives their counts less those five. A1's detailed
route went from 11,120 to between 26 and 100 violations and stalled near 50
over 27 iterations, every violation at x 180 to 220 um, so it was stopped.
The landed layout's global route (run top-route-1) had 74 edges into the
reserve and its detailed route closed in 7 iterations.

2. Cause
========

Where a cut crosses the SRAM row, only M6 runs east to west over the SRAMs,
and the two logic bands carry M2 and M4. A 43.2 um strip offers about 990
such tracks, 755 after the routing reserve. In A1 1,555 to 1,841 nets crossed
the cuts at x 200 to 250 um, 1,100 to 1,450 of them with every pin in the
strip: the broadcast (304 bits) to the eastern column copies and the head
beats of the output FIFOs (eight times 129 bits) to the drain at the east end.
The router kept them in the strip rather than take M6 over the lanes. The
congestion also pulled the clock routes about, so the top registers' clock
spread grew by 27 to 100 ps at global route, and hold repair grew with it.
Mirrored pairs (A1) crowd 420 connected pins into one pin space, and the
narrower pin spaces of A2 did no better. Putting the input FIFO in the middle
(A3) shortened the links but added the triangle data and the backward
broadcast to the western cuts.

Channel rows are no gain either. At 52% the core outside the lanes is fixed,
so every row in a channel is strip that the buses lose. A4 turns this round:
with the lane as signed off and channels of 1.67 um, the strip is 51.57 um,
its bands 8.9 and 9.0 um, and the same cut holds at most 1,172 nets against
about 1,140 tracks after the reserve, the rest finding room over the lanes.
Its global route went 51 edges into the reserve, and its detailed route was
clean after 7 iterations, as the landed layout's was.

3. Pictures
===========

Each picture shows the cells at global route of one attempt, drawn by
``scripts/placement_map.py`` from the stage's DEF, with the lane abstract and
the SRAM LEF for the macros' sizes: lanes light green, SRAMs light blue,
flops blue, hold buffers red, other cells black. A4's picture is made again
from a build by ``python3 scripts/placement_map.py
build/rast_top/8_groute.def doc/images/floorplan/top_a4_groute.png --lef
build/rast_lane/views/rast_lane.lef --lef`` and the SRAM's LEF in the kit.

====================================  ==========================================
Attempt                               Picture
====================================  ==========================================
A1                                    ``doc/images/floorplan/top_a1_groute.png``
A2                                    ``doc/images/floorplan/top_a2_groute.png``
A3                                    ``doc/images/floorplan/top_a3_groute.png``
A4                                    ``doc/images/floorplan/top_a4_groute.png``
====================================  ==========================================

4. Not checked
==============

A1 to A3 were not taken to sign-off, and A2 and A3 not to detailed routing.
A1b stopped at global route on 3 gcell edges over their tracks. The lane of
A1 to A3 was routed (setup +31.7 ps, FF hold +13.2 ps in the layout tool) but
not signed off, and that run was not named and its commit not recorded.
A3's script change is not in the repository.
