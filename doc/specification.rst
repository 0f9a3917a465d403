============================
Crewkerne-RAST Specification
============================

Crewkerne-RAST is the coarse rasterizer of one raster engine of a desktop GPU.
It takes triangles in clip space, finds the 8x8-pixel tiles that each one
touches on a fixed 16,384 x 16,384-pixel grid, and sends the edge functions and
the tile list to the fine rasterizer. The block is one ASAP7 hard macro at
1.125 GHz with about 230,000 placed cells and 21 SRAMs. The top level
(``rast_top``) holds the input path, the SRAMs, the feeder, the drain and the
APB registers, and places one hardened lane partition (``rast_lane``) eight
times.

Ports, beat formats and registers are specified bit by bit in the
Crewkerne-RAST Interface.


========================
1. Function and pipeline
========================

A triangle is accepted on the west edge, written to the input FIFO and dealt to
the next enabled lane in strict rotation. The lane converts, sets up, classifies
and walks the triangle and streams its record over a 128-bit link into its own
output FIFO. The drain reads the eight output FIFOs in the same rotation and
sends one ordered stream out of the east edge, so records leave in acceptance
order.

The top contains these units, placed west to east in data-flow order.

===================  ==========================================================
Unit                 Function
===================  ==========================================================
``rast_input``       Registers ``tri_valid`` and ``tri_data`` at the pins,
                     drives ``tri_ready`` from a register, writes the input FIFO.
``rast_in_fifo``     128 triangles of 320 bits in five ``rast_sram_128x64``.
``rast_feeder``      Rotation over the enabled lanes, one input credit per lane,
                     wake one cycle ahead of the broadcast, configuration switch.
``rast_out_fifo``    One per lane. Captures the link in a register, 128 beats in
                     two ``rast_sram_128x64``, head beat in output registers,
                     one ``link_credit`` pulse for every entry freed.
``rast_drain``       Same rotation as the feeder, forwards beats, advances on the
                     beat marked last, removes drop beats, feeds the counters.
``rast_apb``         APB3 slave on ``pclk``, staging registers, four-phase
                     request and acknowledge crossings through ``rast_sync``.
===================  ==========================================================

The lane holds one triangle in its input register while the previous one is
walked, so setup and walk overlap. Its units are listed below with their cell
counts. These counts are the plan's estimates and are replaced by those of the
first synthesis.

===================  =======================================================  ======
Unit                 Work                                                      Cells
===================  =======================================================  ======
``rast_convert``     Nine FP32 values to 18-bit integers under one exponent     2,500
``rast_adjoint``     21 setup products and 8 origin products on one array       9,000
``rast_classify``    Reject, cull, polarity, projection and walk region         2,500
``rast_walk``        Tile tests at ``TILES_PER_CYCLE`` tiles per cycle          8,000
``rast_emit``        Plane, tile and drop beats, link credits                   3,000
lane glue            Port and input registers, clock gates                      2,000
total                                                                          27,000
===================  =======================================================  ======


==========
2. Records
==========

A triangle that is neither rejected nor culled produces one record of four
plane beats followed by its tile beats. Plane beats 0 to 2 carry the
coefficients a, b and c of edges 0 to 2 after polarity. Plane beat 3 carries the
tag, the exponent E, the external and flipped flags, the walk region and the
determinant before polarity. Each tile beat carries up to two touched tiles in
walk order, and a pair may span two rows. Only the final beat of a record has
last set, which is the last tile beat or, when no tile is touched, plane beat 3.
A record without tiles is legal. ``rast_emit`` holds its newest beat until
another follows or the walk ends, so it can mark that beat last.

A rejected or culled triangle produces one drop beat on the link, holding its
tag and the reason. The drain removes drop beats and counts them. Every
triangle therefore leaves at least one beat in the output FIFO of its lane,
which keeps the rotations of the feeder and the drain in step. Bit positions
are given in the Crewkerne-RAST Interface, section 4.


=============
3. Arithmetic
=============

All arithmetic after conversion is exact on integers. The reference model
computes the same values bit for bit.

3.1 Conversion
--------------

Each of the nine FP32 values has a sign s, a biased exponent e and a fraction f.

* A value with e = 255 (NaN or infinity) rejects the triangle.
* A value with e = 0 (zero or denormal) is flushed to 0 and does not take part
  in the exponent maximum.
* E is the largest e of the nine values, or 0 when all are flushed.
* For e >= 1 the significand ``sig = 2^23 | f`` is shifted right by
  ``k = (E - e) + 8`` and rounded to nearest even with guard, round and sticky
  bits. A shift of 25 or more gives 0.
* The result m is the 18-bit two's-complement value of the signed magnitude.
  Its magnitude is at most 2^16, so one bit of headroom remains and rounding
  never overflows.

The converted value stands for ``m * 2^(E - 142)``. All nine values share this
scale, so it drops out of every ratio and sign that follows.

3.2 Adjoint and determinant
---------------------------

Vertex i is (x_i, y_i, w_i) as converted integers. Edge k uses vertices
p = (k+1) mod 3 and q = (k+2) mod 3::

   a_k = y_p*w_q - y_q*w_p
   b_k = w_p*x_q - w_q*x_p
   c_k = x_p*y_q - x_q*y_p
   det = x_0*a_0 + y_0*b_0 + w_0*c_0

When det < 0 the coefficients of all three edges are negated (polarity), so
that the inside of the triangle is the side where every edge function is at
least zero. The 18 cofactor products (18 x 18 bits) and the 3 determinant
products (18 x 35 bits) share one multiplier array, whose operands are held
while it is idle. The 8 origin products (36 x 15 bits) use the same array at the
first tile of the walk region.

The carried widths cover the true ranges as follows.

================  ==============  ==================================
Quantity          Carried bits    True range
================  ==============  ==================================
m                 18              magnitude at most 2^16
a_k, b_k, c_k     36              fits 35 bits signed
det               53              fits 52 bits signed
F_k, W            56              magnitude below 2^52
================  ==============  ==================================

3.3 Viewport mapping
--------------------

Clip-space x/w and y/w in [-1, 1] span a fixed grid of 16,384 x 16,384 pixels.
Pixel (px, py), with px and py in 0 to 16383, covers NDC
``[px/8192 - 1, (px+1)/8192 - 1)`` and is sampled at its centre
``(2px+1)/16384 - 1``, in y likewise. Left is the smaller px and top the
smaller py. Tile (tx, ty), with tx and ty in 0 to 2047, covers pixels 8tx to
8tx+7 and 8ty to 8ty+7.

The mapping is applied to the converted integers as a power-of-two scale and
offset, in the projection (section 3.5) and in the edge functions. The pixel
edge function is 16,384 times the NDC edge value at the pixel centre::

   F_k(px, py) = A_k*px + B_k*py + C_k
   A_k = 2*a_k
   B_k = 2*b_k
   C_k = 16384*c_k - 16383*(a_k + b_k)

The W function is the sum of the three, with ``A_W = A_0 + A_1 + A_2`` and
B_W and C_W likewise.

3.4 Classification
------------------

Classification uses the converted 18-bit w values and det, never the FP32 sign
bits. The first rule that applies sets the class.

=====  ===========  ==========================================================
Order  Class        Condition
=====  ===========  ==========================================================
1      rejected     any NaN or infinity, all three w <= 0, or det = 0
2      culled       facing matches ``cfg_cull``: bit 0 culls det > 0 (front),
                    bit 1 culls det < 0 (back)
3      bounded      all three w > 0
4      external     any other triangle, a zero w among positive ones included
=====  ===========  ==========================================================

A w that converts to zero under a large exponent makes the triangle external or
rejected, never bounded, so the projection never divides by zero.

3.5 Projection and walk region
------------------------------

The projection of a vertex with w > 0 is the tile that contains it::

   tx_i = clamp(floor(1024*x_i / w_i) + 1024, 0, 2047)
   ty_i = clamp(floor(1024*y_i / w_i) + 1024, 0, 2047)

The division is an exact floor division of integers. The scissor tiles are
sx0 = x0 >> 3, sx1 = x1 >> 3, sy0 = y0 >> 3 and sy1 = y1 >> 3.

* A bounded triangle walks from ``max(min tx_i, sx0)`` to ``min(max tx_i, sx1)``
  in x, and likewise in y.
* An external triangle walks the scissor tiles sx0 to sx1 and sy0 to sy1.

The region is empty when tx0 > tx1 or ty0 > ty1, which includes an empty
scissor box (x0 > x1 or y0 > y1). Plane beat 3 carries the region as computed,
also when it is empty.

3.6 Walk
--------

The walk visits rows ty0 to ty1 in ascending order and, within a row, tiles
tx0 to tx1 in ascending order, testing ``TILES_PER_CYCLE`` tiles per cycle. The
value of an edge at the origin of tile (tx, ty) is ``16*a*tx + 16*b*ty + C``.
The origin products give it at the first tile, and the walker adds 8A per column
and 8B per row after that. The exact extremes over the 64 sample points are::

   F_max = F_org + max(0, 7A) + max(0, 7B)
   F_min = F_org + min(0, 7A) + min(0, 7B)

The fill rule is top-left. Edge k is a top-left edge when A_k > 0, or when
A_k = 0 and B_k > 0. A value v passes edge k when v > 0, or when v = 0 and edge
k is top-left.

* A tile is touched when F_max passes each of the three edges and W_max > 0.
* A touched tile is full when F_min passes each edge, W_min > 0 and the
  scissor box does not cut it. Any other touched tile is partial.

The scissor span of tile (tx, ty) is ``x_lo = max(x0, 8tx) - 8tx`` and
``x_hi = min(x1, 8tx+7) - 8tx``, in y likewise. The scissor box cuts the tile
when the span is not 0 to 7 in both directions. A full tile carries the span 0
to 7 in both directions, and a partial tile carries its scissor span. A tile
column that the scissor box cuts is therefore never reported full.

The walker may skip the rest of a row once an edge proves that every remaining
tile of the row fails. This changes timing only, never the output.


=======================================
4. Drain order and configuration switch
=======================================

The feeder deals triangles to the enabled lanes in ascending lane index with
wrap-around. The drain follows the same rotation. It forwards every beat of the
current lane, moves to the next enabled lane after the beat marked last, and
removes drop beats, which are always marked last. It holds the head beats of the
current and the next lane in registers, so a change of lane costs no cycle.

Scissor, cull and lane enables change together. A write of CONTROL sends the
staging scissor, cull and enables to the core as one set and marks a commit
pending. Dispatch then pauses, and the switch happens once no triangle lies
between the feeder and the drain (lanes idle and output FIFOs empty). The input
FIFO is not counted, so a full input FIFO never holds the switch back, and
triangles still in it at the switch use the new values. Both rotations restart
at the lowest enabled lane after the switch and after a core reset. With all
lanes disabled, dispatch stops. The ordering rules at the ports are given in the
Crewkerne-RAST Interface, section 7.


=======================
5. Register map summary
=======================

The APB registers are listed below. Addresses, fields, reset values and
responses are given in the Crewkerne-RAST Interface, section 5.

=======  ============  =======================================================
Address  Register      Content
=======  ============  =======================================================
0x000    ID            constant 0x52415354
0x004    STATUS        commit pending, active lane enables and cull
0x008    SCISSOR_X     staging x0 and x1
0x00C    SCISSOR_Y     staging y0 and y1
0x010    CONTROL       staging lane enables and cull, a write commits
0x020    TRI_IN        triangles accepted
0x024    TRI_OUT       records forwarded
0x028    TRI_DROP      drop beats removed
0x02C    BEAT_OUT      beats forwarded
=======  ============  =======================================================


====================
6. Clocks and resets
====================

6.1 Clocks and modes
--------------------

Two asynchronous clocks enter on the south edge.

=======  ===================  ==========  ======================================
Clock    Functional           Shift       Domain
=======  ===================  ==========  ======================================
clk      1.125 GHz, 888.9 ps  100 MHz     everything but the APB slave
pclk     200 MHz, 5 ns        100 MHz     APB slave and its side of crossings
=======  ===================  ==========  ======================================

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. Setup uncertainty
is 3% of each period and hold uncertainty is 8 ps. The SRAM clocks ``wclk``
and ``rclk`` are both on ``clk``, each behind its own clock gate.

6.2 Reset of one domain alone
-----------------------------

Every register resets synchronously, because the ASAP7 scan flops have no
asynchronous reset. Each reset pin enters a three-flop synchronizer
(``rast_reset_sync``) in its own domain. Stage 1 drives only stage 2. The port
handshake registers (``tri_ready``, ``out_valid``, ``pready``) are cleared while
stage 2 or stage 3 is in reset, so they fall one cycle before the logic enters
reset and rise no earlier than it leaves. All other logic resets from stage 3.
The core reset reaches each lane through one register in the top, timed like
data, and one register on the ungated clock of the lane. Every clock-gate enable
includes the synchronous reset.

A reset of one domain leaves the other running. Its effects are listed below.

=====================  =================================  ================================
Item                   Core reset alone (``rst_n``)       APB reset alone (``presetn``)
=====================  =================================  ================================
Triangles in flight    Lost. The input FIFO, lanes and    Unaffected.
                       output FIFOs are emptied, and a
                       record partly sent is not
                       finished.
Active configuration   Scissor 0 to 16383 on both axes,   Unchanged. A commit already
                       cull 0, enables 0xFF. A pending    received by the core still
                       commit is dropped.                 switches.
Staging registers      Unchanged. Software must write     Reset values.
                       CONTROL again to apply them.
Counters               Cleared.                           Unchanged.
Pending core access    Ends with ``pslverr`` unless the   Never completes on the bus. A
                       APB side saw its acknowledge       request already raised is
                       first. Never served after the      carried out in the core.
                       reset.
=====================  =================================  ================================

The outcomes at the ports are given in the Crewkerne-RAST Interface,
sections 9 and 10.

6.3 Shortest reset pulse
------------------------

The core reset takes the following path. Edge 1 is the first clock edge that
samples ``rst_n`` low.

=====  =======================================================================
Edge   Event
=====  =======================================================================
1      stage 1 low
2      stage 2 low
3      port handshake registers cleared, stage 3 low
4      top logic reset, lane reset register in the top loaded
5      reset register inside each lane loaded
6      lane clock gates open on the reset, every lane register reset
=====  =======================================================================

The top logic enters reset two edges before the lanes, so a beat or credit that
a lane launches at edges 4 and 5 reaches the top at edges 5 and 6. The top
logic must still be in reset at edge 6 to discard it, which takes three
consecutive low samples at stage 1. One more cycle covers the asynchronous
falling edge, so the core itself needs ``rst_n`` low for 4 cycles. The lanes
leave reset two edges after the top, and a triangle needs four edges from
acceptance to a lane input register, so no triangle reaches a lane still in
reset.

The APB crossing needs no longer pulse. The acknowledging side in the core
has an armed flag that resets with the core and rises only while the request is
low, so a request that straddles a core reset of any length is refused with
``pslverr`` and never served after the reset (Crewkerne-RAST Interface,
section 10).

``presetn`` must be low for at least 2 ``pclk`` cycles, one clean sample at
stage 1 and one cycle for the asynchronous edge. The crossing synchronizers are
not reset, so after an APB reset the APB side sees the true acknowledge of the
core and starts no request until it has fallen.


=========================
7. Latency and throughput
=========================

7.1 Acceptance to setup
-----------------------

The schedule from acceptance to the start of setup in a free lane is given
below. Edge 0 is the clock edge at which the triangle is accepted.

=====  ========================================================================
Edge   Event
=====  ========================================================================
0      triangle captured in the input register
1      written to the input FIFO
2      read from the input FIFO, target lane chosen, wake registered
3      broadcast register loaded, ``tri_wake`` registered in the lane
4      lane input register loaded behind the opened root gate
5      setup starts
=====  ========================================================================

Setup starts at edge 5 against the specification's bound of 8, a margin of
3 cycles.

7.2 Output FIFO to pins
-----------------------

A beat at the head of an output FIFO sits in the output registers of the FIFO.
It reaches the pins in three edges (select register, east register, output
register) against the specification's bound of 5, a margin of 2 cycles.

7.3 Throughput
--------------

A lane accepts a triangle that touches one or two tiles every 40 cycles, so
eight lanes accept one every 5 cycles. Such a triangle produces four plane
beats and one tile beat, since two tiles share a beat. The output then carries
five beats every five cycles, exactly 1.0 beat per cycle, which is the most
that a valid/ready port can carry. There is no margin, so the drain must change
lanes without a bubble and the output path must never stall while ``out_ready``
is high. The sustained run of the testbench prints
``FIGURE accept_interval_cycles`` and ``FIGURE output_beats_per_cycle`` over a
steady window, bounded at 5.0 and 1.0.

7.4 Setup budget and input credit loop
--------------------------------------

The input register of a lane frees, and ``tri_credit`` pulses, no later than the
end of setup. The next triangle then needs the following edges to start its
setup, counted from the edge t at which the register frees.

=====  ========================================================================
Edge   Event
=====  ========================================================================
t      input register free, ``tri_credit`` register set in the lane
t+1    credit registered in the top
t+2    feeder chooses the lane and reads the input FIFO (edge 2 of 7.1)
t+3    broadcast register loaded
t+4    lane input register loaded
t+5    setup starts
=====  ========================================================================

The input credit loop is 5 cycles. A lane that frees its input register only at
the end of setup starts a setup every S + 5 cycles, where S is the setup cycle
count. The 40-cycle lane interval therefore bounds S at 35 cycles. Setup runs in
the order that its data allows: conversion, then the cofactors alongside the
projection and the region, then the determinant and the origin products at the
first tile of the region, then the classification signs and the hand-off to the
walker. The split of the 35 cycles among these steps is free. The walk and emit
of a one- or two-tile triangle overlap the next setup and take far fewer cycles.


=========================
8. Floorplan and clocking
=========================

8.1 Outline
-----------

The lanes stand in two rows of four, north and south of a strip that runs the
full width of the die and holds the 21 SRAMs and the top logic. The south row
holds lanes 0 to 3 and the north row lanes 4 to 7, each from west to east, so
column c holds lanes c and c+4. North lanes are mirrored about the x axis, so
the pins of every lane face the strip. The channels between lane columns are
5 um, within the specification's 10 um. The outline figures are derived in
section 9.

8.2 Strip and SRAM order
------------------------

The strip is 50 um high. The SRAMs stand in one row through its middle with
their pins facing west, which leaves a logic band of 8.2 um above and below
the row. Each SRAM (8.36 x 33.6 um) takes a pitch of 10.4 um, the extra 2 um
holding the escape of its west pins, so the row takes 218 um of the 248 um
width. The input register sits at the west end and the drain at the east end,
next to their pins. The SRAMs are placed in this order from west to east.

==========  ==================  ===========================================
Positions   Owner               Bits
==========  ==================  ===========================================
1 to 5      input FIFO          63:0, 127:64, 191:128, 255:192, 319:256
6 to 9      column 0            lane 0 low, lane 0 high, lane 4 low, high
10 to 13    column 1            lane 1 low, lane 1 high, lane 5 low, high
14 to 17    column 2            lane 2 low, lane 2 high, lane 6 low, high
18 to 21    column 3            lane 3 low, lane 3 high, lane 7 low, high
==========  ==================  ===========================================

Low and high are output FIFO bits 63:0 and 127:64. The feeder sits in the logic
bands just east of the input FIFO, and the link capture register of each output
FIFO sits in the band next to the pins of its lane.

8.3 Pins and layers
-------------------

M5 and M7 run north to south, and M4 and M6 east to west. Lanes route M1 to
M5, the top routes up to M7, and M8 and M9 carry supplies only. Pins are placed
as follows.

=====================  ======  =========  ==========================================
Pins                   Count   Layer      Place
=====================  ======  =========  ==========================================
triangle input         322     M4, M6     west edge, within the strip
fine-raster output     130     M4, M6     east edge, within the strip
APB, clocks, resets    85      M7         south edge, crossing the south lanes
scan                   21      M7         south edge, crossing the south lanes
lane ports             500     M5         lane edge facing the strip
=====================  ======  =========  ==========================================

At two-track spacing the west edge of the strip offers 520 sites on M4 and 390
on M6, so the 322 input pins use 35% of them. The top uses M5 only inside the
channels and the strip, never over a lane.

8.4 Tracks across the strip
---------------------------

Each cut is a north-south line across the strip. The strip offers 781 M6 tracks
over its full height and 341 M4 tracks in its two logic bands, 1,122 in all. M6
over each lane row offers 1,375 more. The broadcast (304 data bits, a valid and
a wake per lane), the configuration (58 bits), the lane reset, the input
credits and the read pulses of the drain run in the strip. The head beats of
the eight output FIFOs (128 bits and a valid each) run to the select register
next to the drain on M6 over the lane rows. The wires at each cut are counted
below.

====================  =======  ========  =================  ==================
Cut                   East     West      Strip (of 1,122)   Over lanes (2,750)
====================  =======  ========  =================  ==================
west edge pins        321      1         322 (29%)          0
feeder to column 0    379      8         387 (34%)          0
column 0 to 1         375      8         383 (34%)          258 (9%)
column 1 to 2         371      8         379 (34%)          516 (19%)
column 2 to 3         367      8         375 (33%)          774 (28%)
column 3 to drain     0        8         8 (1%)             1,032 (38%)
east edge pins        129      1         130 (12%)          0
====================  =======  ========  =================  ==================

North to south, the 500 pins of each lane meet 1,208 M5 tracks in the strip
under its column. The wires of the north lane run from the bus to the north
edge of the strip and those of the south lane to the south edge, so a track
serves both and the demand is 41%. The global route of the top with lane
abstracts is the check.

8.5 Power grid and IR drop
--------------------------

The lane supply pins are its M5 straps, which M6 straps of the top join. The
SRAM supply pins are M4 bars, which M5 straps of the top cross in the strip. M8
and M9 carry the main grid of the top. The specification's 3% static IR drop
per rail is split as 1.0% in the lane and 2.0% in the top, because the drops
of the two levels add. The lane is analysed alone with an ideal supply at its
M5 straps. The analysis of the top takes its own cells, 1.2 mW for each SRAM
(25.2 mW in all) and the current of each lane as a load at its strap pins,
since the lanes draw most of the current through the top grid.

8.6 Clock tree and gating
-------------------------

``clk`` enters on the south edge on M7 and drives the top registers, the SRAM
clock gates and the clock pin of each lane. The lane clock tree is built with
the lane, and its insertion delay comes from the lane timing model, so the top
clock tree balances to the lane registers through it. ``pclk`` drives only the
APB slave.

Each lane has one root clock gate, enabled by the registered ``tri_wake``, by
its own busy state and by the reset. Register-group gates below it cover the
input register, the adjoint operands, the tile evaluators and the emit stage,
whose inputs hold their values when there is no work. The ``tri_wake``,
``link_credit`` and configuration port registers, the link credit counter and
the lane reset register run on the ungated clock, so no event is lost while the
root gate is closed. The gates are ``rast_clock_gate`` wrappers of the ICG cell
with the test enable on ``scan_en``. At least 92% of flops sit behind a gate.


====================
9. Sizes and margins
====================

The sizes below are derived from the plan's cell counts and cell area. Every
figure marked as the plan's estimate is replaced by the figure of the first
synthesis, and the figures derived from it are then worked out again with the
same rules. The kit figures stay.

================================  ============================  ===========  ===============
Figure                            Derivation                    Value        Basis
================================  ============================  ===========  ===============
lane cells                                                      27,000       plan's estimate
mean placed cell area                                           0.11 um2     plan's estimate
lane cell area                    27,000 x 0.11                 2,970 um2    derived
lane area at 58%                  2,970 / 0.58                  5,121 um2    derived
lane outline                      nearest to 5,121 um2          58 x 88 um   derived
lane utilization                  2,970 / 5,104                 58.2%        derived
top own cells                                                   14,000       plan's estimate
top registers                     3,200 x 0.29 um2              930 um2      plan's estimate
top cell area                     registers and 10,800 cells    2,000 um2    plan's estimate
SRAM area                         21 x 8.36 x 33.6              5,899 um2    kit
top area at 52%                   (2,000 + 5,899) / 0.52        15,190 um2   derived
die width                         4 x 58 + 3 x 5 + 2 x 0.5      248 um       derived
die height                        2 x 88 + 50                   226 um       derived
die area                          248 x 226                     56,048 um2   derived
top area                          56,048 - 8 x 5,104            15,216 um2   derived
top utilization                   7,899 / 15,216                51.9%        derived
aspect                            248 / 226                     1.10         derived
placed cells                      8 x 27,000 + 14,000           230,000      derived
================================  ============================  ===========  ===============

The top registers (input, broadcast, link capture, FIFO heads, drain and APB)
are sized at the 0.29 um2 of a ``DFFHQNx1`` cell, and the other 10,800 cells,
the hold buffers on the SRAM inputs included, at about 0.1 um2 each. This is
the plan's estimate. The SRAM views are typical only and ask 50 ps of hold at
every corner, so the first placed top records its hold-buffer count.

The lane pins set the smallest lane width. The figures below rest on the lane
width of 58 um, which is the plan's estimate.

================================  ============================  ===========  ===============
Figure                            Derivation                    Value        Basis
================================  ============================  ===========  ===============
lane pins                         ports of ``rast_lane``        500          RTL
M5 tracks on the 58 um edge       58 / 0.048                    1,208        derived
tracks for pins                   500 x 2, two-track spacing    1,000        derived
tracks left for supply straps     1,208 - 1,000                 208 (10 um)  derived
edge used by pins                 1,000 x 0.048                 48 um (83%)  derived
================================  ============================  ===========  ===============

The pins need 48 um of the edge and 1 um at each corner, which sets the
narrowest lane at 50 um whatever the first synthesis gives.


=====================
10. Lane port budgets
=====================

Every lane port is registered inside the lane and in the top. The period less
the 26.7 ps setup uncertainty is divided between the top wire and the lane as
follows.

===========================  ===========  ==========================================
Constraint on ``rast_lane``  Value        Meaning
===========================  ===========  ==========================================
input delay, max             533 ps       top register and top wire (60%)
output delay, max            533 ps       top wire and top register setup (60%)
input and output delay, min  0 ps         hold is fixed in the top
lane share                   329 ps       888.9 - 533.3 - 26.7
===========================  ===========  ==========================================

The longest lane port path runs from the broadcast register at the west end of
the strip to the pins of lane 3 or 7, about 200 um. The credit returns over the
same distance. The terms below are the plan's estimates at the slow corner, with
the typical wire RC of the platform, and are replaced by the flat timing of the
first placed top.

================================================  ===========  ===========
Term                                              Input path   Output path
================================================  ===========  ===========
register clock to output (``DFFHQNx1``)           85 ps        85 ps (lane)
lane wire between pin and port register           20 ps        20 ps
four ``BUFx4`` stages over 200 um of M6           180 ps       180 ps
clock skew allowance between the two registers    40 ps        40 ps
register setup                                    25 ps        25 ps (top)
setup uncertainty                                 26.7 ps      26.7 ps
total against 888.9 ps                            377 ps       377 ps
================================================  ===========  ===========

The top part of the input path is 305 ps against its 533 ps, and the lane part
is 45 ps against 329 ps. Each side keeps more than 200 ps in hand. Because
``tri_wake`` lands on a port register, the path into the root clock gate of the
lane starts inside the lane and never rides the broadcast wire.


===================
11. TILES_PER_CYCLE
===================

``TILES_PER_CYCLE`` is the number of tiles that a lane tests per cycle. It is
set once in ``rtl/rast_pkg.sv`` and never overridden at instantiation. The RTL
starts at 2. Any value from 1 to 4 keeps the 40-cycle lane interval for
triangles that touch one or two tiles, whose regions hold a few tiles and take a
few cycles to walk.

The value is chosen by this rule. Each value from 1 to 4 that is tried is
synthesized in a full lane, and the value whose lane comes nearest 27,000 cells
is taken. A tie goes to the larger value. The results of the first synthesis are
entered in the table below.

==================  ===================  ====================  ==========
TILES_PER_CYCLE     Lane cells           Difference            Chosen
==================  ===================  ====================  ==========
1
2
3
4
==================  ===================  ====================  ==========

The difference is the lane cell count less 27,000. Section 9 is then derived
again from the cells and area of the chosen lane.
