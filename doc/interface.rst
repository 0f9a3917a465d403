========================
Crewkerne-RAST Interface
========================

Crewkerne-RAST takes triangles on a 320-bit valid/ready port on its west edge
and sends coarse-raster records on a 128-bit valid/ready port on its east edge.
APB registers on the south edge hold the scissor box, the cull mode, the lane
enables and five counters (four before release 1.2). The core clock ``clk`` runs at 1.125 GHz and the APB
clock ``pclk`` at 200 MHz, asynchronous to each other. The function behind the
ports is given in the Crewkerne-RAST Specification, section 3.


========
1. Ports
========

The block has the following ports. ``tri_ready``, ``out_valid``, ``out_data``
and ``pready`` are driven straight from registers.

============  ===  =====  =====  =====  =============================================
Port          Dir  Width  Clock  Edge   Function
============  ===  =====  =====  =====  =============================================
clk           in   1             south  core clock
rst_n         in   1             south  core reset, active low, asynchronous
pclk          in   1             south  APB clock
presetn       in   1             south  APB reset, active low, asynchronous
tri_valid     in   1      clk    west   triangle offered
tri_data      in   320    clk    west   triangle word (section 3)
tri_ready     out  1      clk    west   triangle can be accepted
out_valid     out  1      clk    east   beat offered
out_data      out  128    clk    east   beat (section 4)
out_ready     in   1      clk    east   beat can be taken
psel          in   1      pclk   south  APB select
penable       in   1      pclk   south  APB access phase
pwrite        in   1      pclk   south  APB write
paddr         in   12     pclk   south  APB byte address
pwdata        in   32     pclk   south  APB write data
prdata        out  32     pclk   south  APB read data
pready        out  1      pclk   south  APB transfer done
pslverr       out  1      pclk   south  APB error
scan_en       in   1             south  scan shift enable, 0 in functional mode
scan_in       in   10            south  scan chain inputs
scan_out      out  10            south  scan chain outputs, 0 in the RTL
============  ===  =====  =====  =====  =============================================

The ten scan chains are listed below. No chain crosses a clock domain. The
chains are stitched in the layout, so ``scan_out`` is tied to 0 in the RTL.

======  ===============================  ======  ============  ============
Chain   Through                          Clock   Flops         Run
======  ===============================  ======  ============  ============
0 to 7  lanes 0 to 7, one chain each     clk     3,627 each    lane-place-2
8       core registers of the top        clk     4,779         eco-1
9       APB registers of the top         pclk    179           top-place-2
======  ===============================  ======  ============  ============

The stages of each of the 69 synchronizer groups of the top stay in order on
their chain (run top-place-2), and from release 1.1 also once the chains are
ordered again by clock leaf after the tree, with the three stages of each
reset synchronizer kept together (runs make-signoff-4 to make-signoff-6, floorplan check of the
final databases).


==============
2. Port timing
==============

The port budgets hold at the slow corner in the functional mode and are
referenced to the clock at the port registers. Every input is driven by a
``BUFx4_ASAP7_75t_L`` cell and every output drives 5 fF. Setup uncertainty is
3% of the period (26.7 ps on ``clk``, 150 ps on ``pclk``) and hold uncertainty
is 8 ps.

============================  ======  ==============  ============================
Ports                         Clock   Budget          Left inside the block
============================  ======  ==============  ============================
``tri_valid``, ``tri_data``   clk     578 ps input    284 ps to the input register
``tri_ready``                 clk     578 ps output   284 ps from its register
``out_valid``, ``out_data``   clk     400 ps output   462 ps from their registers
``out_ready``                 clk     400 ps input    462 ps to its register
APB inputs                    pclk    2.5 ns input    2.35 ns
APB outputs                   pclk    2.5 ns output   2.35 ns
all ports, shift mode         both    5 ns in, out    4.7 ns at 10 ns
============================  ======  ==============  ============================


=================
3. Triangle input
=================

A triangle is accepted at every rising edge of ``clk`` at which ``tri_valid``
and ``tri_ready`` are both 1. ``tri_data`` is sampled only at that edge, and
``tri_valid`` may rise or fall at any edge. ``tri_ready`` is 0 while the core is
in reset and while the input FIFO, counting the triangles accepted but not yet
written, has no room for one more. Otherwise it is 1. With dispatch stopped,
exactly 128 triangles are accepted before ``tri_ready`` stays 0. No accepted
triangle is lost, except by a core reset.

The triangle word holds three vertices of clip-space x, y and w in FP32 and a
16-bit tag, laid out as follows.

=========  ==========  ======================================
Bits       Field       Use
=========  ==========  ======================================
31:0       x0          vertex 0
63:32      y0
95:64      w0
127:96     x1          vertex 1
159:128    y1
191:160    w1
223:192    x2          vertex 2
255:224    y2
287:256    w2
303:288    tag         returned in every beat of the record
319:304    reserved    stored in the input FIFO, never used
=========  ==========  ======================================

Every FP32 value is legal. NaN and infinity reject the triangle, and zeros and
denormals are flushed to zero. Each accepted triangle produces one record at the
output unless it is rejected or culled, or a core reset intervenes.


================
4. Output stream
================

A beat is transferred at every rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both 1. Once ``out_valid`` is 1, it stays 1 and ``out_data``
stays unchanged until the beat is transferred, except when a core reset clears
it. ``out_ready`` may change at any edge, within a record too. ``out_valid`` may
be 0 between two beats of one record, and ``out_data`` has no meaning while
``out_valid`` is 0.

The stream holds the records of the triangles that are neither rejected nor
culled, in acceptance order. Records never interleave, and every record is
complete unless a core reset cuts it. A record holds four plane beats and then
one tile beat for every two touched tiles, rounded up, so a triangle that
touches n tiles has ``4 + ceil(n/2)`` beats. All bits that the tables below do
not name are 0.

Every beat starts with this header.

=========  ============  ==================================================
Bits       Field         Values
=========  ============  ==================================================
127:126    type          0 plane, 1 tile, 2 drop, 3 never sent
125        last          1 on the final beat of a record
124:123    index         plane beat 0 to 3, 0 in tile and drop beats
122:0      payload       by type
=========  ============  ==================================================

Plane beats 0, 1 and 2 carry edge k = index, after polarity, in 36-bit two's
complement. Their last bit is always 0.

=========  ==========================================
Bits       Field
=========  ==========================================
35:0       a_k
71:36      b_k
107:72     c_k
=========  ==========================================

Plane beat 3 carries the rest of the plane record. Its last bit is 1 when the
triangle touches no tile, which is legal.

=========  ==================================================================
Bits       Field
=========  ==================================================================
15:0       tag
23:16      E, the largest biased exponent of the nine values
24         external, 1 when the region is the scissor box
25         flipped, 1 when det < 0 and polarity was applied
36:26      tx0
47:37      ty0
58:48      tx1
69:59      ty1, the walk region as computed, also when empty
122:70     det, 53-bit two's complement, before polarity
=========  ==================================================================

A tile beat holds up to two tiles in walk order, rows ascending and columns
ascending within a row, and a pair may span two rows. Only the final tile beat
of a record may hold a single tile, and its tile 1 field is then 0.

=========  ==========================================
Bits       Field
=========  ==========================================
15:0       tag
51:16      tile 0, valid is 1
87:52      tile 1, or 0 when absent
=========  ==========================================

Each tile field has this layout.

=========  ==================================================================
Bits       Field
=========  ==================================================================
10:0       tx
21:11      ty
22         1 full, 0 partial
25:23      x_lo, first column inside the scissor box, 0 to 7 in the tile
28:26      x_hi, last column inside the scissor box
31:29      y_lo, first row inside the scissor box
34:32      y_hi, last row inside the scissor box
35         valid
=========  ==================================================================

A full tile carries the span 0 to 7 in both directions. A partial tile carries
its scissor span, which is 0 to 7 when the scissor box does not cut it.

A rejected or culled triangle sends one drop beat on its lane's link. The drain
removes it and counts it in TRI_DROP, so a drop beat never appears at
``out_data``. It has type 2, last 1 and index 0.

=========  ==========================================
Bits       Field
=========  ==========================================
15:0       tag
16         reason, 0 rejected, 1 culled
=========  ==========================================


================
5. APB registers
================

The slave follows APB3 with wait states and ``pslverr``. ``paddr`` is a byte
address and every register is 32 bits wide. An access to a register that needs
the core crosses to ``clk`` and back, so it takes several ``pclk`` cycles. The
number of wait states is not fixed. ``prdata`` is valid when ``pready`` is 1 on
a read and is 0 on a write or an error. Fields not named below read as 0 and
ignore writes. A write to ID, STATUS or a counter is ignored and ends without
``pslverr``.

The register map is as follows. Staging values are reset by ``presetn`` and core
values by ``rst_n``.

=======  ==========  ======  ===========  ===========  ========================
Address  Register    Access  Reset        Reset by     Needs the core
=======  ==========  ======  ===========  ===========  ========================
0x000    ID          RO      0x52415354   constant     no
0x004    STATUS      RO      0x0000FF00   ``rst_n``    on read
0x008    SCISSOR_X   RW      0x3FFF0000   ``presetn``  no
0x00C    SCISSOR_Y   RW      0x3FFF0000   ``presetn``  no
0x010    CONTROL     RW      0x000000FF   ``presetn``  on write
0x020    TRI_IN      RO      0x00000000   ``rst_n``    on read
0x024    TRI_OUT     RO      0x00000000   ``rst_n``    on read
0x028    TRI_DROP    RO      0x00000000   ``rst_n``    on read
0x02C    BEAT_OUT    RO      0x00000000   ``rst_n``    on read
0x030    TRI_CULL    RO      0x00000000   ``rst_n``    on read
=======  ==========  ======  ===========  ===========  ========================

TRI_CULL was added in release 1.2. In releases 1.0 and 1.1 the address 0x030
is not in the map and an access to it ends with ``pslverr``. Software must
take the release from the chip's own identification, because a read of
0x030 also ends with ``pslverr`` in release 1.2 while the APB side sees the
core in reset.

The fields are listed below. Scissor coordinates are inclusive pixel indices,
and x0 > x1 or y0 > y1 gives an empty box, which is legal. Reads of SCISSOR_X,
SCISSOR_Y and CONTROL return the staging values. The active enables and cull
are read in STATUS, and the active scissor box cannot be read.

==========  =======  ==============  ===========================================
Register    Bits     Field           Meaning
==========  =======  ==============  ===========================================
STATUS      0        pending         a commit waits for its switch
STATUS      15:8     enables         active lane enables, bit i for lane i
STATUS      17:16    cull            active cull mode
SCISSOR_X   13:0     x0              left pixel column, reset 0
SCISSOR_X   29:16    x1              right pixel column, reset 16383
SCISSOR_Y   13:0     y0              top pixel row, reset 0
SCISSOR_Y   29:16    y1              bottom pixel row, reset 16383
CONTROL     7:0      enables         lane enables, reset 0xFF
CONTROL     9:8      cull            bit 8 culls det > 0 (front), bit 9 culls
                                     det < 0 (back), reset 0
==========  =======  ==============  ===========================================


==================
6. Error responses
==================

``pslverr`` is 1 in the cases below and 0 otherwise. An access that ends with
``pslverr`` has ``prdata`` 0 and changes no register. The APB side sees the
core in reset from the moment its synchronizer shows the core reset until it
shows the core ready again, within the time after the core leaves reset that
the Crewkerne-RAST Specification, section 6.3, gives.

+----------------------------------------------------+------------------------------------+
| Access                                             | Response                           |
+====================================================+====================================+
| Any address not in the map, ``paddr[1:0]`` not 0   | ``pslverr`` 1.                     |
| included.                                          |                                    |
+----------------------------------------------------+------------------------------------+
| Read of STATUS or a counter, or write of CONTROL,  | ``pslverr`` 1. CONTROL staging is  |
| while the APB side sees the core in reset.         | unchanged.                         |
+----------------------------------------------------+------------------------------------+
| Access that needs the core, pending when a core    | ``pslverr`` 1, unless the          |
| reset starts.                                      | acknowledge was seen first         |
|                                                    | (section 10).                      |
+----------------------------------------------------+------------------------------------+


=======================
7. Configuration commit
=======================

Scissor box, cull mode and lane enables change together at one switch point. A
write of CONTROL that ends without ``pslverr`` stores ``pwdata`` in the CONTROL
staging register and sends SCISSOR_X, SCISSOR_Y and the new CONTROL to the core
as one set. The access ends once the core holds the set, and STATUS bit 0 reads
1 from then until the switch.

The core pauses dispatch from the input FIFO and switches once the drain has
taken the last beat (or the drop beat) of every triangle dispatched, which
needs every lane idle and every output FIFO empty. Up to four beats that the
drain has taken may still wait for ``out_ready`` at the switch. The output must
therefore drain down to those four beats, and while ``out_ready`` stays 0 with
more beats left the switch waits. At the switch the three settings change
together, STATUS bit 0 returns to 0, and the lane rotation restarts at the
lowest enabled lane. Triangles continue to be accepted while a commit is
pending.

Each triangle uses the settings below.

==================================================  ==========================
Triangle                                            Settings
==================================================  ==========================
dispatched before the set reaches the core          old
in the input FIFO when the set reaches the core     new
accepted after the CONTROL write ends               new
==================================================  ==========================

Dispatch cannot be seen at the ports. A triangle accepted before the write ends
may therefore use either set. Every CONTROL write commits, one that repeats
the active values included. Enables of 0x00 stop dispatch, and ``tri_ready``
then falls once the input FIFO is full. Software reads STATUS bit 0 to learn
that a switch has happened.


===========
8. Counters
===========

The counters count in the core domain, are 32 bits wide and wrap to 0. A core
reset clears them and an APB reset leaves them unchanged.

==========  =================================================================
Counter     Increments once for every
==========  =================================================================
TRI_IN      triangle accepted at the triangle input
TRI_OUT     record whose last beat the drain takes for the output
TRI_DROP    drop beat removed by the drain
BEAT_OUT    beat that the drain takes for the output
TRI_CULL    drop beat removed by the drain whose reason (bit 16) is 1, culled
==========  =================================================================

TRI_CULL was added in release 1.2 (section 5).

The drain takes a beat from the head of an output FIFO into its select
register, and the beat reaches ``out_data`` two edges later at the earliest. Up
to four taken beats can wait for ``out_ready``. TRI_OUT and BEAT_OUT therefore
count a beat before its transfer at the output, by up to four beats.

A read returns the value at the cycle when the request reaches the core, which
lies between the start and the end of the access. Two counters read one after
the other are not taken at the same cycle. With the engine idle, TRI_IN equals
TRI_OUT plus TRI_DROP, and BEAT_OUT equals the sum of the record lengths.
TRI_DROP counts every drop beat, culled ones included. With the engine idle,
TRI_CULL equals the number of triangles culled by facing and TRI_DROP less
TRI_CULL, modulo 2^32, the number rejected. TRI_CULL is therefore at most
TRI_DROP until TRI_DROP wraps, which takes at least 2^32 drop beats after a
core reset. A drop beat steps TRI_DROP and TRI_CULL at the same ``clk``
edge, so one read of each after the engine is idle gives a consistent pair.
Note that every sum and difference of counters here is modulo 2^32.


==================
9. Reset behaviour
==================

Each reset pin enters a three-flop synchronizer in its own domain. The port
handshake registers are cleared one cycle before the logic behind them enters
reset and are released no earlier than it leaves. No port accepts a transfer
while the logic behind it is in reset. The edges below are counted in the
domain of the reset, from the first edge that samples the pin low (or high).

=================================  =====================  ======================
Event                              ``rst_n``, clk edge    ``presetn``, pclk edge
=================================  =====================  ======================
handshake outputs forced to 0      3                      3
logic in reset                     4                      4
handshake outputs may rise again   4 after the release    4 after the release
``tri_ready`` is 1                 4 after the release    unaffected
first transfer possible            5 after the release    5 after the release
=================================  =====================  ======================

``rst_n`` must be held low for at least 4 ``clk`` cycles and ``presetn`` for at
least 2 ``pclk`` cycles, as derived in the Crewkerne-RAST Specification,
section 6.3. Between two core resets ``rst_n`` must stay high for at least 16
``clk`` and 12 ``pclk`` cycles. The ports behave as follows while each reset is asserted.

=========================  ==============================  ======================
Port or state              Core reset                      APB reset
=========================  ==============================  ======================
``tri_ready``              0, ``tri_valid`` ignored        unaffected
``out_valid``              0, record in progress cut       unaffected
``pready``                 unaffected                      0, access ignored
active configuration       scissor 0 to 16383, cull 0,     unchanged
                           enables 0xFF, commit dropped
staging registers          unchanged                       reset values
counters, TRI_CULL too      0                               unchanged
=========================  ==============================  ======================

After a core reset the first beat at the output is plane beat 0 of a triangle
accepted after the reset. A core reset does not apply the staging values, so
software writes CONTROL again to restore its settings.


======================
10. Requests that meet
======================

The outcome of every pair of requests that can meet on one register or
resource is listed below. Where the order is free, either outcome is correct.

+----------------------------------------------+--------------------------------------------------+
| Case                                         | Outcome                                          |
+==============================================+==================================================+
| CONTROL write while a commit is pending.     | The new set replaces the pending one, and one    |
|                                              | switch applies the newest set. STATUS bit 0      |
|                                              | stays 1 until that switch.                       |
+----------------------------------------------+--------------------------------------------------+
| SCISSOR_X or SCISSOR_Y write while a commit  | Staging only. The pending set keeps the values   |
| is pending.                                  | taken at its CONTROL write.                      |
+----------------------------------------------+--------------------------------------------------+
| CONTROL read while a commit is pending.      | Returns the newest CONTROL value written.        |
+----------------------------------------------+--------------------------------------------------+
| Triangle accepted while a commit is pending. | Written to the input FIFO and dispatched after   |
|                                              | the switch with the new settings.                |
+----------------------------------------------+--------------------------------------------------+
| Triangle accepted while a CONTROL write is   | Free. It uses the old or the new settings        |
| in progress.                                 | (section 7).                                     |
+----------------------------------------------+--------------------------------------------------+
| CONTROL write while the active enables are   | Switches at once, since no triangle is in        |
| 0x00.                                        | flight, and dispatch follows the new enables.    |
+----------------------------------------------+--------------------------------------------------+
| ``tri_valid`` while ``tri_ready`` is 0,      | Ignored and not counted.                         |
| during a core reset included.                |                                                  |
+----------------------------------------------+--------------------------------------------------+
| Triangle offered in the first cycle in which | Accepted.                                        |
| ``tri_ready`` is 1 after a core reset.       |                                                  |
+----------------------------------------------+--------------------------------------------------+
| ``out_ready`` 0 while a record is partly     | The record pauses with ``out_valid`` and         |
| sent.                                        | ``out_data`` held. No beat of another record is  |
|                                              | sent, nothing is lost and there is no time       |
|                                              | limit. The lanes and then ``tri_ready`` stall as |
|                                              | the buffers fill.                                |
+----------------------------------------------+--------------------------------------------------+
| Core reset while a record is partly sent.    | ``out_valid`` falls and the record is never      |
|                                              | finished.                                        |
+----------------------------------------------+--------------------------------------------------+
| Counter read while the counter increments.   | Free. It returns the value before or after the   |
|                                              | increment.                                       |
+----------------------------------------------+--------------------------------------------------+
| Access that needs the core, pending when a   | Ends with ``pslverr`` 1 and ``prdata`` 0, unless |
| core reset starts.                           | the APB side saw the acknowledge before it saw   |
|                                              | the reset, in which case it ends normally. The   |
|                                              | core never serves it after the reset. The reset  |
|                                              | leaves the active settings at their reset values |
|                                              | either way, so a CONTROL write that ends         |
|                                              | normally has changed only the CONTROL staging    |
|                                              | register.                                        |
+----------------------------------------------+--------------------------------------------------+
| Access that needs the core and starts while  | ``pslverr`` 1, no effect.                        |
| the APB side sees the core in reset.         |                                                  |
+----------------------------------------------+--------------------------------------------------+
| Access that needs the core and starts after  | Free. It ends with ``pslverr`` 1 or normally.    |
| the core leaves reset but before the APB     |                                                  |
| side sees it ready.                          |                                                  |
+----------------------------------------------+--------------------------------------------------+
| Access that needs the core and starts later. | Normal.                                          |
+----------------------------------------------+--------------------------------------------------+
| Access that does not need the core, during a | Normal.                                          |
| core reset.                                  |                                                  |
+----------------------------------------------+--------------------------------------------------+
| APB reset while an access that needs the     | The access can still end up to edge 3 of the     |
| core is pending.                             | reset, and after that it never ends on the bus.  |
|                                              | Its request is carried out in the core, so a     |
|                                              | CONTROL write still commits, and a read result   |
|                                              | is discarded.                                    |
+----------------------------------------------+--------------------------------------------------+
| Access whose setup phase is at any pclk edge | Normal. It ends at edge 5 at the earliest. An    |
| after presetn rises.                         | access that needs the core may wait until the    |
|                                              | acknowledge of an earlier request has fallen.    |
+----------------------------------------------+--------------------------------------------------+
| Both resets together.                        | Both domains reset. Staging and active settings  |
|                                              | take their reset values.                         |
+----------------------------------------------+--------------------------------------------------+
