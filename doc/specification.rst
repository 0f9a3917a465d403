============================
Crewkerne-RAST Specification
============================

Crewkerne-RAST is the coarse rasterizer of one raster engine of a desktop GPU.
It takes triangles in clip space, finds the 8x8-pixel tiles that each one
touches on a fixed 16,384 x 16,384-pixel grid, and sends the edge functions and
the tile list to the fine rasterizer. The block is one ASAP7 hard macro at
1.125 GHz with 21 SRAMs and about 244,000 cells at placement (section 9). The
top level (``rast_top``) holds the input path, the SRAMs, the feeder, the drain
and the APB registers, and places one hardened lane partition (``rast_lane``)
eight times.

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
                     wake one cycle ahead of the broadcast, one broadcast copy
                     per lane column, configuration switch.
``rast_out_fifo``    One per lane. Captures the link in a register, 128 beats in
                     two ``rast_sram_128x64``, head beat in output registers,
                     one ``link_credit`` pulse for every entry freed.
``rast_drain``       Same rotation as the feeder, one-hot lane select copied for
                     each 32-bit slice, advances on the beat marked last,
                     removes drop beats, feeds the counters.
``rast_apb``         APB3 slave on ``pclk``, staging registers, four-phase
                     request and acknowledge crossings through ``rast_sync``,
                     event counters in 16-bit halves.
===================  ==========================================================

A lane can hold three triangles, one in its input register, one in setup and
one in the walker, so setup and walk overlap. Its units are listed below with
their synthesized cell counts at ``TILES_PER_CYCLE`` = 3 (run lane-place-2).

===================  ========================================================  ======
Unit                 Work                                                       Cells
===================  ========================================================  ======
``rast_convert``     Nine FP32 values to 18-bit integers under one exponent      2,883
``rast_adjoint``     Cofactors, determinant and origin values on two units       7,616
``rast_classify``    Reject, cull, projection and walk region                    2,536
``rast_walk``        Tile tests at ``TILES_PER_CYCLE`` tiles per cycle          11,531
``rast_emit``        Plane, tile and drop beats, link credits                    1,022
lane glue            Port and input registers                                    1,898
clock gates          14 ``rast_clock_gate`` wrappers                                33
total                                                                           27,519
===================  ========================================================  ======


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
least zero.

The products run on two multiplier units. Each unit has one 18 x 19-bit and one
18 x 18-bit multiplier, and an operation either takes the difference of the two
products (one cofactor) or joins them into one product of an 18-bit and a
36-bit operand, with the low half of the 36-bit operand unsigned on the
19-bit multiplier. Setup makes the unit operations below. Operand registers
load only when an operation starts, so the units hold still between triangles.

==============  ======  ===================================================
Work            Count   Products
==============  ======  ===================================================
cofactors       9       a_k, b_k and c_k, two 18 x 18 products each
determinant     3       x_0*a_0, y_0*b_0 and w_0*c_0, 18 x 36 each
origin values   6       a_k*X and b_k*Y for k = 0 to 2, 36 x 15 each
==============  ======  ===================================================

The origin values and the operands X and Y are given in section 3.6.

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

No tile is touched when the region is empty (tx0 > tx1 or ty0 > ty1) or the
scissor box is empty (x0 > x1 or y0 > y1). Plane beat 3 carries the region as
computed, also when it is empty.

3.6 Walk
--------

The walk visits rows ty0 to ty1 in ascending order and, within a row, tiles
tx0 to tx1 in ascending order, testing ``TILES_PER_CYCLE`` tiles per cycle. The
value of an edge at the origin of tile (tx, ty) is ``16*a*tx + 16*b*ty + C``.
At the first tile of the region setup computes it as follows, with the
constant of C folded into the operands X and Y::

   F_k(8*tx0, 8*ty0) = a_k*X + b_k*Y + 16384*c_k
   X = 16*tx0 - 16383
   Y = 16*ty0 - 16383

X and Y lie in -16383 to 16369 and fit 15 bits signed, and 16384*c_k is a
shift. W at the first tile is ``F_0 + F_1 + F_2`` exactly and needs no
product, so six products give all four origin values. The walker adds 8A per
column and 8B per row after that. The exact extremes over the 64 sample points
are::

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
wrap-around, one triangle for each input credit of a lane. Lanes c and c+4
face each other across the strip in column c and share a broadcast register.
The register has one copy for each of the four columns, each behind a clock
gate with its own enable register, and only the copy of the chosen lane's
column loads. The wake and valid of each lane leave from registers of their
own.

The drain follows the same rotation. It forwards every beat of the current
lane, moves to the next enabled lane after the beat marked last, and removes
drop beats, which are always marked last. Every output FIFO holds its head
beat in a register, so a change of lane costs no cycle. The lane select is one
hot and has a copy for each 32-bit slice of the beat, so that no select bit
drives more than 32 multiplexer inputs. The drain reports the end of each
record (its last beat or a drop beat) to the feeder through a register, and
the feeder counts the triangles dispatched and not yet ended.

Scissor, cull and lane enables change together. A write of CONTROL sends the
staging scissor, cull and enables to the core as one set and marks a commit
pending. Dispatch then pauses, and the switch happens once that count is zero,
which means that every lane is idle and every output FIFO is empty. Up to four
beats may then still wait in the registers of the drain. The input FIFO is not
counted, so a full input FIFO never holds the switch back, and triangles still
in it at the switch use the new values. Both rotations restart at the lowest
enabled lane after the switch and after a core reset. With all lanes disabled,
dispatch stops. The ordering rules at the ports are given in the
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
0x030    TRI_CULL      drop beats of culled triangles, added in release 1.2
=======  ============  =======================================================

Each counter is two 16-bit halves. The low half keeps a registered flag that
it is all ones, so the high half steps at the same edge as the carry without
a 32-bit carry chain, and a read never sees a torn value.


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
The core reset reaches each lane through a register of its own in the top,
timed like data so that it can be placed next to its lane, and one register on
the ungated clock of the lane. Every clock-gate enable includes the synchronous
reset.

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
4      top logic reset, lane reset registers in the top loaded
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
has an armed flag that resets with the core. The APB side raises a re-arm
grant while it sees the flag low, has no request raised and is not asked to
drop the grant. The core re-arms only on a grant that it has seen low since
its reset and then high, with the synchronized request low. A grant that is
already high when the core leaves reset may date from before the reset, so
the core then asks the APB side to drop it, through a third level in the
acknowledge synchronizer. A request raised before the APB side saw the reset
has fallen one ``pclk`` cycle before the grant rises, so the core sees it
fall first. A request that straddles a core reset of any length is therefore
refused with ``pslverr`` and never served after the reset (Crewkerne-RAST
Interface, section 10). This needs two integration rules (Crewkerne-RAST
Integration, sections 4.1 and 4.3): pclk runs no faster than a quarter of
clk, and ``rst_n`` stays high for at least 16 ``clk`` and 12 ``pclk`` cycles
between two core resets. With core resets closer together, a grant raised
for one reset can be taken for the next one's.

The APB side sees the core ready at most 9 ``clk`` and 11 ``pclk`` cycles
after the core leaves reset, counted from the first ``pclk`` edge if pclk was
stopped. That is 63 ns at the rated clocks. The longest case is a grant
that is high when the core leaves reset: the drop level and the grant each
cross twice before the flag rises and crosses back. A grant that is low then
gives at most 2 ``clk`` and 8 ``pclk`` cycles.

``presetn`` must be low for at least 2 ``pclk`` cycles, one clean sample at
stage 1 and one cycle for the asynchronous edge. The crossing synchronizers are
not reset, so after an APB reset the APB side sees the true acknowledge of the
core and starts no request until it has fallen. This holds only while pclk runs
no faster than a quarter of clk, because the acknowledge of a request that an
APB reset abandons must cross back before the APB logic leaves reset.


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
3      broadcast copy of the lane's column loaded, ``tri_wake`` registered in
       the lane
4      lane input register loaded behind the opened root gate
5      setup starts
=====  ========================================================================

Setup starts at edge 5 against the specification's bound of 8, a margin of
3 cycles. An assertion in the top checks that a triangle accepted into an
empty input path reaches ``tri_valid`` of its lane at edge 3, so that the lane
loads it at edge 4.

7.2 Output FIFO to pins
-----------------------

A beat at the head of an output FIFO sits in the output registers of the FIFO.
It reaches the pins in three edges (select register, east register, output
register) against the specification's bound of 5, a margin of 2 cycles. An
assertion in the drain checks the three edges, and they held in the testbench
run ``+test=latency`` at commit ``0b1ba08``. That run also measured
``latency_first_beat_cycles`` 34, the worst time from acceptance to the first
beat at the pins on an idle engine, for which the specification sets no bound.

7.3 Throughput
--------------

The specification asks each lane to accept a triangle that touches one or two
tiles every 40 cycles, so that eight lanes accept one every 5 cycles. Such a
triangle produces four plane beats and one tile beat, since two tiles share a
beat. The output then carries five beats every five cycles, exactly 1.0 beat
per cycle, which is the most that a valid/ready port can carry. There is no
margin, so the drain must change lanes without a bubble and the output path
must never stall while ``out_ready`` is high.

The lane is faster than it needs to be. Setup takes a triangle every 21 cycles
when it is the bottleneck (section 7.4), and a one-tile triangle reaches its
last beat 5 cycles after the walker accepts it. The output port therefore sets
the rate of the engine. The results of the sustained run
are listed below.

================================  ==========  ==========  ======================
Figure                            Bound       Measured    Run
================================  ==========  ==========  ======================
``accept_interval_cycles``        5.0         4.999       ``+test=workload``
``output_beats_per_cycle``        1.0         1.000       ``+test=workload``
================================  ==========  ==========  ======================

Both figures are taken over a steady window of the run at commit ``0b1ba08``.

7.4 Setup schedule and input credit loop
----------------------------------------

Setup takes 20 cycles from the load of the input register to ``setup_valid``
in the RTL of commit ``0b1ba08``. The schedule is given below in edges from
acceptance, and operands are listed at the edge at which they load. Each unit operation
lands two edges after its operands are loaded.

========  =====================================================================
Edge      Event
========  =====================================================================
4         input register loaded
5         conversion stage 1, exponent maxima of each vertex and invalid flag
6         conversion stage 2, largest exponent E
7         conversion stage 3, alignment, input register freed, ``tri_credit``
          set
8         conversion stage 4, rounding, converted vertices registered
9 to 11   cofactor operands (a0, b0), (c0, a1) and (b1, c1), projection
          dividers loaded at 9, two quotient bits a cycle from 10
12        determinant operands x0*a0 and y0*b0
13        determinant operands w0*c0, cofactor operands a2
14        cofactor operands (b2, c2), last quotient bits
15        bounding box of the projected vertices
16        determinant and all cofactors complete, walk region clipped to the
          scissor tiles
17        polarity applied, class registered
18 to 20  origin operands a_k*X and b_k*Y for k = 0, 1, 2
21 to 23  F_0, F_1 and F_2 at the first tile registered
24        W registered, ``setup_valid`` set
========  =====================================================================

The walker takes the setup record at edge 25 if it is free, and the next setup
starts at edge 26. When setup is the bottleneck a lane therefore takes a
triangle every 21 cycles, 19 cycles inside the 40-cycle lane interval. The
walker takes the next record only after the last beat of the current one has
been sent. A triangle with many tiles holds the walker and then setup, and the
input credit holds the feeder.

The input register frees at edge 7, long before setup ends. The next triangle
then needs the following edges to reach the lane, counted from the edge t at
which the register frees.

=====  ========================================================================
Edge   Event
=====  ========================================================================
t      input register free, ``tri_credit`` register set in the lane
t+1    credit registered in the top
t+2    credit of the lane set in the feeder
t+3    feeder chooses the lane and reads the input FIFO (edge 2 of 7.1)
t+4    broadcast copy loaded
t+5    lane input register loaded
=====  ========================================================================

The next triangle can therefore wait in the input register from edge 12, and
it starts its setup as soon as the walker takes the current record.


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
1.674 um, as narrow as the lanes' keep-outs of 0.54 um allow, and hold no
rows, so that the core outside the lanes lies in the strip, which carries the
east-west buses. Channels of 5.13 um held 3,200 um2 of core without rows (run
top-place-2), and
channels with rows cost the strip the tracks that its buses need (record
``runs/top_floorplan_52.rst``). The outline figures are derived in section 9.

8.2 Strip and SRAM order
------------------------

The strip is 51.57 um high (run top-final-4, derived in section 9.3). The
SRAMs stand in one row through its middle with their pins facing west,
centred on the M4 track grid, which leaves logic bands of 8.94 um below and
9.03 um above the row. Each SRAM (8.36 x 33.6 um) takes a pitch of 12.384 um,
which holds 4 um of free space west of it for the routes into its pin column,
so the row takes 260.1 um of the 283.7 um core width. No rows are made in
that free space. The width left over goes to the west and east ends, where
the input register and the drain sit next to their pins. The SRAMs are placed
in this order from west to east.

==========  ==================  ===========================================
Positions   Owner               Bits
==========  ==================  ===========================================
1 to 5      input FIFO          63:0, 127:64, 191:128, 255:192, 319:256
6 to 9      column 0            lane 0 high, lane 0 low, lane 4 high, low
10 to 13    column 1            lane 1 high, lane 1 low, lane 5 high, low
14 to 17    column 2            lane 2 high, lane 2 low, lane 6 high, low
18 to 21    column 3            lane 3 high, lane 3 low, lane 7 high, low
==========  ==================  ===========================================

High and low are output FIFO bits 127:64 and 63:0. The feeder sits in the logic
bands just east of the input FIFO, and the link capture register of each output
FIFO sits in the band next to the pins of its lane. The broadcast copy of each
column drives only the two lanes of that column.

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

At two-track spacing the west edge of the strip offers 537 sites on M4 and 403
on M6, so the 322 input pins use 34% of them. The top uses M5 only inside the
channels and the strip, never over a lane.

8.4 Tracks across the strip
---------------------------

Each cut is a north-south line across the strip. The strip offers 805 M6
tracks over its full height and 352 M4 tracks in its two logic bands, 1,157 in
all. M6 over each lane row offers 1,628 more. The wires below are the main
buses of the RTL and estimate the demand. The broadcast data (304
bits) runs from the input FIFO to the four column copies. The configuration
(58 bits), the core reset, the wake and valid of each lane and the enable of
each column copy run east in the strip, together with the restart, the restart
lane and the active enables that the feeder sends to the drain (17 wires).
The input credits, the read pulses of the drain and the record end run west.
The head beats of the eight output FIFOs (128 bits and a valid each) run east
to the select register next to the drain, in the strip or on M6 over the lane
rows. The APB and scan wires are left out.

====================  =======  ========  =================  ==================
Cut                   East     West      Strip (of 1,157)   Over lanes (3,256)
====================  =======  ========  =================  ==================
west edge pins        321      1         322 (28%)          0
feeder to column 0    400      9         409 (35%)          0
column 0 to 1         395      9         404 (35%)          258 (8%)
column 1 to 2         390      9         399 (34%)          516 (16%)
column 2 to 3         385      9         394 (34%)          774 (24%)
column 3 to drain     17       9         26 (2%)            1,032 (32%)
east edge pins        129      1         130 (11%)          0
====================  =======  ========  =================  ==================

North to south, the 500 pins of each lane meet 1,450 M5 tracks in the strip
under its column. The wires of the north lane run from the bus to the north
edge of the strip and those of the south lane to the south edge, so a track
serves both and the demand is 34%. The global route of the top with lane
abstracts is the check. The router keeps most of the head beats in the strip
rather than on M6 over the lanes, so at most 1,172 nets cross one cut of the
routed top (run top-final-2), against about 1,140 tracks of the strip after
the routing reserve. In run top-final-4 the global route went 51 gcell edges into the
reserve and none over the tracks, with the tightest spot (113%) at one SRAM
pin column. On the strip of 43.2 um that rows in the channels left, the same
buses took 10,000 edges into the reserve and the detailed route stalled (run
top-fp-a1).

8.5 Power grid and IR drop
--------------------------

The lane supply pins are its M5 straps, which M6 straps of the top join. The
SRAM supply pins are M4 bars, which M5 straps of the top cross in the strip. M8
and M9 carry the main grid of the top. The specification's 3% static IR drop
per rail is split as 1.0% in the lane and 2.0% in the top, because the drops
of the two levels add. The lane is analysed alone with an ideal supply at its
M5 straps. The analysis of the top takes its own cells, each SRAM and each
lane instance as a load, since the lanes draw most of the current through the
top grid. An SRAM draws its Liberty power on the workload (about 1.0 mW, from
the breakdown of top-signoff-3's figure) plus
the specification's assumed 1.2 mW, which the sign-off configuration adds to
each instance, so the top's sign-off power holds about 2.2 mW an SRAM (record
``runs/power_1.rst``). The load of a lane is the power of its typical-corner
view during layout and its own workload power at sign-off (3.16 mW in
release 1.1, run lane-signoff-10; 3.35 mW in release 1.0, run
lane-signoff-4). The
drop figures of the sign-off runs are in the README's table of targets.

8.6 Clock tree and gating
-------------------------

``clk`` enters on the south edge on M7 and drives the top registers, the SRAM
clock gates and the clock pin of each lane. The lane clock tree is built with
the lane, and its insertion delay comes from the lane timing model, so the top
clock tree balances to the lane registers through it. ``pclk`` drives only the
APB slave.

The SRAM clock gates are built 50 ps ahead of the top's registers at SS, since
every SRAM input asks 50 ps of hold and the write side has setup to spare.
The lead shrinks with the tree to about 31 ps at FF. The lanes' clock pins are
built 30 ps behind, which leaves the lanes' registers 3.5 ps (SS) and 7 ps
(FF) behind the top's (run top-final-2). The top's tree has 105 buffers
ahead of its clock gates and 172 inside the gated branches (release 1.1, run
make-signoff-6), against 147 and 498 in the release's first build and 244
and 529 in release 1.0. Most of those ahead of
the gates are delay chains that hold the top's gates back to the lanes'
insertion, and their count follows the lane's timing view closely: trial
builds whose lanes differed by hundredths of a picosecond in their views
gave the top between 7.1 and 8.4 mW in the sustained window (record
Power 2).

Hold repair pads only ends below its margin: 10 ps after the tree, 15 ps on
global routes, and 15.2 ps on extracted wires after detailed routing, with
4 ps more hold uncertainty at the SRAM inputs, which sign-off reads 1.6 to
3.1 ps below the layout tool. Flat timing reads the top's ends up to 0.05 ps
below the layout tool, and the 0.2 ps keeps flat hold above release 1.0's
(record Power 2, section 4.7). The repair on extracted wires aims at 52 ps of setup, and the hold repairs before routing
leave at least that much. At the triangle inputs hold at FF and setup at SS
share one window, and a setup aim of 60 ps stopped the hold repair there at
10.7 ps. After routing, lane logic cells with more than 125 ps of setup
slack go from SLVT to their LVT twins, outside the clock tree, the
registers and the port paths, which keeps the block's SLVT share below that
of release 1.0. In the lane the margin is 16.5 ps before routing and
17 ps on extracted wires, since a scan hop inside one clock leaf holds about
17.5 ps by itself, and sign-off reads the lane's input ports up to 1 ps below
the layout tool. Every stage picks the register that the port budgets count
from after its wires are estimated or extracted, at SS for the max budgets
and at FF for the min budgets, as sign-off picks it with one corner loaded.

The scan chains are stitched by location before the tree and ordered again
once the tree is built, leaf by leaf, the next leaf being the nearest of
those that share the most of the tree with the last one. A hop then joins two
flops of one leaf wherever it can, and scan hops hold 284 of the top's 1,883
hold buffers and 614 of each lane's 1,721, against 1,720 and 1,416 in release
1.0 (record Power 2, run measure-1.1c).

Each lane has one root clock gate, enabled by the registered ``tri_wake``, by
its own busy state and by the reset. Below it, gates cover the input register,
conversion, the adjoint units, classification, the walker and the emit stage.
The walker has five more (triangle registers, bound constants, evaluator
bases, next-row origins and test results) and the emit stage two (held tiles
and link registers). The multiplier operands and tile evaluators hold their
values when there is no work. The configuration port registers sit in four
groups of 14 bits, each behind a gate of its own on the ungated clock that
opens only when the group's ports differ from its registers, or in reset.
They load exactly the values that they loaded on the ungated clock in
release 1.0, and no change is lost while the root gate is closed. Four small
compares keep each gate's enable within the lane's setup, where one compare
of 58 bits missed it by 17 ps. That makes 18 gates in all. The ``tri_wake``
and ``link_credit`` port registers, the 8-bit link credit counter and the
lane reset register run on the ungated clock, so no event is lost while the
root gate is closed. The gates are ``rast_clock_gate`` wrappers of the ICG
cell with the test enable on ``scan_en``. In the lane the layout sizes them
within ICGx1 to ICGx5: the DC family's enable asks about 75 ps of setup at
SS against about 40 ps, and the configuration gates' enables come from
ports. The lane's placement and repairs also price power, so its registers
line up by clock (record Power 2, section 4.6).

The specification asks for at least 92% of flops behind a gate. In the lane,
11 of the 3,627 flops run on the ungated clock (``rst``, ``tri_wake_q``,
``link_credit_q`` and the credit counter), so 99.7% sit behind a gate.
Release 1.0 ran the 58 configuration bits ungated too, and 98.1% sat behind a
gate (run lane-place-2). The own check found 99.46% of the whole block's
flops behind a gate (run make-signoff-6).


====================
9. Sizes and margins
====================

The lane's sizes below come from the placement of release 1.1 (run
make-signoff-6), and the top's floorplan from run top-final-4 at commit
``e4acf52``, at the slow corner (0.63 V, 100 C) with LVT and SLVT cells. The
top's floorplan is unchanged in release 1.1, and its placed and routed cells
come from make-signoff-6.
Flops are counted at the size of their scan twins from the floorplan on, and
utilization counts the taps. The kit figures stay. Figures that rest on the
typical-only SRAM view are estimates.

9.1 Lane
--------

The lane was sized from the synthesized area of release 1.0 at the
specification's 58%, with a core 1.517 times as high as wide. The core is
kept at that size since, because the top is built around the lane's outline,
and the netlist of release 1.1 only moves the utilization. The figures are
listed below.

==============================  ============================  ===================  ============
Figure                          Derivation                    Value                Basis
==============================  ============================  ===================  ============
``TILES_PER_CYCLE``             section 11                    3                    lane-tiles-3
synthesized cells                                             27,287               make-signoff-6
registers                                                     3,627                make-signoff-6
synthesized cell area                                         3,683.2 um2          make-signoff-6
SLVT share, synthesized                                       14.0%                make-signoff-6
core                            378 rows of 0.27 um           67.446 x 102.060 um  lane-place-2
outline                         core and 1.08 um margins      69.606 x 104.220 um  lane-place-2
core area                       67.446 x 102.060              6,883.5 um2          derived
starting utilization            after the scan swap           57.83%               make-signoff-6
placed cells                                                  28,691               make-signoff-6
placed cell area                                              4,080.5 um2          make-signoff-6
placed utilization                                            59.76%               make-signoff-6
mean placed cell area           4,080.5 / 28,691              0.142 um2            derived
SLVT share, placed              against 28%                   11.6%                make-signoff-6
==============================  ============================  ===================  ============

The plan's estimate was 27,000 cells at a mean of 0.11 um2, which gave a lane
of 58 x 88 um. The synthesized cells average 0.134 um2, so the lane came out
20% wider and 18% taller than planned.

9.2 Top
-------

The die holds four lane columns and three channels in width, and two lane rows
and the strip in height. The figures are listed below.

==============================  ============================  ==============  ============
Figure                          Derivation                    Value           Basis
==============================  ============================  ==============  ============
synthesized cells, own                                        10,842          top-final-4
registers                                                     4,924           top-place-2
SRAM area                       21 x 8.36 x 33.6              5,898.8 um2     kit
cell area after the scan swap                                 2,222.4 um2     top-final-4
taps                                                          29.0 um2        top-final-4
channels                        lane keep-outs, snapped       1.674 um        top-final-4
die width                       4 x 69.606 + 3 x 1.674        285.822 um      top-final-4
                                + 2.16 of margins, snapped
strip                           section 9.3                   51.57 um        top-final-4
die height                      2 x 104.220 + 51.57           262.170 um      top-final-4
                                + 2 x 1.08
die area                        285.822 x 262.170             74,934 um2      derived
aspect                          285.822 / 262.170             1.090           derived
core outside the lanes          283.662 x 260.010             15,720.3 um2    top-final-4
                                - 8 x 69.606 x 104.220
cells, taps and SRAMs           after the scan swap           8,150.2 um2     top-final-4
starting utilization            8,150.2 / 15,720.3            51.85%          top-final-4
placed cells, own                                             16,369          make-signoff-6
placed cell area, own                                         2,713.9 um2     make-signoff-6
routed cells, own                                             20,209          make-signoff-6
routed cell area, own                                         3,084.4 um2     make-signoff-6
placed cells, whole block       8 x 28,691 + 16,369           245,897         derived
==============================  ============================  ==============  ============

The plan's estimates were 14,000 cells and 3,200 registers of the top, and the
synthesized top has fewer cells but more registers. The die is within the
specification's 75,000 um2 by 66 um2, less than one row of the strip, so the
strip is derived again whenever the lane's size changes.

9.3 Strip height
----------------

The strip takes the height that brings the core outside the lanes to the
specification's 52%, capped by the outline of 75,000 um2. Both give 51.57 um
on this floorplan, and the top starts at 51.85% once the height is snapped to
the rows. A second height gives the rows room for the top's cells after
repair and for the SRAM hold buffers at a row density of at most 70%, with
repair adding half to the synthesized cells and about five ``BUFx2`` cells on
each of the 1,680 SRAM data, address and enable inputs (612 um2). That asks
55.35 um, above the outline's cap, so the floorplan reports it and keeps
51.57 um. The rule came from the first layout, whose hold repair padded ends
that already met their margin. The routed top of release 1.1 has
3,084.4 um2 of cells, hold buffers included, in 5,124 um2 of rows, which is
60%.

9.4 Lane edge
-------------

The lane pins are placed at two-track spacing on M5 along the north edge of
the lane, which faces the strip. The figures below rest on the lane width of
lane-place-2.

================================  ============================  =============  ============
Figure                            Derivation                    Value          Basis
================================  ============================  =============  ============
lane pins                         ports of ``rast_lane``        500            RTL
M5 tracks on the 69.606 um edge   69.606 / 0.048                1,450          derived
tracks for pins                   500 x 2, two-track spacing    1,000          derived
tracks left for supply straps     1,450 - 1,000                 450 (21.6 um)  derived
edge used by pins                 1,000 x 0.048 + 2 x 1.0       50 um (72%)    derived
================================  ============================  =============  ============

The pins need 48 um of the edge and 1 um at each corner, which sets the
narrowest lane at 50 um. The lane area sets the width instead, and run
lane-place-2 placed all 500 pins on M5 on the north edge.


=====================
10. Lane port budgets
=====================

Every lane port is registered inside the lane and in the top. The period less
the 26.7 ps setup uncertainty is divided between the top and the lane as
follows.

===========================  ===========  ==========================================
Constraint on ``rast_lane``  Value        Meaning
===========================  ===========  ==========================================
input delay, max             533.3 ps     top register and top wire (60%)
output delay, max            533.3 ps     top wire and top register setup (60%)
input and output delay, min  0 ps         hold is fixed in the top
lane share                   328.9 ps     888.9 - 533.3 - 26.7
===========================  ===========  ==========================================

The top takes the larger share because its wires cross the strip and fan out
to eight lanes. The broadcast path starts at the copy of the lane's own
column, which drives only lanes c and c+4 across the strip, so its wire is
about one strip height (51.57 um) rather than the 200 um from the west end to
lanes 3 and 7 of the plan's single register. The longest lane-port wire is now
the configuration, whose 58 registers in the feeder each drive all eight lanes,
with 213 um between the pins of columns 0 and 3 (three column pitches of
71.28 um in run top-final-4). The long wires of the broadcast move inside the top, from the input
FIFO to the copies of columns 2 and 3, where they are timed from the SRAM
read.

The terms below are the plan's estimates for a 200 um lane-port path at the
slow corner, with the typical wire RC of the platform. They remain the budget
check for the configuration wires, which a register placed between the
columns can keep within 200 um of every lane.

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

The top part of the input path is 305 ps against its 533.3 ps, and the lane
part is 45 ps against 328.9 ps. Because ``tri_wake`` lands on a port register,
the path into the root clock gate of the lane starts inside the lane and never
rides the broadcast wire.

The placed results of both levels are listed below, with ideal clocks. The top
was timed with the lane views of lane-place-2, so its figures cover every lane
port from both sides.

=====  ===============  =======  ==========  ============
Level  Worst setup ps   TNS ps   Hold ps     Run
=====  ===============  =======  ==========  ============
lane   +35.5            0        n/a         lane-place-2
top    +181.9           0        -8.0        top-place-2
=====  ===============  =======  ==========  ============

The worst path of the lane runs from a walker bound register through the
56-bit carry chain into the walker's ``remaining`` count. The worst path of the
top is ``scan_en`` into a lane pin, on which the lane's view asks 400 ps of
setup.
Hold is informational until the clock trees are built. The figures of the top
rest on the typical-only SRAM view, so those of paths through the SRAMs are
estimates.


===================
11. TILES_PER_CYCLE
===================

``TILES_PER_CYCLE`` is the number of tiles that a lane tests per cycle. It is
set once in ``rtl/rast_pkg.sv`` and never overridden at instantiation. The RTL
sets 3. Any value from 1 to 4 keeps the 40-cycle lane interval for triangles
that touch one or two tiles, whose regions hold a few tiles and take a few
cycles to walk. The emitter packs two tiles a beat whatever the value, so a
third tile found in one cycle waits for the next beat, and the walker holds its
group until then, so a region whose tiles are all touched gives 1.5 tiles a
cycle.

The value is chosen by this rule. Each value from 1 to 4 is synthesized in a
full lane, and the value whose lane comes nearest 27,000 cells is taken. A tie
goes to the larger value. The trial synthesis (runs lane-tiles-1 to
lane-tiles-4, lane RTL of commit ``4c35c4e`` with assertions committed later)
gave the results below.

==================  ===========  ============  ============  ==========
TILES_PER_CYCLE     Lane cells   Area um2      Difference    Chosen
==================  ===========  ============  ============  ==========
1                   24,028       3,310.1       -2,972
2                   26,220       3,561.8       -780
3                   27,519       3,695.4       +519          yes
4                   28,046       3,763.9       +1,046
==================  ===========  ============  ============  ==========

The difference is the lane cell count less 27,000. Three tiles a cycle comes
nearest, 519 cells over against 780 under at two, so ``TILES_PER_CYCLE`` is 3.
Section 9 is derived from the lane at that value.


==============
12. RTL freeze
==============

The RTL is frozen. The frozen RTL is the content of ``rtl/`` at commit
``daee217``, which repairs two faults of release 2.0 in the top: the re-arm
of the APB crossing after a core reset (section 6.3) and the count behind
``tri_ready`` (Crewkerne-RAST Interface, section 3). The lane's RTL is that
of the previous freeze at ``e3e6669``, which merged the TRI_CULL change of
release 1.2 (section 13). The lane's layout of release 2.0 and the top's
layout of release 2.1 are built from it. The testbench (``tb/``,
``tests/cases`` and ``tests/faults``) is locked with the RTL, and the rules
below hold for it as for the RTL.

From the freeze on:

- an RTL change needs a reason from a report, a review or a failing test, and
  its commit message names that reason;
- the bench's line and branch coverage is judged in CI at both levels by the
  sign-off command, against the specification's 90% of lines and of branches.
  At the freeze the lane's whole sign-off run (lane-signoff-1) measured 100%
  of 702 lines and 100% of 262 branches;
- a change to the RTL reopens the levels whose layout it changes: their
  layouts are rebuilt and their whole sign-off runs repeated.


===================================
13. Release 1.2, TRI_CULL by ECO
===================================

Release 1.2 adds one counter, TRI_CULL, so that the driver can tell triangles
culled by facing from rejected ones. Release 1.1's top is already in chip
integration, so the change is made as a functional ECO on its routed
database. The lanes, the outline, the pins and the place of every existing
cell stay as released. Release 1.1's RTL and layout scripts stay unchanged,
and the RTL change is a patch in ``eco/`` that the build applies to a copy.

13.1 Function
-------------

TRI_CULL is read-only at 0x030 and behaves as TRI_DROP does. It is reset to 0
by ``rst_n`` and left unchanged by ``presetn``, a read needs the core, and a
read while the APB side sees the core in reset ends with ``pslverr``. It steps
once for every drop beat that the drain removes with bit 16 set (reason 1,
culled). TRI_DROP still counts every drop beat.

13.2 Event
----------

The drain registers ``cull_event`` at the edge where it registers
``drop_event``, from the same take of a drop beat and bit 16 of the selected
head beat (``head_selected[16]``). The register sits behind its own clock
gate, enabled by the next value, its own value or the reset, so it is cleared
by the core reset like ``drop_event``. ``cull_event`` is therefore never 1
without ``drop_event``, which an assertion in the drain checks.

13.3 Counter
------------

TRI_CULL is a fifth instance of the counter of section 5 in ``rast_apb``
(``g_counter[4]``): a low half, its registered all-ones flag and a high half,
each half behind its own clock gate. The low half's gate opens on the event
of section 13.2, the high half's on the event with the all-ones flag set,
and both on the core reset, as the gates of the other counters do. It adds
33 registers. The high half steps at the edge where the low
half wraps, so a read never sees a torn value, and the counter wraps from
0xFFFFFFFF to 0.

13.4 Read path
--------------

On the APB side the address decode accepts word 0xC as a register that needs
the core on a read, exactly as it accepts TRI_DROP. A write to 0x030 is
ignored and ends without ``pslverr``. In the core domain the read-data
select gains the TRI_CULL value for holding word 0xC, which before the change
fell to the default arm (BEAT_OUT).

In the netlist the decode change is made at its inputs. The decode sees word
0xC as word 0xA (TRI_DROP), whose decode is the same, through two gates on
``paddr[3]`` and ``paddr[4]`` that leave the holding register's own inputs
alone. Each of the 32 read-data register inputs gets a two-way select between
its old input and the TRI_CULL bit, driven by a decode of holding word 0xC.
The read-data registers load only through their own clock gate, at the
start of a read, so the select has no effect between reads.

13.5 Placement
--------------

The new cells go into free sites of the strip without moving an existing
cell. Only filler cells that cover a chosen site give way, and the strip is
filled again after the change. The script gives each group a target, and
the layout tool places the cells in the nearest free sites. The groups stand
as below (run eco-1).

==========================  ==================================================
Group                       Place
==========================  ==================================================
``cull_event`` and gate     beside ``drop_event`` and its input gate, x 98 to
                            101 um, y 151 to 152 um
TRI_CULL counter            in the row band east of the other four counters,
                            x 16 to 31 um, y 106 to 114 um
read-data selects           beside the read-data registers, x 19 to 53 um,
                            y 106 to 111 um
APB decode gates            beside the ``paddr`` input buffers, x 66 to 68 um,
                            y 106 to 107 um
==========================  ==================================================

The wire from ``head_selected[16]`` at the strip's east end to the drain's
event register is about 200 um long, so it is driven by a new buffer at its
source.

13.6 Clock and scan
-------------------

The three new clock gates take ``clk`` from existing leaves of the top's
tree next to them, the leaf of ``drop_event`` for the event gate and the leaf
of the other counters' gates for the two counter gates. Their test enable
is ``scan_en``, as for every other gate, so that the chain shifts through
the counter. Every new register
is a scan flop behind one of these gates, so the clock-gated share holds. The
34 new registers join chain 8 (core clock). Each group is inserted into an
existing hop of chain 8 next to it, the event register in the hop that leaves
``drop_event`` and the 33 counter registers in a hop between two of the
existing counters' registers. Every scan flop inverts, and the chain's
polarity after each inserted group changes with its length, which the scan
description records flop by flop. Their scan enable comes from the scan-enable
net of the nearest existing tile.

13.7 Budget
-----------

The change adds 217 cells (run eco-1): 34 registers, 3 clock gates, 2 hold
cells on the scan hops into the new groups, and 178 logic cells and
buffers, against a bound of 1,000 added cells. Routing is incremental. It
routes the 217 new nets and the 49 existing nets whose pins changed, and
moves the wires of 57 neighbours, 323 nets in all against a bound of 5% of
the top's 22,965 routed nets.


13.8 Release 2.0
----------------

Release 2.0 takes the change into the RTL, the model and the bench, and
builds both levels from them. The function of sections 13.1 to 13.4 stands
unchanged. The placement, clock and scan of sections 13.5 to 13.7 belong to
release 1.2's ECO alone, since release 2.0 places, clocks and stitches the
new registers with the rest of the top.

=============================
14. Spare cells, release 2.0
=============================

Release 2.0 is built from the RTL at both levels with the TRI_CULL counter of
section 13 in it, and both levels carry spare cells, so that a later fix can
be made in the metal layers alone. The lane is placed eight times, so each
lane instance carries its own spares. The spares are placed after global
placement and tied off until a change uses them.

14.1 Mix
--------

Every group holds the cells below. They are the cells that the fixes of this
logic would take: counters and their carry, APB decode, the drain's
selection, the lane's classification and the walker's control. The kit has
no two-way multiplexer cell, so ``AO22x1`` with one of the group's
inverters on its select stands for it. The spares are LVT, the Vt of most of
the logic. The flop is the level's most common scan flop, found by query,
which is ``SDFHx1`` in LVT at both levels, so that a new register can join a
chain in the same change.

================  =====  ==========================================================
Cell              Count  Reason
================  =====  ==========================================================
scan flop         2      a new state or counter bit, or a register retimed by a fix
``NAND2x1``       1      a qualified enable or a decode term
``NOR2x1``        1      a qualified enable or a decode term
``NAND3x1``       1      an address decode or a three-way condition
``AOI21x1``       1      a set or clear term on a state bit
``OAI21x1``       1      a set or clear term on a state bit
``XOR2x1``        1      a counter bit, a parity or a compare
``AO22x1``        1      the two-way select of a read path or of the drain
``INVx1``         2      the select of the ``AO22x1``, and the polarity of any cell
``BUFx4``         1      a drive for a new net across the strip or a lane
================  =====  ==========================================================

That makes 12 spare cells a group. A wider function takes cells of two
neighbouring groups. The groups at the control registers (section 14.3)
also hold an ``ICGx1``, so that new registers there can sit behind a clock
gate of their own. Each group has three ``TIELOx1`` cells and one
``TIEHIx1``, which the count of spares leaves out (section 14.4).

14.2 Count
----------

Each level carries about 1% of its placed cells as spares, in whole groups.
The lane has 26 groups and 314 spares, and the top 18 groups and 218
spares. The top's logic lies in two long bands, which need more groups for
their length than its cell count alone would give. The own check counts the
spares against the level's other standard cells, taps and fill left out,
after placement and after routing, and both figures must lie between 0.8%
and 1.5%. The top's repairs, tree and hold buffers add about 40% to its
cells after placement, so its share falls from about 1.4% after placement
to about 1.0% after routing. The lane's share is about 1.1% and 1.0%.

The spares and their tie cells take 51.7 um2 of the lane (47.2 and 4.5 um2),
0.75% of its core, and 35.9 um2 of the top (32.8 and 3.1 um2), 0.23% of its
free area. They are placed after the starting utilization is taken, so
section 9's starting figures do not count them, and the placed and routed
utilization do.

14.3 Groups
-----------

A group's place is the mean position of the level's standard cells in one
tile of a grid, so groups stand where the logic is. The grid covers the
bounding box of the level's standard cells after global placement, and a
tile gets a group when it holds at least 50 of them in the lane or 100 in
the top. Two further groups stand at the mean position of each level's
control registers below, which makes the groups denser where the control
logic sits. The step stops when a set matches no register.

=========  ================  ==================  ============================================
Level      Grid (columns     Tile                Control register sets
           by rows)
=========  ================  ==================  ============================================
lane       4 by 6            16.9 x 17.0 um      classification (``u_classify``), walker
                                                 control (``tile_*``, ``box_*``, ``phase``,
                                                 ``remaining``, ``row_first``, ``kind``
                                                 of ``u_walk``)
top        7 by 3            40.5 x 17.2 um      APB and counters (``u_apb``), drain
                                                 selection (``u_drain``)
=========  ================  ==================  ============================================

Every tile of the lane holds logic, which gives 24 grid groups and 2 control
groups. In the top the strip is the bounding box. Its north and south bands
each get seven groups, and the middle row of tiles gets one only at the
strip's west and east ends, where the input register and the drain fill the
strip's height. That gives 16 grid groups and 2 control groups. Detailed
placement then moves each group's cells to free sites near its place, within
the rows, so no spare stands in the SRAM row or in a channel.

Distances are straight lines between cell centres. The rule is judged on
every placed standard cell other than taps, fill and the spares, by two
figures: the distance to the nearest spare of each type, the largest over
the types, and the distance to the nearest group, taken at the mean position
of its spares. Both must be at most 15 um in the lane and at most 25 um in
the top. With groups at the tiles' centres the bounds would be 12.0 um in
the lane (half a tile's diagonal) and 20.8 um in the top (half a tile along
a band and half the band's height across it). The groups stand at the mean
of their tiles' cells instead, which moves them towards the dense logic and
lengthens the distance at the edges, so the specification keeps 15 um and
25 um. The step writes the count, the mix and each group's place and source
into a report beside the placed database.

14.4 Tie-off and use
--------------------

Every input of a spare is connected to a ``TIELOx1`` of its group, and every
output is left open. The flops' inputs, clock, scan input, scan enable and
data included, share one tie cell, and the logic cells' inputs go to two
more in turn, so that no tie net grows long. The ``TIEHIx1`` stands with its
output open and gives a change its constant 1. A metal-only change connects
a spare by cutting it from its tie net and joining the nets that it needs,
with no change in the base layers.

The flops' clock is tied, so the spares are on no clock tree and on no
timing path, and they join no scan chain, since the chains are stitched
before the spares are placed and ordered again only along their own links.
Every spare and tie cell and every tie net is marked do-not-touch, so
repairs neither size nor buffer nor remove them. The flops are marked only
after the clock tree is built, because the tree builder stops on a
do-not-touch flop.

A change that uses a spare flop takes its clock from the nearest leaf of
the clock gate that covers its logic, in the flop's own clock (``clk`` or
``pclk``), or from the group's ``ICGx1`` where the group has one, and
stitches it into the chain of that clock next to a flop of the same leaf.
The change is then checked for hold at FF in both modes, and the scan
description is written again. A change to the lane is made once and holds
in all eight instances, and it can use only the lane's existing ports, since
the lane has no spare ports. The top's 36 spare flops and 198 logic spares
are about the size of release 1.2's change (34 registers and 178 logic
cells), so a change of that size would take most of them.

The own checks that count flops leave out a flop whose clock pin is driven
by a tie cell: the clock-gated share counts the flops on a clock, and the
scan checks count the flops that must be in a chain. Each prints how many it
left out. The own spare check reads the placed and the routed DEF of each
level and judges the tie-off, the count, the mix of every group and both
distances.
