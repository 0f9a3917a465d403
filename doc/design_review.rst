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
|     | points over 52%.                         |          | 296.19 x 265.41 um (Specification, | um pass. The starting        |
|     |                                          |          | section 9).                        | utilization of 42.09% misses |
|     |                                          |          |                                    | 52% and is listed as         |
|     |                                          |          |                                    | pending.                     |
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
|     | only. The eight lanes draw their current |          | the power of the lane's            | which is still to come.      |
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
each lane the power of the lane's own sign-off run (3.35 mW). The first whole
sign-off run of the top passed its drop check before that setting, with the
lanes' Liberty power only, so it does not cover S4 yet.

The review found these sound: the rounding headroom and the 36-bit and 56-bit
widths, the acceptance schedule (setup at edge 5 against 8), three edges from
an output FIFO head to the pins against 5, the 21 SRAMs, the throughput
arithmetic (exactly 1.0 beat per cycle, with no margin), the port budgets net
of uncertainty, about 500 lane pins against the M5 edge of the lane, the
IR-drop split, the power ratios and the scan chain lengths. The measured
figures for these items are given in the Crewkerne-RAST Specification,
sections 7, 9 and 10.
