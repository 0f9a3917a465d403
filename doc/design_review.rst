============================
Crewkerne-RAST Design Review
============================

The architecture plan was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the hazards of the
design itself. Findings R1 to R10 come from that review and S1 to S5 from a
second pass over the revised plan. Every finding led to a change of the plan,
and no target was relaxed. The Crewkerne-RAST Specification carries the fixes.


===========
1. Findings
===========

The findings, their fixes and the runs that cover them are listed below.
Testbench runs are named by the plusarg that selects them, and layout runs by
their name in the table of runs.

+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| ID  | Failing case                             | Severity | Fix, or reason for none            | Covered by                   |
+=====+==========================================+==========+====================================+==============================+
| R1  | With ``rst_n`` held low and no traffic,  | serious  | Every clock-gate enable includes   | ``+test=reset_core``, and    |
|     | the root clock gate of a lane stays      |          | the synchronous reset, and the     | the four-state simulation    |
|     | closed. The registers behind it never    |          | reset pulse covers one open gate   | after reset with no unknown  |
|     | see the synchronous reset, so            |          | edge (Specification, section 6.3). | on ``tri_ready``,            |
|     | ``link_valid``, the credit counter and   |          |                                    | ``out_valid``, ``pready`` or |
|     | then ``out_valid`` stay unknown.         |          |                                    | any ``link_valid``.          |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| R2  | A one-tile triangle returns its five     | serious  | The ``tri_wake``, ``link_credit``  | ``+test=sparse``,            |
|     | link credits 3 to 7 cycles after its     |          | and configuration port registers   | ``+test=backpressure``, and  |
|     | beats, when the root gate of the lane    |          | and the link credit counter run on | an assertion that every lane |
|     | has closed, and they are lost. After 25  |          | the ungated clock of the lane.     | holds 128 credits whenever   |
|     | to 42 sparse triangles the lane runs out |          |                                    | the engine is idle.          |
|     | of credits within a record and the drain |          |                                    |                              |
|     | waits forever.                           |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| R3  | Toggle crossings lose step when one      | serious  | Four-phase request and acknowledge | ``+test=reset_core`` and     |
|     | domain resets alone. After an odd number |          | levels that reset to 0, a request  | ``+test=reset_apb``, at both |
|     | of APB writes, ``presetn`` alone flips   |          | only while the synchronized        | handshake parities, with an  |
|     | the request toggle and the core applies  |          | acknowledge is 0, and ``pslverr``  | access in the first cycle    |
|     | reset values that were never written. A  |          | for an access that needs the core  | after each reset.            |
|     | core reset during a read fakes the       |          | while it is in reset.              |                              |
|     | acknowledge.                             |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| R4  | A lane-enable change that waits for an   | serious  | Dispatch pauses and the switch     | ``+test=apb``, with the      |
|     | idle engine can hang. Enables 0x00, then |          | happens once lanes and output      | 0x00, 200-triangle, 0xFF     |
|     | 200 triangles fill the input FIFO, and a |          | FIFOs are empty, the input FIFO    | sequence and a write of 0x7F |
|     | write of 0xFF waits for an idle engine   |          | not counted. All lanes disabled is | in mid-run.                  |
|     | that never comes. In sustained traffic a |          | legal.                             |                              |
|     | write of 0x7F never takes effect.        |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| R5  | A zero w fits no class. With w = (0.1,   | serious  | Classification on the converted w. | ``+test=edge``, with +0, -0, |
|     | 100, 100) and x1 = 4.0e5 the largest     |          | All above zero is bounded, all at  | a denormal w, the 0.1/100    |
|     | unbiased exponent is 18, w0 converts to  |          | or below zero is rejected, and any | triangle and a tiny w with   |
|     | 0 with a positive FP32 sign, and the     |          | other triangle is external. The    | large x.                     |
|     | projection divides by zero. A projection |          | projection is clamped to tiles 0   |                              |
|     | can also leave the tile range.           |          | to 2047.                           |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| R6  | The edge origins were taken before the   | serious  | Setup runs conversion, then the    | ``+test=workload``, with a   |
|     | region was known, so a one-tile triangle |          | cofactors alongside the projection | stretch near the far corner  |
|     | near pixel (10004, 5004) would be        |          | and region, then the determinant,  | of a full-size scissor box.  |
|     | stepped from the scissor corner for      |          | polarity and class, then the       | It measured                  |
|     | about 1,250 cycles against 40. The       |          | origin products at the first tile  | ``accept_interval_cycles``   |
|     | product count left out the determinant.  |          | of the region, and hands over to   | 4.999 against 5.0 at commit  |
|     |                                          |          | the walk. It takes 20 cycles from  | ``0b1ba08``.                 |
|     |                                          |          | the input register load, within    |                              |
|     |                                          |          | the budget of 35 (Specification,   |                              |
|     |                                          |          | section 7.4).                      |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| R7  | With the scissor right edge at x = 1365, | serious  | The walker compares the pixel span | ``+test=edge``, with scissor |
|     | tile column 170 (pixels 1360 to 1367)    |          | of each tile with the scissor box, | edges at x1 = 1365 and x0 =  |
|     | passes every edge and is sent full,      |          | never marks a cut tile full, and   | 100.                         |
|     | although pixels 1366 and 1367 lie        |          | sends the span.                    |                              |
|     | outside the box.                         |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| R8  | The outline did not close. Rows of 87,   | serious  | Lanes sized from their synthesized | The floorplan check of run   |
|     | 42 and 87 um gave 216 um against 225 um, |          | area at 58% (69.606 x 104.220 um), | top-place-2, with the        |
|     | the top registers alone took most of its |          | a strip sized for the top's cells  | hold-buffer room of the      |
|     | 1,540 um2, and the SRAM hold buffers     |          | after repair and the SRAM hold     | 1,680 SRAM inputs. Aspect    |
|     | were left out, so the top started 5 to 9 |          | buffers (54.81 um), and a die of   | 1.116 and channels of 5.13   |
|     | points over 52%.                         |          | 296.19 x 265.41 um (Specification, | um passed. The start of      |
|     |                                          |          | section 9).                        | 42.09% missed 52% until the  |
|     |                                          |          |                                    | floorplan of section 2       |
|     |                                          |          |                                    | (51.84%, run top-final-4).   |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| R9  | The routing layers contradicted the kit. | minor    | East-west buses on M6 and M4,      | The floorplan check of pin   |
|     | M5 and M7 run north to south, so the     |          | south pins on M7, M5 only in       | layers, and the global route |
|     | east-west buses could not use them, and  |          | channels, and a track count for    | of the top with lane         |
|     | south pins on M5 would land on lane      |          | each cut (Specification, section   | abstracts. Run top-place-2   |
|     | obstructions.                            |          | 8.4).                              | left 0.5% of the die above   |
|     |                                          |          |                                    | detailed-route capacity,     |
|     |                                          |          |                                    | tightest 112%.               |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| R10 | ``tri_ready`` is still 1 in the first    | minor    | The port handshake registers are   | ``+test=reset_core``, and an |
|     | reset cycle, so a triangle offered then  |          | cleared by either synchronizer     | assertion that no handshake  |
|     | is accepted while the input register     |          | stage.                             | completes at an edge where   |
|     | resets, and it is lost. ``pready`` has   |          |                                    | the internal reset is        |
|     | the same window.                         |          |                                    | asserted.                    |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| S1  | The plan fixed no pixel grid and took    | serious  | x/w and y/w in [-1, 1] span a      | ``+test=edge``, against the  |
|     | the w signs from FP32. The model and the |          | fixed 16,384-pixel grid, applied   | reference model.             |
|     | RTL could scale the edge functions       |          | to the converted integers as a     |                              |
|     | differently, and a vertex at x/w = 0     |          | power-of-two scale and offset in   |                              |
|     | could land in tile 1023 or 1024.         |          | the projection and the edge        |                              |
|     |                                          |          | functions. Classification and      |                              |
|     |                                          |          | projection use the converted w.    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| S2  | The port handshake registers were        | serious  | A three-flop synchronizer whose    | ``+test=reset_core``,        |
|     | cleared from the first synchronizer      |          | stage 1 drives only stage 2. The   | ``+test=reset_apb``, and the |
|     | stage, which can be metastable.          |          | port registers clear from stage 2  | clock-domain crossing check  |
|     | ``tri_ready``, ``out_valid`` or          |          | or 3.                              | of the sign-off run.         |
|     | ``pready`` could then resolve            |          |                                    |                              |
|     | differently from the logic that counts   |          |                                    |                              |
|     | the transfer.                            |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| S3  | Scissor and cull writes had no switch    | serious  | One CONTROL write commits scissor, | ``+test=cull``, which holds  |
|     | point. A scissor write during a walk     |          | cull and enables together at the   | triangles in the input FIFO  |
|     | clips some tiles of a triangle to the    |          | drained switch point. Triangles    | while a commit waits, then   |
|     | old box and the rest to the new one, and |          | still in the input FIFO use the    | commits scissor and cull     |
|     | a cull write changes triangles already   |          | new values.                        | changes between batches.     |
|     | in the lanes.                            |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| S4  | The static IR-drop analysis of the top   | serious  | The drop analysis of the top takes | The static IR-drop check of  |
|     | counted its own cells and the 21 SRAMs   |          | each lane instance as a load, from | the top in its sign-off run, |
|     | only. The eight lanes draw their current |          | the power of the lane's            | from run top-signoff-2 on.   |
|     | through the grid of the top, so the top  |          | typical-corner view in the flow    |                              |
|     | could pass its 2.0% share while the drop |          | and from the lane's own workload   |                              |
|     | at the lane straps is larger.            |          | power at sign-off (Specification,  |                              |
|     |                                          |          | section 8.5).                      |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| S5  | A walked triangle that touches no tile   | serious  | A plane record without tiles is    | ``+test=edge``, with plane   |
|     | sends only its plane record. No beat     |          | legal. The emit stage holds its    | records without tiles.       |
|     | carries last, so the drain waits on that |          | newest beat and marks plane beat 3 |                              |
|     | lane forever.                            |          | last when no tile follows.         |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+

S1, S2, S3 and S5 are fixed in the RTL and covered by the testbench runs
named. S4 is handled in the flow, and the top's sign-off configuration gives
each lane the power of the lane's own sign-off run (3.35 mW, run
lane-signoff-1, in release 1.0; 3.16 mW, run lane-signoff-10, in release
1.1). The first whole sign-off run of the top (top-signoff-1) passed its
drop check before that setting, with the lanes' Liberty power only, so it
does not cover S4. The runs from top-signoff-2 to top-signoff-13 load each
lane with 3.35 mW, those from top-signoff-14 on with 3.16 mW, and their
worst drop is in the table of runs.

The review found these sound: the rounding headroom and the 36-bit and 56-bit
widths, the acceptance schedule (setup at edge 5 against 8), three edges from
an output FIFO head to the pins against 5, the 21 SRAMs, the throughput
arithmetic (exactly 1.0 beat per cycle, with no margin), the port budgets net
of uncertainty, about 500 lane pins against the M5 edge of the lane, the
IR-drop split, the power ratios and the scan chain lengths. The measured
figures for these items are given in the Crewkerne-RAST Specification,
sections 7, 9 and 10.

In release 1.1 the configuration port registers of R2 sit behind four clock
gates of their own on the ungated clock, which open whenever a port differs
from its register. The fix of R2 holds: no configuration change waits for
the root gate (Specification, section 8.6).


===========================
2. Floorplan at 52 per cent
===========================

The top first started at 42.09% of its core outside the lanes on a die of
78,612 um2 (run top-place-2), against the specification's 52% and 75,000 um2.
The change of floorplan that meets both was reviewed in two passes by working
concrete cases through it: area and pin counts, SRAM pin access, the east-west
buses over M6 and M7, clock balance and the power grid. Findings F1 to F10
come from the first pass, on a strip of 43.2 um with rows in 5.2 um channels
and mirrored SRAM pairs (attempt A1 of the record
``runs/top_floorplan_52.rst``). G1 to G11 come from the second pass, on the
floorplan that was kept (A4): the signed-off lane, channels of 1.67 um without
rows and a strip of 51.57 um. The figures of attempts A1 to A3 come from runs
top-fp-a1 to top-fp-a3, whose starting commit was not recorded, and those of
A4 from run top-final-2 at commit ``b167367``, unless a finding names another
run.

The findings of the first pass are listed below. The floorplan that was kept
answers F1, F2, F4, F6, F9 and F10 by its shape.

+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| ID  | Failing case                             | Severity | Fix, or reason for none            | Covered by                   |
+=====+==========================================+==========+====================================+==============================+
| F1  | Where a cut crosses the SRAM row only M6 | serious  | The channels' core goes to the     | Global route of A4: 51 edges |
|     | runs east to west over the SRAMs. A      |          | strip, which grows to 51.57 um and | into the reserve, none over  |
|     | 43.2 um strip offers about 990 tracks    |          | about 1,140 tracks after the       | the tracks; detailed route   |
|     | there, 755 after the reserve, while      |          | reserve. At most 1,172 nets cross  | clean in 7 iterations.       |
|     | 1,555 to 1,841 nets cross the cuts at x  |          | one cut of A4.                     |                              |
|     | 200 to 250 um. Global route went 10,301  |          |                                    |                              |
|     | edges into the reserve (landed layout,   |          |                                    |                              |
|     | top-route-1: 74).                        |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| F2  | The plan routes the FIFO head beats to   | serious  | The strip is sized for the buses   | As F1. Specification,        |
|     | the drain on M6 over the lane rows. The  |          | (F1), and the specification's      | section 8.4, now states the  |
|     | router keeps them in the strip, since    |          | track table no longer counts on    | router's share.              |
|     | every pin is there: overflow over the    |          | the lanes' M6.                     |                              |
|     | lanes stays within 8 um of the strip.    |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| F3  | Each lane's output-FIFO pair stands 6 to | minor    | Tried in A3 (pairs under their     | Record                       |
|     | 61 um east or west of its lane, about    |          | lanes, input FIFO in the middle),  | ``runs/top_floorplan_52.rst``|
|     | 27 to 31 mm of link wire in the strip.   |          | whose cuts in the west then took   | (A3).                        |
|     |                                          |          | the triangle data and the backward |                              |
|     |                                          |          | broadcast: 16,875 edges into the   |                              |
|     |                                          |          | reserve. The links' length is      |                              |
|     |                                          |          | accepted.                          |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| F4  | A mirrored pair puts 420 connected pins  | serious  | Each SRAM keeps a 4 um pin space   | Detailed route of A4, clean. |
|     | (data, addresses, enables, clocks and 64 |          | of its own, as in the routed       |                              |
|     | tied mask pins each) into one pin space, |          | landed layout.                     |                              |
|     | about 38 M5 tracks for 210 pins on each  |          |                                    |                              |
|     | side.                                    |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| F5  | The rows hold 4,870 um2 against the      | serious  | A4 has 5,124 um2 of rows, filled   | Stage reports of A4; G1 and  |
|     | 5,637 um2 that the floorplan's 70% rule  |          | to 63% after routing. Run          | G2.                          |
|     | asks. At global route they are 75% full, |          | top-final-4 has 3,458 hold         |                              |
|     | the west end 93% and one channel 96%.    |          | buffers against the landed         |                              |
|     |                                          |          | layout's 7,073 (top-route-1).      |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| F6  | The SRAM row snapped down to a 2.16 um   | minor    | The row is centred on the M4 grid  | Floorplan of A4: bands of    |
|     | grid and sat 1.3 um low, with 9 rows in  |          | alone.                             | 8.94 and 9.03 um.            |
|     | the south band and 18 in the north.      |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| F7  | M5 straps at 2.7 um stand in line with   | minor    | A4 has no channel rows and its M5  | Detailed route of A4, clean. |
|     | 235 of the 2,000 pins of the south lanes,|          | straps are back at 5.4 um: 149     |                              |
|     | which must then leave on M6.             |          | pins a row, which route.           |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| F8  | The top registers' clock spread grows    | minor    | Hold repair pads only missed ends  | ``runs/top_hold_1.rst``      |
|     | from 62 to 89 ps (SS) at global route,   |          | and repeats on extracted wires;    |                              |
|     | and hold buffers from 3,213 to 5,957.    |          | hold buffers fall to 3,458 in all  |                              |
|     |                                          |          | (top-final-4). The spread still    |                              |
|     |                                          |          | grows (G6).                        |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| F9  | The layout's own scan-enable constraint  | minor    | Not a sign-off path. In A4 it is   | Stage reports of A4.         |
|     | misses by 25.5 ps at global route and    |          | +166.9 ps at global route.         |                              |
|     | hides the functional figure.             |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| F10 | The outline leaves 15 um2 under the      | minor    | A4 leaves 66 um2, less than one    | Sign-off goal                |
|     | limit, and a lane one row taller would   |          | strip row. The strip is derived    | ``die_area_um2`` of the top. |
|     | break it.                                |          | from the lane's size at each       |                              |
|     |                                          |          | floorplan, and the outline limit   |                              |
|     |                                          |          | caps it.                           |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+

The findings of the second pass are listed below.

+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| ID  | Failing case                             | Severity | Fix, or reason for none            | Covered by                   |
+=====+==========================================+==========+====================================+==============================+
| G1  | The west end of the strip is 6.1 um wide | minor    | None. The worst path ends there    | Sign-off timing of the top.  |
|     | and 96% full at global route, with 297   |          | with +50.7 ps at global route, and |                              |
|     | APB cells. 91 of the 320 input registers |          | the route is clean.                |                              |
|     | move into the bands.                     |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| G2  | The rows (5,124 um2) miss the            | minor    | The rule's growth of one half and  | Specification, section 9.3.  |
|     | floorplan's own rule of 5,637 um2, and   |          | its 612 um2 of SRAM hold buffers   |                              |
|     | the floorplan only prints the miss.      |          | came from the landed layout. The   |                              |
|     |                                          |          | routed top fills 63% of the rows.  |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| G3  | The 1.67 um channels leave six slivers   | minor    | None. Every shape is connected and | Detailed route of A4 and the |
|     | of row with end caps only, and four M5   |          | the route is clean.                | DRC of the top's sign-off    |
|     | strap stubs reach up to 1.47 um into     |          |                                    | run.                         |
|     | them.                                    |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| G4  | 149 of the 2,000 lane pins of a row lie  | minor    | None needed.                       | Detailed route of A4, clean. |
|     | within 0.112 um of a band M5 strap.      |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| G5  | The grid generator dropped 52 VSS vias   | sound    | None needed: many vias remain on   | IR drop of the top's         |
|     | between the top's M6 and the south       |          | every strap.                       | sign-off run.                |
|     | lanes' M5 straps.                        |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| G6  | The top registers' clock spread still    | minor    | Hold is repaired again on          | ``runs/top_hold_1.rst``      |
|     | grows from 64.8 to 105.9 ps (SS) at      |          | extracted wires after routing.     |                              |
|     | global route, and FF hold is -3.7 ps     |          | Stitching the top's chain by clock |                              |
|     | there.                                   |          | leaf was not tried.                |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| G7  | The SRAM lead of 50 ps at SS is 31 ps at | sound    | None needed.                       | Sign-off hold at FF.         |
|     | FF; the lanes sit 3.5 ps (SS) and 7 ps   |          |                                    |                              |
|     | (FF) behind the top registers.           |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| G8  | The output-FIFO pairs stand 6 to 59 um   | minor    | As F3.                             | As F3.                       |
|     | from their lanes, about 26.4 mm of link  |          |                                    |                              |
|     | wire.                                    |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| G9  | At most 1,172 nets cross one cut, and    | sound    | None needed.                       | As F1.                       |
|     | the router keeps about 70% of them in    |          |                                    |                              |
|     | the strip, not the 34% of the plan's     |          |                                    |                              |
|     | table. The strip has about 1,140 tracks  |          |                                    |                              |
|     | after the reserve.                       |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| G10 | 199 top nets route in the channels, and  | minor    | None. The lanes' views carry no    | Listed as a weakness in the  |
|     | top wires cross the lanes on M6 and M7.  |          | coupling from the top, which       | README.                      |
|     | Their coupling into the lanes is in no   |          | flat timing does not see either.   |                              |
|     | lane timing view.                        |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+
| G11 | The specification's band figures and     | minor    | Updated with the floorplan.        | Specification, sections 8    |
|     | the pending list still describe the old  |          |                                    | and 9.                       |
|     | floorplan.                               |          |                                    |                              |
+-----+------------------------------------------+----------+------------------------------------+------------------------------+

The second pass found these sound: the outline (74,934 um2, aspect 1.090),
the starting utilization of 51.85% as counted, the lane's 500 pins and the
top's pins on their edges and layers, each SRAM's pin space with about 83 M5
tracks and no strap, the grid (every shape connected, drop at placement
1.26% against 2.0%), and the floorplan check, which passes every item.


=====================================
3. Release 1.2, TRI_CULL by ECO
=====================================

The plan of the ECO that adds TRI_CULL (Crewkerne-RAST Specification,
section 13) was reviewed on its own, against the requirements and the
specification, with concrete cases: a core reset in mid-traffic, a read in
the first cycle after each reset, a drop beat and a read at one edge, the
counter's wrap, and the netlist changes. Its findings E1 to E19 are listed
below with the tests and runs that cover them. E2 and E3 changed the plan
before the RTL patch and the ECO script were written.

+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| ID    | Failing case                               | Severity   | Fix, or reason for none              | Covered by                     |
+=======+============================================+============+======================================+================================+
| E1    | Counter wrap: after 2^32-2 rejected and 5  | minor      | The interface states the relations   | Wrap bench rast_cull_wrap_tb   |
|       | culled triangles, TRI_DROP reads 3 and     |            | modulo 2^32 and bounds TRI_CULL <=   | (0xFFFFFFFF to 0 to 3, two     |
|       | TRI_CULL 5, so TRI_CULL <= TRI_DROP and    |            | TRI_DROP to fewer than 2^32 drops    | rejected leave 3).             |
|       | TRI_DROP less TRI_CULL as the rejected     |            | since the core reset (Interface,     |                                |
|       | count fail once TRI_DROP wraps.            |            | section 8).                          |                                |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E2    | The plan named the event as the counter    | serious    | Both counter gates also open on the  | +test=reset_core reads 0 after |
|       | gates' only enable. Cull 3 triangles, go   |            | core reset, as the other counters'   | each core reset; a trial with  |
|       | idle and reset the core: the gates stay    |            | gates do (Specification, section     | the clear removed failed it.   |
|       | closed and TRI_CULL keeps 3.               |            | 13.3). The RTL patch and the ECO     | Four-state run of the patched  |
|       |                                            |            | have it.                             | RTL.                           |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E3    | The test enable of the three new gates was | serious    | Every new gate takes scan_en         | Scan shift simulation of the   |
|       | not stated. Tied low, chain 8 would stop   |            | (Specification, section 13.6).       | ECO's top, chain 8 of 4,779    |
|       | shifting through the counter.              |            |                                      | flops; hand-off scan check.    |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E4    | A select on each read-data input is        | minor      | Checked: the read-data registers     | Equivalence of the ECO's       |
|       | correct only if the register loads through |            | load only through their own gate at  | netlist with the patched RTL,  |
|       | a clock gate. With a hold mux the register |            | the start of a read (Specification,  | at sign-off and at hand-off.   |
|       | would follow the counter during the        |            | section 13.4).                       |                                |
|       | access.                                    |            |                                      |                                |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E5    | A core reset just after the acknowledge of | sound      | The read-data registers have no      | +test=reset_core resets the    |
|       | a read could clear the read data before    |            | reset, so the read returns the value | core in culled traffic with a  |
|       | the APB side takes it.                     |            | taken before the reset. Not new in   | TRI_CULL read pending.         |
|       |                                            |            | release 1.2.                         |                                |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E6    | Software cannot tell release 1.2 from 1.1  | minor      | The interface tells software to take | +test=apb (0x030 mapped,       |
|       | by probing 0x030, which also ends with     |            | the release from the chip's          | 0x032, 0x034 and 0x070 not);   |
|       | pslverr in 1.2 while the core is in reset. |            | identification (Interface, section   | +test=reset_core (a read       |
|       |                                            |            | 5).                                  | during the reset ends with     |
|       |                                            |            |                                      | pslverr).                      |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E7    | The interface still said four counters and | minor      | Updated to five counters and 4,779   | Scan shift simulation and      |
|       | 4,745 flops in chain 8.                    |            | flops (Interface, opening, sect. 1;  | hand-off scan check of the     |
|       |                                            |            | Integration, section 6).             | ECO's top.                     |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E8    | Core reset in mid-traffic with a culled    | sound      | The reset wins over the increment in | +test=reset_core.              |
|       | drop taken at the edge before the reset.   |            | the counter's next value, as in the  |                                |
|       |                                            |            | other counters.                      |                                |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E9    | Read of TRI_CULL in the first pclk cycle   | sound      | Ends with pslverr while the APB side | +test=reset_core (every run    |
|       | after rst_n rises.                         |            | still sees the core in reset, else   | ended with pslverr; the path   |
|       |                                            |            | returns 0.                           | that returns 0 did not occur). |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E10   | Read of TRI_CULL in the first pclk cycle   | sound      | Ends without pslverr and returns the | +test=reset_apb.               |
|       | after presetn rises.                       |            | kept count.                          |                                |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E11   | A drop beat and a read at one clk edge; a  | sound      | The read takes the value before the  | Wrap bench, reads during       |
|       | read across 0x0000FFFF.                    |            | edge, and both halves step at one    | streams across both carries.   |
|       |                                            |            | edge, so no read is torn.            |                                |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E12   | Wrap at 0xFFFFFFFF.                        | sound      | Low half 0xFFFF with the flag set    | Wrap bench.                    |
|       |                                            |            | steps both halves to 0.              |                                |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E13   | Write to 0x030, also during a core reset.  | sound      | Ends at once without pslverr and     | +test=cull, +test=apb,         |
|       |                                            |            | changes nothing.                     | +test=reset_core.              |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E14   | The ECO decode makes word 0xC look like    | sound      | Only address bits 5 to 2 equal to    | +test=apb; equivalence of the  |
|       | 0xA. Neighbours 0x070, 0x031, 0x034 and    |            | 1100 are changed; every other decode | ECO's netlist with the patched |
|       | 0x038 must still fail.                     |            | input keeps the address.             | RTL.                           |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E15   | Scan polarity: the groups of 1 and 33      | sound      | The scan description is written flop | Hand-off scan check against    |
|       | inserted flops invert the flops between    |            | by flop from the ECO's netlist;      | the simulated shift.           |
|       | the two insertion points.                  |            | release 1.1 patterns do not apply.   |                                |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E16   | The event gate: one cull opens it on the   | sound      | None needed. Sharing the drop        | +test=cull (back-to-back culls |
|       | next value, it then opens on its own value |            | event's gate would also be correct.  | from adjacent lanes).          |
|       | and clears.                                |            |                                      |                                |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E17   | TRI_DROP and TRI_CULL step together, but   | sound      | The interface bounds the relation to | Idle checks of every counter   |
|       | during traffic a later read of TRI_CULL    |            | an idle engine.                      | read in the bench; the drain's |
|       | can exceed an earlier read of TRI_DROP.    |            |                                      | assertion that the cull event  |
|       |                                            |            |                                      | never comes without the drop   |
|       |                                            |            |                                      | event.                         |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E18   | The holding word (pclk) feeds the new      | sound      | The existing maximum delay between   | Sign-off clock and exception   |
|       | decode and selects into the read data      |            | the clocks covers the new cells,     | checks of the ECO's top.       |
|       | (clk).                                     |            | which lie on the same paths.         |                                |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+
| E19   | 0x030 by release.                          | sound      | pslverr in 1.0 and 1.1, TRI_CULL in  | The patched bench fails every  |
|       |                                            |            | 1.2 (Interface, section 5).          | run on release 1.1's RTL, each |
|       |                                            |            |                                      | on a read of 0x030.            |
+-------+--------------------------------------------+------------+--------------------------------------+--------------------------------+


=====================================
4. Release 2.0, spare cells
=====================================

The spare-cell plan of release 2.0 (Crewkerne-RAST Specification, section
14) was reviewed on its own, against the requirements and the rest of the
specification, by a reader with no part in it. Its findings F1 to F16 are
listed below with the change that each made to the plan and the check or run
that covers it. The plan was changed before the layouts of release 2.0 were
built.

+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| ID    | Finding                                      | Severity  | Fix                                      | Covered by                         |
+=======+==============================================+===========+==========================================+====================================+
| F1    | The count was stated against the cells after | serious   | The count is checked after placement and | Own spare check on 6_place and     |
|       | repair, but the spares go in after global    |           | after routing against 0.8% to 1.5%; the  | 10_final of both levels.           |
|       | placement, where the top has fewer cells.    |           | top reads about 1.4% and 1.0%            |                                    |
|       |                                              |           | (Specification, section 14.2).           |                                    |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F2    | The 12.0 and 20.8 um bounds assume groups at | serious   | Distances are straight lines between     | Own spare check, largest distance  |
|       | tile centres, and the metric was not stated. |           | centres; the limits stay 15 and 25 um,   | to a group and to each spare type. |
|       |                                              |           | since groups stand at the mean of their  |                                    |
|       |                                              |           | tiles (section 14.3).                    |                                    |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F3    | A group's target could fall into the SRAM    | serious   | Detailed placement puts every spare into | Own spare check, per-type          |
|       | row or a pin space, and a split group hides  |           | rows; the check also measures the        | distance; spare pictures of both   |
|       | behind its mean.                             |           | distance to the nearest spare of each    | levels.                            |
|       |                                              |           | type, which a split group cannot hide.   |                                    |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F4    | A used spare flop's clock, scan and hold     | serious   | Control groups hold an ICGx1; section    | Stated only: no metal-only change  |
|       | were not planned, and no clock gate was      |           | 14.4 states the clock leaf, the chain,   | has been made on release 2.0.      |
|       | spare.                                       |           | hold at FF in both modes and the new     |                                    |
|       |                                              |           | scan description for a change.           |                                    |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F5    | Spare flops would trip the checks that count | serious   | Those checks leave out flops whose clock | Floorplan check, scan shift,       |
|       | flops: full scan, gated share, equivalence.  |           | pin sits on a tie cell and print the     | clock-gated share and gate-tie     |
|       |                                              |           | count.                                   | check on both levels; hand-off     |
|       |                                              |           |                                          | equivalence of the routed          |
|       |                                              |           |                                          | netlists.                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F6    | The flop type and Vt were named by hand and  | minor     | The flop is the level's most common scan | Spare step report; own spare check |
|       | did not match the design's flops.            |           | flop, found by query (SDFHx1 LVT).       | finds the type itself.             |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F7    | One inverter a group is too few for a mux    | minor     | Two inverters a group.                   | Own spare check, mix of every      |
|       | select and a polarity.                       |           |                                          | group.                             |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F8    | One tie net for every logic input is long    | minor     | Three TIELO cells a group (flops, and    | Own spare check, tie-off; sign-off |
|       | and shared.                                  |           | logic in turn) and one TIEHI.            | electrical and parasitics groups.  |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F9    | A threshold of 200 cells could leave a lane  | minor     | Thresholds of 50 cells (lane) and 100    | Spare step report, 24 lane tiles   |
|       | tile without a group.                        |           | (top); every lane tile has a group.      | with groups.                       |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F10   | Control sets led by wide registers sit at    | minor     | The lane's walker set takes only its     | Spare step report, control group   |
|       | the datapath's mean.                         |           | control registers; a set that matches    | places.                            |
|       |                                              |           | nothing stops the step.                  |                                    |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F11   | Spares could be lost or moved between        | minor     | Do-not-touch from insertion (flops from  | Own spare check on 6_place and     |
|       | insertion and routing.                       |           | the tree on); the check reads the placed | 10_final.                          |
|       |                                              |           | and the routed DEF.                      |                                    |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F12   | The record and the check's stages and limits | minor     | Section 14.3 names the step's report;    | make signoff and CI run the check. |
|       | were not named.                              |           | the check's limits are the               |                                    |
|       |                                              |           | specification's.                         |                                    |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F13   | BUFx2 is weak for a new long net.            | minor     | BUFx4 in every group.                    | Own spare check, mix.              |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F14   | The derived 12.0 and 20.8 um are tighter     | note      | Kept at 15 and 25 um, because the means  | Own spare check figures in the     |
|       | than the limits checked.                     |           | move off the tile centres (section       | release record.                    |
|       |                                              |           | 14.3).                                   |                                    |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F15   | No group area, utilization or leakage after  | note      | The figures are in the release record.   | Release 2.0 record, utilization    |
|       | insertion was stated.                        |           |                                          | and power.                         |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| F16   | The spares' capacity and a lane change's     | note      | Section 14.4 states both; no spare lane  | Stated only.                       |
|       | limits were not stated.                      |           | port is added, since the lane's abstract |                                    |
|       |                                              |           | is held.                                 |                                    |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+

======================================
5. Release 2.1, re-arm of the crossing
======================================

The closed re-arm of the APB crossing after a core reset (Crewkerne-RAST
Specification, section 6.3) was reviewed as written by a reader with no part
in it, on a cycle-level model of the crossing in which each synchronizer
takes two or three edges of its clock. The RTL was then modelled as written
and checked in the same way, from pclk equal to clk down to clk/20, with
resets at every point of an access, resets in quick succession, APB resets
and stopped clocks. The model was built for the review and is not kept in
the project. The findings are listed below with the change that each made.

+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| ID    | Finding                                      | Severity  | Fix                                      | Covered by                         |
+=======+==============================================+===========+==========================================+====================================+
| R1    | After two short core resets in quick         | serious   | The core re-arms only on a grant seen    | Model of the RTL: no such case in  |
|       | succession the grant raised for the first    |           | low since its reset, and asks for a high | 98,780 timelines.                  |
|       | was still high when the core left the        |           | grant to be dropped (Specification,      |                                    |
|       | second, and a request raised on a stale      |           | section 6.3).                            |                                    |
|       | armed level had not yet crossed, so the core |           |                                          |                                    |
|       | re-armed and served it.                      |           |                                          |                                    |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| R2    | With three core resets in quick succession,  | serious   | Not changed in the RTL. rst_n must stay  | Model with the rule: 13,860 random |
|       | a grant that a late drop level lowered and   |           | high for 16 clk and 12 pclk cycles       | and 22,000 chained timelines, none |
|       | the APB side raised again was taken for a    |           | between core resets (Integration,        | served. The bench has no such      |
|       | fresh one, and a CONTROL write that ended    |           | section 4.3).                            | case.                              |
|       | with pslverr was committed.                  |           |                                          |                                    |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| R3    | At pclk faster than about clk/3.7, an access | serious   | pclk must not run faster than a quarter  | Model: 400 runs at each ratio from |
|       | after an APB reset ended with the            |           | of clk (Integration, section 4.1;        | clk/4 to clk/20 clean.             |
|       | acknowledge and read data of an access that  |           | Specification, section 6.3).             |                                    |
|       | the reset abandoned (release 2.0's logic).   |           |                                          |                                    |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| R4    | With pclk stopped while the core leaves      | minor     | The time counts from the first pclk edge | Model: at most 1 clk and 11 pclk   |
|       | reset, the ready time ran past the stated    |           | when pclk was stopped (section 6.3).     | cycles against 9 and 11.           |
|       | pclk cycles.                                 |           |                                          |                                    |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| R5    | A request raised at edge 3 of an APB reset   | minor     | Covered by the clock limit of R3: one    | Model runs of R3.                  |
|       | is up for one pclk cycle, which the core can |           | pclk cycle is then at least four clk     |                                    |
|       | miss when pclk runs near clk.                |           | cycles.                                  |                                    |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
| R6    | The ready time of 2 clk and 8 pclk cycles    | note      | Section 6.3 gives 9 clk and 11 pclk      | +test=reset_core asserts 9 and 11; |
|       | holds for a single reset only.               |           | cycles, and 2 and 8 when the grant is    | model worst case 1 clk and 11 pclk |
|       |                                              |           | low as the core leaves reset.            | cycles.                            |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------+
