==========================
Crewkerne-RAST Integration
==========================

Crewkerne-RAST is the coarse rasterizer of one raster engine of a desktop GPU,
delivered as one ASAP7 hard macro (``rast_top``) that runs at 1.125 GHz. The
macro contains eight instances of one hardened lane (``rast_lane``), 21 SRAMs
(``fakeregfile_128x64``) and the top logic. Triangles enter on the west edge
and coarse-raster records leave on the east edge. The APB registers, both
clocks, both resets and the scan ports are on the south edge. The function is
given in the Crewkerne-RAST Specification and the ports bit by bit in the
Crewkerne-RAST Interface.

Every figure below names its run, and the table of runs gives the commit of
each. The views described here are those of release 2.0 (commit
``0112184``, runs make-signoff-8 and handoff-7), built from the RTL at both
levels with the TRI_CULL counter of release 1.2 in the RTL and with spare
cells in both levels (Crewkerne-RAST Specification, section 14). Release
2.0 keeps release 1.1's abstract byte for byte (section 10), and every other
view of both levels is new. Release 1.1 kept release 1.0's outline,
floorplan and interfaces, but its netlists differ, and the pins of both
levels moved along their edges (section 2.2). Figures in the sections below
that name a run of release 1.1 or 1.2 were not measured again for release
2.0.


================================
1. Deliverables and their checks
================================

1.1 Hand-off folder
-------------------

``make handoff`` builds the views from the final databases into
``build/handoff``. The folder holds the files below.

================  =============================================  ================================================
Folder            Files                                          Content
================  =============================================  ================================================
``gds/``          ``rast_lane.gds``, ``rast_top.gds``            Layout of the lane, and of the top with the
                                                                 eight lanes merged in. The SRAMs are empty
                                                                 cells (section 8).
``lef/``          ``rast_lane.lef``, ``rast_top.lef``            Abstracts. The top's holds its signal pins on
                                                                 the west, east and south edges on their layers,
                                                                 VDD and VSS on M8 and M9, and obstructions on M1
                                                                 to M7 over the whole outline.
``lib/``          ``rast_lane_ss.lib``, ``rast_lane_ff.lib``,    Timing models. The lane's TT model carries the
                  ``rast_lane_tt.lib``, ``rast_top_ss.lib``,     lane's measured power. The top has no TT model.
                  ``rast_top_ff.lib``
``netlist/``      ``rast_lane.v``, ``rast_top.v``                Final netlists after scan insertion and routing.
                                                                 The top instantiates ``rast_lane`` eight times
                                                                 and ``fakeregfile_128x64`` 21 times.
``spef/``         ``rast_lane.spef``, ``rast_top.spef``          Parasitics of the final layouts.
``def/``          ``rast_top.def``                               Routed layout of the top, with the lanes as
                                                                 placed instances.
``sdc/``          ``LEVEL.MODE.CORNER.sdc``                      Standalone constraints of both levels, modes
                                                                 ``func`` and ``shift``, corners ``ss`` and
                                                                 ``ff`` (section 5.3).
``scan/``         ``scan_chains.txt``, ``rast_top.chains.csv``   The ten scan chains (section 6).
``MANIFEST.txt``                                                 Checksum of every file and the commit that the
                                                                 views were built from.
================  =============================================  ================================================

The models are written at the kit's corners SS (0.63 V, 100 C), FF (0.77 V,
0 C) and TT (0.70 V, 25 C). Their arcs leave out the input driver and hold
no derate, so the chip's constraints must give the ports their drivers and
the block the specification's 5% derates.

A chip that places the block as a macro reads ``rast_top.lef``,
``rast_top_ss.lib``, ``rast_top_ff.lib`` and ``rast_top.gds``. A flat or
hierarchical analysis of the block reads both netlists and SPEF files, the
lane's models and the kit's SRAM view.

1.2 Checks of the views
-----------------------

Each view was checked against the final design in the release run
handoff-7, and each check was seen to fail on bad views (runs
handoff-probes-1 to handoff-probes-8; handoff-probes-6 adds a lane FF view
with the SS delays, and handoff-probes-7 and 8 run the spoilt abstracts
against release 1.1's LEFs too). The results are listed below.

=========================  ============================================  ==========  ===========================
View                       Compared against                              Bound       Result
=========================  ============================================  ==========  ===========================
LEF of both levels         routed DEF of the level: size, pin names,     equal       pass
                           layers, shapes and sides
Both LEFs                  release 1.1's LEFs                            equal       equal byte for byte
Top's SS and FF models     port slacks of the final database             1.0 ps      worst 0.779 ps
Lane's SS and FF models    flat timing at every lane pin                 1.0 ps      worst 1.013 ps, a listed
                                                                                     miss
Lane's TT model            the lane's measured power                     0.1%        equal
Standalone SDC files       the flow's constraints, port by port          1.0 ps      worst 0.001 ps
Scan description           a simulated shift through every chain         equal       pass
Routed netlists            the RTL, ``scan_en`` held at 0                proof       equivalent, both levels
=========================  ============================================  ==========  ===========================

The lane's models agree with flat timing within 1.013 ps at their worst
pin (``u_lane2/link_valid``, SS setup), just over the bound, and within
0.731 ps at FF. A model gives each output's delay at the lane's pin, with
the wire and vias from the lane's output buffer to the pin (a median of
140 ohm) charged with the whole top load as if it sat at the pin, where flat
timing sees that resistance and the top's wire as one network. The longer
the top's wire from a lane output, the later the models read there: in
release 1.1's second build ``u_lane2/link_data[65]``, on 19.4 fF of top net,
read 1.036 ps apart at FF setup (run handoff-4). A chip that times the block
with the lane's models should allow about 1.1 ps at the lanes' outputs into
the top, for hold as well, where the models read up to 0.87 ps optimistic.
The spare cells of both levels appear in the netlists and the GDS with
their inputs tied and their outputs open, and the equivalence proof takes
them as driving nothing (the top's netlist holds 38 stores more than its
RTL, its 36 spare flops and 2 spare clock gates).

The top's models do not hold the max delay that bounds ``rst_n`` and
``presetn`` to their first synchronizer stage, so those two pins read up to
287 ps optimistic through the model. They must be timed flat, on both
netlists and SPEF files with the standalone constraints.


===================
2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle with its origin at the south-west corner. The lanes
stand in two rows of four, north and south of a strip that holds the SRAM row
and the top logic. The outline of the final layout (runs make-signoff-2,
make-signoff-4, make-signoff-5 and make-signoff-6, unchanged in release
1.1) is given below.

===========================  =========================================
Figure                       Value
===========================  =========================================
size                         285.822 x 262.170 um
area                         74,934 um2
aspect                       1.090
core margin                  1.08 um on every side
south lane row (lanes 0-3)   y 1.080 to 105.300 um
strip                        y 105.300 to 156.870 um (51.57 um)
SRAM row                     y 114.240 to 147.840 um
north lane row (lanes 4-7)   y 156.870 to 261.090 um, mirrored
lane columns                 west edges at x 1.296, 72.576, 143.856
                             and 215.136 um, each 69.606 um wide
===========================  =========================================

2.2 Pins by edge
----------------

Every signal pin lies on the west, east or south edge. The north edge has no
pins. The pins of each interface are listed below with their edge, layer and
span in the final layout of release 1.1 (runs handoff-3, handoff-4 and
handoff-5, the same in all three builds). The pin placer
orders the pins by the netlist, so they moved along their edges from release
1.0, within the same spans of the strip and the south edge. The bits of a bus
are not in bit order along the edge, so the LEF gives the place of each pin.

==========================================  =====  =====  ==================  ==========================
Interface                                   Pins   Edge   Layer               Pin centres (um)
==========================================  =====  =====  ==================  ==========================
``tri_valid``, ``tri_data``, ``tri_ready``  322    west   189 M4, 133 M6      y 119.004 to 154.384
``out_valid``, ``out_data``, ``out_ready``  130    east   76 M4, 54 M6        y 107.408 to 154.140
APB (``psel`` to ``pslverr``)               81     south  M7                  x 1.040 to 142.864
``rst_n``                                   1      south  M7                  x 2.320
``presetn``                                 1      south  M7                  x 115.344
``pclk``                                    1      south  M7                  x 87.440
``clk``                                     1      south  M7                  x 149.264
``scan_en``                                 1      south  M7                  x 157.072
``scan_in``, ``scan_out``                   20     south  M7                  x 1.552 to 284.688
==========================================  =====  =====  ==================  ==========================

The triangle and output pins stay within the height of the strip, so that
their wires inside the block do not cross a lane. Pins stand at two-track
spacing and at least 1 um from a corner. Pin shapes are 0.084 x 0.024 um on
M4, 0.069 x 0.032 um on M6 and 0.032 x 0.069 um on M7, each touching the edge.
The south pins are reached inside the block by M7 wires that cross the south
lane row. The function of each port is given in the Crewkerne-RAST Interface,
section 1.


===============================
3. Supply, keep-outs and layers
===============================

3.1 Supply pins and grid
------------------------

The block has one supply domain, VDD and VSS. The supply pins are the M9
straps, which run north to south over the full height of the core, and the
M8 straps, which run east to west over its full width. Below them M7, M6 and
M5 carry the supply down to the cell rails, to the SRAMs' M4 bars and to the
lanes' M5 straps. The straps of the final layout (run make-signoff-2, the
same in release 1.1) are listed below.

======  ===========  =========  =========  ===============  ===========================================
Layer   Direction    Width um   Pitch um   VDD / VSS        Place
======  ===========  =========  =========  ===============  ===========================================
M9      north-south  1.6        10.8       26 / 27          VSS at x 3.78 + 10.8k, VDD at x 6.58 + 10.8k,
                                                            y 1.071 to 261.099, supply pins
M8      east-west    1.6        10.8       24 / 24          VSS at y 3.78 + 10.8k, x 2.808 to 285.380,
                                                            VDD at y 6.58 + 10.8k, x 3.608 to 284.952,
                                                            supply pins
M7      north-south  0.544      10.8       27 / 27          core height (VDD to y 255.921)
M6      east-west    0.288      5.4        48 / 49          whole core, crossing the lanes' M5 straps
M5      north-south  0.12       5.4        139 / 139        strip, at 2.16 um over the SRAMs
M1, M2  east-west    0.018      0.54       95 / 95 a layer  rails of the strip's rows
======  ===========  =========  =========  ===============  ===========================================

The gap between two pairs of M8 or M9 straps is 6.4 um. Inside each lane the
grid is M1 and M2 rails under M5 straps of 0.12 um at a 5.4 um pitch, and
those straps are the lane's supply pins.

3.2 Keep-outs
-------------

The abstract obstructs M1 to M7 over the whole outline, so the chip places no
cell and routes no wire below M8 over the block. The project sets no halo
around the block. The west, east and south edges carry pins on M4, M6 and M7,
so the chip needs routing room on those layers outside them.

Inside the block each lane has a keep-out of 0.54 um on every side, and each
SRAM 0.54 um on three sides and a 4.0 um pin space on its west side. These
matter only for an edit inside the block.

3.3 Routing layers
------------------

The layers that each level uses and what remains for the chip over the block
are listed below.

======  ==================================  ===============================  ==========================
Layer   Lanes                               Top                              Chip over the block
======  ==================================  ===============================  ==========================
M1      pin access, rails                   pin access, rails                no
M2-M4   signals                             signals                          no
M5      signals, supply straps, lane pins   signals outside the lanes,       no
                                            supply straps
M6, M7  not used                            signals, also over the lanes,    no
                                            supply straps
M8, M9  not used                            supply only                      between the supply straps
======  ==================================  ===============================  ==========================

The chip's grid joins the block on its M8 and M9 straps. Chip wires may cross
the block on M8 and M9 in the gaps between the straps. Their coupling into the
top's M7 wires is not in the block's timing models.


====================
4. Clocks and resets
====================

4.1 Clocks
----------

The two clocks are asynchronous to each other, and pclk must not run faster
than a quarter of clk. Either clock may stop between APB accesses. Accesses
that do not need the core complete while clk is stopped. The clocks are listed
below.

=======  ====================  ====================  ==========  =============================================
Clock    Pin                   Functional            Shift       Drives
=======  ====================  ====================  ==========  =============================================
clk      south, x 149.264 um   888.9 ps (1.125 GHz)  10 ns       top registers, SRAM clock gates, eight lanes
pclk     south, x 87.440 um    5 ns (200 MHz)        10 ns       APB slave only
=======  ====================  ====================  ==========  =============================================

The clock tree of each clock starts at its pin. The lanes' trees are built
inside the lanes, and the top's tree reaches each lane's clock pin early by
the lane's own insertion delay. The timing models hold the insertion delay of
the block at each corner.

4.2 Synchronizers
-----------------

Each reset enters a three-flop synchronizer in its own domain. The APB
registers reach the core through a four-phase request and acknowledge, whose
levels cross through two-flop synchronizers. The synchronizers are listed
below.

=========================  =====  ======  =====================================
Instance                   Clock  Stages  Input
=========================  =====  ======  =====================================
``u_core_reset``           clk    3       ``rst_n``
``u_apb_reset``            pclk   3       ``presetn``
``u_apb/u_request_sync``   clk    2       request level from the APB side
``u_apb/u_rearm_sync``     clk    2       re-arm grant from the APB side
``u_apb/u_ack_sync``       pclk   2       acknowledge, armed and drop levels
=========================  =====  ======  =====================================

The data that crosses (staging scissor, enables, cull, register address and
read data) is held in registers for the whole handshake and is sampled only
after the synchronized request or acknowledge. One core period bounds every
wire between the domains, and no hold relation is checked between them. The
two-flop synchronizers are not reset, so each side always sees the true level
of the other.

4.3 Reset assertion and release
-------------------------------

Every register resets synchronously, because the kit's scan flops have no
asynchronous reset. A reset therefore acts only while its clock runs.
``rst_n`` must be held low for at least 4 ``clk`` cycles and ``presetn`` for
at least 2 ``pclk`` cycles (Crewkerne-RAST Specification, section 6.3).
Between two core resets ``rst_n`` must stay high for at least 16 ``clk`` and
12 ``pclk`` cycles. Otherwise each pin may fall at any time, and its wire to
the first synchronizer stage is bounded by one period of its clock.

After a reset pin rises, the block comes out of reset in the order below.
Edges are counted in the domain of the reset from the first edge that samples
the pin high.

=====  ========================================================================
Edge   Event
=====  ========================================================================
3      stage 3 of the synchronizer high, logic of the top out of reset
4      ``tri_ready``, ``out_valid`` or ``pready`` may rise, lane reset
       registers in the top released (``rst_n`` only)
5      first transfer possible at the ports of that domain, reset register
       inside each lane released (``rst_n`` only)
=====  ========================================================================

The lanes leave reset two edges after the top, and a triangle needs four
edges from acceptance to a lane, so no triangle reaches a lane in reset.

The two resets may be released in either order. An APB access that needs the
core (a read of STATUS or a counter, or a write of CONTROL) ends with
``pslverr`` while the APB side still sees the core in reset. That lasts until
at most the time that the Crewkerne-RAST Specification, section 6.3, gives
after the core leaves reset, which happens three ``clk`` edges after ``rst_n``
rises, so software waits that long or retries on ``pslverr``. Accesses that do
not need the core work from the fifth ``pclk`` edge after ``presetn`` rises.
After both resets the staging and the active configuration hold the same
values (full scissor box, no culling, all lanes enabled), so triangles may be
sent before any register is written.

4.4 Reset of one domain alone
-----------------------------

A reset of one domain leaves the other running. Its effects are listed below,
and the outcome of each request that meets a reset is given in the
Crewkerne-RAST Interface, sections 9 and 10.

=====================  =================================  ================================
Item                   Core reset alone (``rst_n``)       APB reset alone (``presetn``)
=====================  =================================  ================================
Triangles in flight    Lost. A record partly sent is      Unaffected.
                       not finished.
Active configuration   Reset values. A pending commit is  Unchanged. A commit already
                       dropped.                           received by the core switches.
Staging registers      Unchanged. Software must write     Reset values.
                       CONTROL again to apply them.
Counters               Cleared.                           Unchanged.
Access that needs      Ends with ``pslverr`` unless the   Never completes on the bus. Its
the core, pending      acknowledge was seen first.        request is carried out.
=====================  =================================  ================================


===============
5. Port budgets
===============

5.1 Budgets
-----------

Each port has a share of the period outside the block, counted from the clock
at the block's port registers (section 5.2). Every input is driven by a
``BUFx4_ASAP7_75t_L`` cell and every output drives 5 fF. Setup uncertainty is
3% of the period and hold uncertainty 8 ps. The budgets of the functional
mode are listed below.

================================  =====  ================  ======  ==================
Ports                             Clock  Outside, max      Share   Left inside
================================  =====  ================  ======  ==================
``tri_valid``, ``tri_data``       clk    578 ps input      65%     284 ps
``tri_ready``                     clk    578 ps output     65%     284 ps
``out_valid``, ``out_data``       clk    400 ps output     45%     462 ps
``out_ready``                     clk    400 ps input      45%     462 ps
APB inputs                        pclk   2.5 ns input      50%     2.35 ns
APB outputs                       pclk   2.5 ns output     50%     2.35 ns
``scan_in``, ``scan_out`` 0 to 8  clk    177.8 ps          20%     684.4 ps
``scan_in``, ``scan_out`` 9       pclk   1.0 ns            20%     3.85 ns
================================  =====  ================  ======  ==================

The minimum input and output delay of every port is 0, so the block meets
hold for data that changes at the reference edge. ``rst_n`` and ``presetn``
have no budget. Each is bounded by one period of its clock from the pin to the
first synchronizer stage, with no hold check. In the shift mode every port
has 5 ns outside and 4.7 ns inside at the 10 ns period. ``scan_en`` is held
constant in both modes (section 6.1).

5.2 Clock reference
-------------------

The budgets count from the mean clock arrival at the block's registers. For
each clock and corner, the arrival at every rising-edge register is taken
midway between its early and late value, clock gates and macros left out,
and the register whose arrival lies nearest the mean is the reference. A chip
register clocked at that moment sees exactly the budget, so the block's
insertion delay does not come out of the chip's share.

5.3 Standalone constraints
--------------------------

The flow's constraints find the reference register in the timer through a
procedure of the sign-off installation, which an integrator does not have.
The standalone constraints in ``sdc/`` give the same budgets as numbers
counted from the edge at the block's clock pin, one file per level, mode and
corner. An input delay is the budget plus the reference's late arrival for
its maximum and early arrival for its minimum. An output delay is the budget
less the reference's early arrival for its maximum and late arrival for its
minimum. The timer's reconvergence credit for the clock buffers that the
launching register shares with the reference (4.1 to 25.9 ps by port) is
then taken from the maximum and added to the minimum, so ports that differ
in credit have lines of their own. The files give every port's slack within
0.001 ps of the flow's constraints (run handoff-5). The reference registers and their arrivals are listed below.

=============  =====  ============================================  ========  =======
Level, corner  Clock  Reference register                            Early ps  Late ps
=============  =====  ============================================  ========  =======
lane, SS       clk    ``u_walk/remaining[1]``                       207.958   241.811
lane, FF       clk    ``u_walk/g_function[3].bound_high[13]``       125.649   147.002
top, SS        clk    ``u_drain/slice_lane[0]``                     324.426   377.015
top, SS        pclk   ``u_apb/prdata[0]``                           147.138   173.055
top, FF        clk    ``u_feeder/g_column[1].broadcast[221]``       182.277   211.277
top, FF        pclk   ``u_apb/prdata[0]``                           88.638    103.164
=============  =====  ============================================  ========  =======

The numbers hold for this layout only. The shift mode uses the same
registers.


================
6. Scan and test
================

6.1 Test mode
-------------

Every flop of the block is a scan flop on one of ten chains, and no chain
crosses a clock domain. ``scan_en`` is active high. At 1 every flop loads its
scan input and every clock gate is open, since ``scan_en`` is the test enable
of each gate. At 0 the block works in the functional mode. ``scan_en`` is not
timed at sign-off, so it must settle many core periods before a capture edge.
Inside the block it is buffered as a tree that has a whole core period.

The kit's scan flop has only an inverted output (QN), which drives the scan
input of the next flop. Every chain has an odd number of inversions, so
``scan_out`` shows the complement of the bit shifted in as many cycles
earlier as the chain is long. The polarity in which each flop loads follows
from the inversions before it on the chain.

6.2 Chains
----------

Chains 0 to 7 run through lanes 0 to 7, and the scan ports of each lane column
lie under that column. Chains 8 and 9 run through the top's flops on ``clk``
and ``pclk``. The lengths below are traced in the final netlists, and a
simulated shift through every chain measured the same lengths and
polarities (run handoff-5). ``scan/scan_chains.txt`` gives them with the
order by level, and ``scan/rast_top.chains.csv`` every flop in shift order.
The flops of each chain are ordered by clock leaf once the clock tree is
built, so the order differs from release 1.0's.

=====  =========  ==============  ===============  =====  =======  ========
Chain  Through    ``scan_in`` x   ``scan_out`` x   Clock  Flops    Inverts
=====  =========  ==============  ===============  =====  =======  ========
0      lane 0     12.432          2.192            clk    3,627    yes
1      lane 1     83.728          72.976           clk    3,627    yes
2      lane 2     155.024         143.888          clk    3,627    yes
3      lane 3     226.320         284.688          clk    3,627    yes
4      lane 4     12.560          1.552            clk    3,627    yes
5      lane 5     83.856          72.720           clk    3,627    yes
6      lane 6     155.152         144.272          clk    3,627    yes
7      lane 7     226.448         284.560          clk    3,627    yes
8      top, core  2.960           284.432          clk    4,779    yes
9      top, APB   3.088           284.304          pclk   179      yes
=====  =========  ==============  ===============  =====  =======  ========

The ten chains hold 33,974 flops in releases 1.2 and 2.0 (33,940 in
release 1.1, with 4,745 in chain 8). The 452 spare flops of release 2.0 are
in no chain. The stages of each synchronizer stay in order on their chain.

6.3 Shifting
------------

A load or unload of the chains runs as follows.

1. Hold ``rst_n`` and ``presetn`` high, so that neither synchronizer resets
   the logic while the chains shift. Pulse ``clk`` and ``pclk`` together, as
   the shift constraints assume.
2. Set ``scan_en`` to 1.
3. Clock ``clk`` and ``pclk`` at up to 100 MHz. Chain 8 sets the count at
   4,779 cycles (47.79 us at 10 ns), and the shorter chains are padded at
   their inputs.
4. Set ``scan_en`` to 0 and let it settle before the capture edge.

The shift constraints give every port 5 ns outside at the 10 ns period, with
300 ps of setup uncertainty. The SRAM clock gates open in shift as well, and
the SRAMs' enables follow the shifting flops, so the SRAM contents are not
defined after a shift.


========
7. Power
========

7.1 Power figures
-----------------

Power was analysed at TT from the bench's idle, quarter-load and sustained
runs, on the final netlists and extracted parasitics, with activity from
gate-level simulation of each run's window (run make-signoff-8, the own
power check). The figures are listed below in milliwatts.

=========  ======  =======  ============  ====================  =======  ============
Run        Top     Lanes    Both levels   With SRAMs, estimate  Of full  Specification
=========  ======  =======  ============  ====================  =======  ============
sustained  7.437   26.062   33.499        58.699                -        -
quarter    3.095   6.816    9.911         35.111                29.6%    at most 40%
idle       1.796   1.617    3.413         28.613                10.2%    at most 15%
=========  ======  =======  ============  ====================  =======  ============

Release 1.2 drew 7.139, 26.008 and 33.147 mW sustained and 3.226 mW idle
(run make-signoff-7). Release 2.0's top draws 0.30 mW more, most of it in
its clock ahead of the gates (1.531 mW, run measure-2.0a), whose tree holds
155 buffers against 105 in release 1.1, and the sustained figure misses
release 2.0's target of 33.40 mW, a miss that ``signoff/pending`` lists.

Top and lanes are the standard cells of each level. The estimate adds the
21 SRAMs at the specification's assumed 1.2 mW each in every run, since the
SRAMs have no measured figure, and the ratios count standard cells only.
99.46% of the block's flops and 99.70% of each lane's sit behind a clock
gate, against the specification's 92% (runs make-signoff-6 to
make-signoff-8). The lane's TT
model carries 3.258 mW per lane, the mean of the eight lanes in the
sustained window (run handoff-7). Release 1.0 drew 36.252 mW sustained and
5.218 mW idle (14.4%), release 1.1 33.130 mW and 3.218 mW (9.7%), its first
build 34.996 mW and 3.858 mW
(11.0%), and its second build 33.128 mW and 3.216 mW (9.7%); the record
Power 2 splits all four by group.

The sign-off command gives 78.59 mW for release 2.0's top on the workload
(run top-signoff-17), 78.32 mW for release 1.1's (top-signoff-15) and
78.31 mW for the ECO's top (eco-signoff-2). That figure counts each SRAM twice, at its Liberty power
(about 1.0 mW, record Power 1) and again at the assumed 1.2 mW, and each lane
at 3.16 mW, the lane's power in its own sign-off run (lane-signoff-10),
which the top's sign-off configuration states. It is the load of the drop
analysis below, not the block's power. Release 1.1's second build stated
release 1.0's 3.35 mW there and read 79.84 mW.

7.2 IR drop
-----------

The specification's 3% static drop per rail is split as 1.0% in the lane and
2.0% in the top, because the drops of the two levels add. The lane is
analysed alone, fed at its M5 straps. The top is fed at its M9 pins and
loaded with its own cells, each lane at 3.16 mW and each SRAM at its Liberty
power plus the assumed 1.2 mW (about 2.2 mW). The results are listed below.

=======  ======  ===========  ===============
Level    Limit   Worst rail   Run
=======  ======  ===========  ===============
lane     1.0%    0.18%        lane-signoff-13
top      2.0%    0.51%        top-signoff-17
sum      3.0%    0.69%        sum of the two
=======  ======  ===========  ===============

The chip's drop up to the block's M9 pins is not part of these figures.


=====================
8. SRAM model caveats
=====================

The 21 SRAMs are the kit's register-file abstract ``fakeregfile_128x64``
(8.36 x 33.6 um), with one write and one read port, whose clock pins are
both driven from ``clk`` through clock gates. Its figures are estimates for
the following reasons.

* The kit gives a typical view only (0.7 V, 25 C). The SS and FF analyses
  both read it, with the SRAM's own delays derated by 10% (0.90 early,
  1.10 late). The view asks 50 ps of hold at every input at every corner.
* Its power comes from the same typical view, and the specification's
  assumed 1.2 mW per SRAM is used wherever a power figure includes the SRAMs
  (section 7).
* The kit has no layout of the SRAM. Each of the 21 instances is an empty
  cell in ``rast_top.gds``, which sign-off took as a black box, so a real
  memory layout must replace it before tape-out.
* The kit has no simulation model. The block is simulated with its own
  behavioural model (``sim/fakeregfile_128x64.v``). A read and a write of the
  same address at one edge read unknown data, and an unknown write enable or
  address makes the whole array unknown. Gate-level simulation of the
  hand-off netlists needs this model.

The SRAMs are not on the scan chains and have no built-in self-test.


=======================================
9. Known weaknesses and checks not made
=======================================

The integrator should note the following.

* Seven mutants survive the bench (three in the lane, four in the top), none
  in the configuration gating of release 1.1. Two of them only leave a clock
  gate open and so cost power.
* The sign-off command's comparison of the lane's netlist with the RTL rests
  on 20,000 random cycles for 227 of 11,011 compare points (multiplier
  products), not on a proof. The routed netlists of both levels are compared
  with the RTL by a proof, ``scan_en`` held at 0, in the hand-off checks
  (section 1.2). The scan path itself is checked by shifting a pattern
  through every chain, not by a proof.
* The DRC deck ran on a sample of windows (36 of 77 in the lane and 157 of
  783 in the top, run make-signoff-6). Windows that were not drawn were not
  checked, so a whole-die DRC of the merged GDS is still to be run.
* No antenna check was made, because the kit's LEF has no antenna rules.
* The block's flat timing and power checks would not notice a top SPEF cut
  between two nets (a cut in a lane SPEF is caught by both).
* Top wires in the 1.674 um channels and on M6 and M7 over the lanes couple
  into the lanes. No timing model or flat analysis holds that coupling.
* The chains are ordered by clock leaf after the tree, and scan hops take 284
  of the top's 1,883 hold buffers. No test patterns were generated, so the
  fault coverage of the chains is not known.
* Setup at SS is +51.6 ps (run top-signoff-15) on a triangle input
  (``tri_data[73]``), and flat hold at FF +15.2 ps in the top.
  At the triangle inputs the minimum input delay of 0 asks for hold buffers
  that cost setup at SS, so a chip that takes more than the 578 ps input
  budget, or gives less than 0 ps of hold, loses margin there first.
* Neither power analysis includes glitch power. The top's layout follows
  the lanes' timing views: trial builds with other lanes gave the top
  between 7.1 and 8.4 mW in the sustained window (record Power 2), so a
  rebuilt lane brings a new top.
* The die is within the specification's outline limit by 66 um2, less than
  one row of the strip, so any growth of the lane would break the limit.
* The SRAM is the kit's abstract with an own simulation model and no layout.
  Its timing and power are estimates (section 8).
* The top's timing models read ``rst_n`` and ``presetn`` up to 287 ps
  optimistic (section 1.2), and their arcs hold no derate, so the chip's
  constraints must apply the 5% derates to the block as well.
* The lane's TT model was checked for its power only. Its timing arcs were
  not compared with flat timing. The lane's SS and FF models read up to
  0.961 ps apart from flat timing at the lane's pins, and 1.036 ps in
  release 1.1's second build, at the lanes' outputs into the top (section
  1.2).
* The layout tool and sign-off each pick the register that the port budgets
  count from on their own extraction, so port slacks read differently: the
  top's worst setup is +48.4 ps in the layout tool and in flat timing
  against +51.6 ps at sign-off. The standalone constraints resolve the arrival of the
  register picked with one corner loaded to numbers (section 5.3).


=======================
10. Abstract by release
=======================

A chip floorplan is built on the top's abstract, so the abstract changes only
where a release says so. The top's abstract of each release is listed below
with the run that wrote it and the checksum of ``lef/rast_top.lef``.

=======  ===========  ==========  ======  ==========  ==========================================
Release  Commit       Run         Bytes   SHA-256     Signal pins
=======  ===========  ==========  ======  ==========  ==========================================
1.0      ``7f146d5``  handoff-2   89,976  ccfab360    as placed in release 1.0
1.1      ``2451170``  handoff-5   89,997  bcf1c091    moved along their edges from release 1.0
2.0      ``0112184``  handoff-7   89,997  bcf1c091    release 1.1's, placed from a table
2.1      ``3eeb6af``  handoff-8   89,997  bcf1c091    release 1.1's, placed from a table
=======  ===========  ==========  ======  ==========  ==========================================

The abstract of release 1.1 is the current one. Its outline, supply straps
and layers are those of release 1.0 (sections 2.1, 3.1 and 3.3), but the pin
placer orders the pins by the netlist, so every signal pin moved along its
edge within the same spans (section 2.2). A chip floorplan built on release
1.0's abstract must be updated from release 1.1's. The first and second
builds of release 1.1 wrote the same file (runs handoff-3 and handoff-4).

From release 1.1 on, the abstract stays fixed unless a release says
otherwise. Release 1.2 adds the TRI_CULL counter as a functional ECO on
release 1.1's routed top (Crewkerne-RAST Specification, section 13) and keeps
release 1.1's abstract. The outline, pins, layers and obstructions of the
top's LEF are unchanged, and the file is byte for byte release 1.1's where
the writer allows. The abstract of release 1.2 is therefore release 1.1's.
The lane's views stay release 1.1's byte for byte. The top's GDS, models,
netlist, parasitics, standalone constraints and scan description change with
the ECO, and chain 8 gains its 34 new registers (Crewkerne-RAST
Specification, section 13.6).

Release 2.0 is built again from the RTL at both levels, with the TRI_CULL
counter in the RTL and spare cells in both levels (Crewkerne-RAST
Specification, section 14), and it keeps release 1.1's abstract. The top's
pins are placed from a table written from release 1.1's abstract, not by
the pin placer, so that a changed netlist cannot move them. The lane's and
the top's LEF are byte for byte release 1.1's, and the hand-off compares
both with release 1.1's copies. Every other view of both levels changes
with the new layouts: the GDS, netlists, parasitics, timing models,
standalone constraints and scan description. The spare cells appear in the
netlists and the GDS, tied off, with no effect on the ports or their timing.

Release 2.1 lays out the top again from its repaired RTL and keeps release
1.1's abstract: the top's LEF is byte for byte release 1.1's. The lane's
views are release 2.0's byte for byte. The top's GDS, netlist, parasitics,
timing models, standalone constraints and scan description change with the
new layout.
