=============================================
Power 2: clock and hold power of release 1.1
=============================================

Release 1.0 (commit ``7f146d5``) met the specification's idle ratio of 15% by
0.6 points. This record measures where its standard-cell power went, gives
the causes found in the reports, and follows each change to release 1.1.
Every power figure is the typical corner on the final netlists and SPEF
of both levels, with activity from the bench's idle, quarter-load and
sustained windows in gate-level simulation (the power own check), split by
``make measure``. Switching power is booked to the driver of each net, so
the clock pins of the registers count in the cell that drives them.

1. Baseline
===========

``make measure`` ran on the build of release 1.0's ``make signoff`` (run
make-signoff-3 at ``7f146d5``, measurement run measure-1.0). The table
gives the power of each window by level and group, in mW.

=================================  ======  ======  ======  ======  ======  ======
Group                              Idle            Quarter         Sustained
---------------------------------  --------------  --------------  --------------
                                   Top     Lanes   Top     Lanes   Top     Lanes
=================================  ======  ======  ======  ======  ======  ======
Clock network ahead of the gates   2.266   1.055   2.266   1.055   2.266   1.055
Clock gates                        0.110   0.010   0.182   0.086   0.414   0.673
Gated branches                     0.000   0.000   0.230   0.780   1.166   4.100
Registers                          0.127   0.788   0.660   3.116   2.572   11.548
Combinational                      0.000   0.000   0.580   2.386   2.299   9.597
Of which hold buffers              0.000   0.000   0.047   0.112   0.192   0.450
Leakage                            0.041   0.821   0.039   0.538   0.037   0.523
Total                              2.544   2.674   3.957   7.961   8.755   27.496
=================================  ======  ======  ======  ======  ======  ======

The clock trees of release 1.0 are counted below. Depth counts buffers from
the port to a register, fanout the clock pins that a leaf drives.

=========  =====  ============  =====  ==============  =========  ==========  ======  ============
Level      Clock  Ahead of      Gates  In gated        Ungated    Depth       Leaves  Leaf fanout
                  the gates            branches        registers  max / mode          mean / max
=========  =====  ============  =====  ==============  =========  ==========  ======  ============
lane       clk    17            14     113             69         8 / 5       97      37.4 / 64
top        clk    244           109    529             87         12 / 10     458     10.5 / 52
top        pclk   9             5      39              9          5 / 5       28      6.4 / 11
=========  =====  ============  =====  ==============  =========  ==========  ======  ============

The hold buffers are classed by what they pad.

=============  =====  ========  ========
Class          Top    One lane  8 lanes
=============  =====  ========  ========
Scan hops      1,720  1,416     11,328
Ports          661    1,063     8,504
SRAM inputs    801    0         0
Lane to top    93     0         0
Top to lane    0      0         0
Internal       183    27        216
Total          3,458  2,506     20,048
=============  =====  ========  ========

The classes come from ``scripts/hold_buffer_classes.tcl``, which follows
each buffer to the pins that it reaches. Record ``top_hold_1.rst`` classed
the top's buffers by their worst endpoint instead (1,699 on scan hops, 800
on SRAM inputs); the totals are the same.

2. Causes
=========

Idle power is the clock network ahead of the gates (3.32 of 5.22 mW) and the
registers that no gate stops (0.92 mW). In each lane 58 of the 69 ungated
flops are configuration registers that reload an unchanged value every
cycle, 0.79 mW over the eight lanes. In the top, 164 of the 244 buffers
ahead of the gates drive a single buffer: they are delay chains of BUFx12f
at levels 8 to 11 that hold the top's gates back to the lanes' insertion
delay, and they draw 1.19 of the 2.27 mW there. The SRAM clock lead of 50 ps
costs about 149 of those buffers.

Hold buffers draw little power (0.64 mW sustained, none in idle), but most
of them were avoidable. The chains were stitched by location before the
tree, so a hop often joined flops of two leaves. In the lane, 73% of the
hops between two leaves took a hold buffer against 27% of the hops inside
one leaf, and a hop inside one leaf holds about 17.5 ps at FF by itself
against the lane's repair margin of 18 ps. The lane's repairs before
routing also padded ends that already met their margin.

The flow picked the register that port budgets count from with both
corners loaded and before any wire was estimated, where sign-off picks it
with one corner and its own parasitics. The flow timed the top's worst
setup port at +58.2 ps where sign-off reads +48.5 ps (run handoff-1), so
its repair on routed wires did not see that path.

3. Changes
==========

The changes are listed below with their commits.

=========  ==================================================================
Commit     Change
=========  ==================================================================
c5a8514    ``make measure``: power by level and group, clock trees and hold
           buffers of any finished build
224ed1b    port budgets of the flow's two-corner sessions count from the
           register that sign-off picks at SS (max) and FF (min)
643d011    chains ordered again by clock leaf after the tree, the next leaf
           being the nearest that shares the most of the tree; constraints
           read again on the stage's estimated wires
185d6bf    constraints read again on global routes and extracted wires; port
           buffers kept by every repair; the lane repaired again on extracted
           wires; the top's repair there aims at 52 ps of setup
1413e59    lane configuration registers behind four clock gates that open on
           a change; the lane's core fixed at release 1.0's size; routability
           mode in the lane's global placement; lane hold margins 16.5 ps
           before routing and 17 ps after
f6fd030    reset synchronizers kept whole in the reordered top chains; the
           floorplan check also reads the final databases
022feca    lane logic with more than 150 ps of setup slack swapped from SLVT
           to LVT after routing, registers and clock tree left alone
7dba0fc    the swap leaves the lane's port paths alone, at 125 ps
e575169    the top's hold repairs before routing keep 52 ps of setup
da4eba4    that floor named on its own (``hold_setup_margin``)
4d1a3ad    sign-off figures recorded, pending rows, specification (the first
           build of release 1.1)
53bf8ff    a tool hook that has placement and repairs price power
667a587    the lane's clock gates kept out of the DC family; the lane's
           placement and repairs price power; the top's repair on extracted
           wires holds SRAM inputs with 4 ps more hold uncertainty
d3a50fd    sign-off figures recorded (the second build of release 1.1)
4d4bec5    the top's hold margin after routing at 15.2 ps; the top's
           sign-off configuration loads each lane at 3.16 mW
2451170    sign-off figures recorded (the third build of release 1.1)
=========  ==================================================================

The RTL change is the configuration gating of the lane (``rast_lane``,
section Configuration registers). Its reason is the power report of
section 1, and the bench, the equivalence checks and the mutants ran again
in the sign-off runs of the release.

4. Trials
=========

The trials ran in scratch folders on the working tree of their time, which
was not committed as such. Lane trials 1 to 4 and top trials 1 to 7 start
from release 1.0's placement, the top trials with release 1.0's lane views.
Slacks are the layout tool's on extracted wires unless marked sign-off,
setup at SS and hold at FF, and hold buffers are the level's own.

4.1 Lane
--------

The lane trials are listed below. Setup of trials 1, 3, 4, 9 and 10 is the
layout tool's, which timed the lane's ports from another register before
commit ``224ed1b``; "so" marks the sign-off command's timing groups.

=============  ===============================================  =========  ========  =======  ================================
Trial          Change                                           Setup ps   Hold ps   Hold     Result
                                                                                     buffers
=============  ===============================================  =========  ========  =======  ================================
lane-trial-1   chain ordered by leaf, margin 18 ps              +24.9      +14.6     1,996    hold below release 1.0
lane-trial-2   1, pads missed ends, repair on extracted wires   +33.5 so   +17.1 so  2,034    setup below +44.4 at sign-off
lane-trial-3   2, margins 17 ps                                 +35.3      +16.8     1,839    kept as a step
lane-trial-4   2, margins 16.5 ps                               +20.1      +16.6     1,676    kept as a step
lane-trial-5   4, one configuration gate of 58 bits             +23.3 so   +16.0 so  1,889    gate enable short of setup
lane-trial-6   4 gates, repair to 50 ps setup                   +48.3 so   +15.5 so  1,557    port hold 1 ps short at sign-off
lane-trial-7   6, constraints read on extracted wires           +48.1 so   +16.1 so  1,570    passes; outline two sites narrower
lane-trial-8   7, release 1.0's core, routability placement     +54.8 so   +15.4 so  1,607    port hold short: margin to 17 ps
lane-trial-9   8 with one gate of 58 bits                       +26.9      +16.4     -        gate enable 17.5 ps short
lane-trial-10  8 with two gates of 28 bits                      +38.6      +16.1     -        gate enable 5.8 ps short
=============  ===============================================  =========  ========  =======  ================================

4.2 Top
-------

The top trials are listed below. Trials 3 and 4 read the constraints before
any wire was estimated, and their repair on global routes chased a 46 ps
miss at a lane input that sign-off does not see.

============  ===============================================  =========  ========  =======  ==========
Trial         Change                                           Setup ps   Hold ps   Hold     Scan-hop
                                                                                    buffers  buffers
============  ===============================================  =========  ========  =======  ==========
top-trial-1   chains ordered by leaf, nearest leaf next        +57.1      +15.1     2,108    406
top-trial-2   1, next leaf not later than the last             +53.0      +14.8     2,072    352
top-trial-4   next leaf by shared tree, budgets per corner     +52.5      +15.0     1,884    358
top-trial-5   4, constraints read on estimated wires           +62.3      +11.1     2,121    246
top-trial-6   5, BUFx8 tree with BUFx12f cluster drivers       +38.5      +14.9     2,651    266
top-trial-7   5, BUFx12f cluster drivers alone                 failed     -5.7 GR   1,693    -
top-trial-8   release 1.1 lane, reset synchronizers whole      +48.1      +15.0     1,911    -
top-trial-9   lane with threshold recovery, hold repairs keep  +51.1 so   +13.3 so  1,777    243
              52 ps of setup
top-trial-10  9, routed setup aim 51 ps                        +45.7      +14.7     1,774    -
============  ===============================================  =========  ========  =======  ==========

Trial 7 left one detailed-route violation and hold at -5.7 ps on global
routes, and was stopped there. The clock-tree trials of the top replayed
only the tree stage and its repair from release 1.0's placement; they are
listed below with the stage's own setup and the power ahead of the gates
at full clock activity, estimated from the cells' TT power.

=====================================  =======  ======  ========  =========
Tree                                   Buffers  Ahead   mW ahead  Setup ps
=====================================  =======  ======  ========  =========
release 1.0 settings                   773      244     2.239     +59.3
BUFx8 tree, BUFx12f cluster drivers    271      100     1.140     +33.4
  and the input data gate on SLVT      271      100     1.140     +42.3
  and a second setup pass at 70 ps     271      100     1.140     +47.4
  and one delay buffer on that gate    272      101     1.142     +15.6
clusters of 16                         388      101     1.174     +35.4
max skew 45 ps                         344      71      1.046     +35.0
lane and top sinks on separate nets    115      115     1.342     -2.4
=====================================  =======  ======  ========  =========

Every tree that saved power moved setup down at the triangle inputs, where
hold repair pads ``tri_data`` for the minimum input delay of 0 and the pad
costs setup at SS.

4.3 Whole builds
----------------

Whole builds ran both levels from synthesis through the power check. The
sustained figure is the standard cells of both levels at TT.

==============  ====================================================  =========  ===========================================
Build           Change                                                Sustained  Result
==============  ====================================================  =========  ===========================================
build-trial-1   lane with four gates, core sized again                -          top detailed route 160 violations: lane pins moved
build-trial-2   lane core fixed                                       -          lane global route 2 gcell edges over
build-trial-3   routability placement                                 -          gate-level bench failed: see below
build-trial-4a  restitch fixed, release tree                          34.517 mW  top hold +11.4 ps at sign-off (tri_data)
build-trial-4b  restitch fixed, BUFx8 tree                            33.890 mW  port buffer of tri_valid removed by a repair
build-trial-5   4a, routed setup aim 52 ps, port buffers kept         34.518 mW  candidate
build-trial-6a  5, lane routed setup aim 46 ps                        34.527 mW  no gain
build-trial-6b  6a, power recovery at global route                    35.190 mW  nothing recovered; top tree 0.69 mW more
build-trial-7   5, setup repair of failing paths alone, both levels   -          lane global route 1 gcell edge over
build-trial-8   5, BUFx8 tree, port buffers kept                      -          top setup +44.1 ps
build-trial-9   5, setup repair of failing paths alone, top           34.508 mW  top setup +48.4 ps
build-trial-10  f6fd030, lane threshold recovery at 150 ps            -          top setup +12.8 ps at the triangle inputs
build-trial-11  7dba0fc, port paths left alone at 125 ps              34.996 mW  top setup +28.9 ps; flat hold +14.9 ps
==============  ====================================================  =========  ===========================================

Build-trial-11's lane with top-trial-9's top is release 1.1. Its sustained
power is 0.48 mW above build-trial-5's, all of it in the top (8.250 against
7.727 mW), whose tree the tree builder built again on lane views that
differed by hundredths of a picosecond.

4.4 Threshold recovery
----------------------

The lane trials of the swap from SLVT to LVT after routing ran on the
routed lane of build-trial-5 and are listed below. The share is the lane's
by count.

=============  =============================================  =====  =========  ========  =========
Trial          Change                                         Swaps  Setup ps   Hold ps   SLVT
=============  =============================================  =====  =========  ========  =========
lane-trial-12  repair_timing -recover_power                   0      +50.8      +17.0     13.89%
lane-trial-13  every SLVT cell over 150 ps                    983    +50.8      +16.5     10.72%
lane-trial-14  13 without registers and clock tree            863    +50.8      +17.0     11.11%
lane-trial-16  14 without port paths                          346    +50.8      +17.0     12.77%
lane-trial-17  16 at 100 ps                                   807    +6.2       +17.0     11.29%
lane-trial-18  16 at 125 ps                                   497    +50.8      +17.0     12.29%
=============  =============================================  =====  =========  ========  =========

Lane-trial-11 and lane-trial-15 stopped on errors of their scripts. The
repair's power recovery swapped nothing, since the flow keeps each cell's
threshold when it sizes. Lane-trial-13 swapped clock gates and moved
clock arrivals. Lane-trial-16 left the block at 11.82%, above release 1.0's
11.66%, and lane-trial-17 moved so many cells of long paths that setup fell
to +6.2 ps.

4.5 Equivalence of the first restitch
-------------------------------------

Build-trial-3 failed the gate-level bench in the power check: the routed
lane was not equivalent to the RTL. The first restitching moved a repair
buffer that drove logic besides the path to ``scan_out``, and the equivalence
check of the tree stage (``tools/eqcheck/check.sh rast_lane 7_cts``) named
``input_full`` among the points that differ. The restitch now moves only the
buffer that drives the port, and both levels' tree stages then proved
equivalent.

4.6 Trials after the first build
--------------------------------

The first build of release 1.1 (commit ``4d1a3ad``) left three targets open:
sustained power 34.996 mW, flat hold +14.9 ps and the lane's starting
utilization. The trials below ran whole builds of both levels from that
commit's synthesis through the power check, each in a scratch folder on
the working tree of its time with the change named. "Price" is the layout
tool's price of power in placement and repairs (``tool_power_price``), by
level and stage; "no DC" bars the DC family of clock gates; "SRAM +4" is
the extra hold uncertainty of 4 ps at SRAM inputs in the top's repair on
extracted wires. Setup at SS and hold at FF are the layout tool's unless
marked "so" (the sign-off command's slack group on the trial's build); the
power is the standard cells of both levels, sustained window, at TT.

=====  ================================================  ===========  ===========  ======  =========  =======================================
Trial  Change                                            Lane ps      Top ps       Top     Sustained  Result
                                                         setup/hold   setup/hold   hold    mW
                                                                                   bufs
=====  ================================================  ===========  ===========  ======  =========  =======================================
W      price, both levels, every stage                   +43.6/+16.6  +46.6/+13.0  1,863   34.123     lane and top setup, top hold short
                                                         so           so
U      lane core 4 sites narrower in the same outline    +32.0/+17.0  +45.0/+11.7  1,745   34.444     58.02% at the start; lane pins moved;
                                                                                                      lane setup lost at the gate enables
W3     price in global placement only                    +50.7/+16.9  +52.4/+14.1  1,803   34.787     lanes 0.17 mW lower
W4     W with twice the price of delay                   +42.9/+17.0  +39.3/+10.5  1,747   34.570     worse
W5     W3, and price in the top's tree                   as W3        as W3        1,803   34.787     the tree builder ignores the price
W5U    W5 with U's lane core                             -            -            -       -          lane global route 1 gcell edge over
W6     price but in the routed stages, top hold 16 ps    +40.4/+16.7  +32.3/+15.8  2,331   34.089     top setup lost
W6U    W6 with U's lane core                             -            -            -       -          lane global route 1 gcell edge over
W7     W, routed repair at ten times the price of delay  +41.9/+16.9  +43.0/+12.8  2,418   34.265     lane gate enables short
B2     lane price in placement, top price to global      +50.7/+16.9  +27.9/+15.9  2,408   34.326     top gate enable of ``tri_valid`` short
       route, top hold 16 ps
B3     B2 with the top priced in every stage             +50.7/+16.9  +25.2/+14.8  2,470   34.343     as B2
C1     U's lane core, B2's top                           +40.5/+15.7  +24.5/+16.0  2,275   35.045     a price of 0 differs from none
B4     B2 with copies of clock gates                     +50.7/+16.9  +46.7/+16.0  2,429   34.967     top 0.64 mW more
D1     W, no DC, top hold 16 ps                          +46.6/+16.5  +60.4/+9.1   2,059   33.364     top hold stuck at 9 ps
                                                         so
D2     B2, no DC                                         +36.3/+16.0  +62.5/+6.3   1,476   33.826     top hold stuck
D0     no DC alone                                       +42.9/+16.3  +47.3/+12.9  2,258   33.597     lane and top setup, top hold short
                                                         so           so
TA     D1's lane, top unpriced with no DC, hold 16 ps    as D1        +45.4/+13.2  2,478   33.978     top setup short, flat hold +14.2
                                                                      so
TC     D1's lane, top priced but routed, no DC, 16 ps    as D1        +62.4/+8.6   2,058   33.364     top hold stuck
TD     TA, routed repair at ten times the price of       as D1        as TA        2,478   33.978     the same netlist as TA
       delay
TG     TD, routed setup aim 50 ps                        as D1        +43.8/+14.2  2,484   33.978     as TA
TI     TA with the top's hold margin at 15 ps            as D1        +42.9/+14.3  2,067   33.948     top setup short
TH     D1's lane, the top as in the first build          as D1        +53.0/+11.9  1,589   33.121     top hold short at an SRAM address pin
                                                                      so
TJ     TH with SRAM +4 in the top's routed repair        as D1        +52.0/+14.3  1,774   33.128     every target met
                                                                      so
=====  ================================================  ===========  ===========  ======  =========  =======================================

What the trials showed:

- **The DC clock gates.** The flow sized the RTL's ICGx1 gates into the DC
  family (ICGx4DC to ICGx8DC), whose enable asks 58 to 78 ps of setup at SS
  against 34 to 46 ps for ICGx1 to ICGx5, in twice the area. Without them
  the eight lanes' gates drew 0.36 mW on the workload against 0.70 mW (TJ
  against the first build), and the enables from ports gained the
  difference: the worst setup of W's lane and of B2's and W's top were
  gate enables from ports, ``cfg_*`` into the configuration gates and
  ``tri_valid`` into ``u_input/u_data_gate``.
- **Power in placement.** Priced power, global placement lines registers up
  by clock. The lane's tree then had 17 buffers ahead of the gates and 143
  in the branches against 12 and 152, and the lanes' clock power fell by
  0.40 mW. In the top, a price in any stage after placement left the repair
  on extracted wires unable to reach its hold margin (D1, D2, TC: 6 to 9
  ps in the layout tool), so the top prices no power.
- **SRAM inputs.** Sign-off read the SRAM inputs' hold 3.1 ps below the
  layout tool in TH (1.6 ps in the first build, 2.1 ps in W). A routed hold
  margin of 16 ps everywhere cost 411 hold buffers, 334 of them on scan
  hops (TA against TI); 4 ps more hold uncertainty at the SRAM clock pins
  in that repair alone cost 185 (TJ against TH).
- **Starting utilization.** A lane core four sites narrower inside release
  1.0's outline (U) starts at 58.02%, the nearest that whole sites allow to
  58.01%, but the pin placer moved every lane pin by 1.8 um, the lane's
  setup fell to +32.0 ps at the configuration gates, and with the lane's
  power price the narrower core overflowed a gcell edge at global route
  (W5U, W6U). This is the third attempt at the target, after lane-trial-7
  and build-trial-1 (sections 4.1 and 4.3), and it is not taken.
- **The top's sensitivity.** With the same lane, tops whose settings
  differed only in the repair after routing (TA, TI) came out 2.5 ps apart
  in setup and 411 hold buffers apart; tops on different lane views spread
  from 7.1 to 8.4 mW.

4.7 Trials after the second build
---------------------------------

The second build (commit ``d3a50fd``) read flat hold at FF at +15.03 ps,
0.02 ps below release 1.0's +15.05 ps, on the scan hop into
``u_drain/east_data[60]``. The top's repair on extracted wires pads every
end below its margin of 15.0 ps and no further, and flat timing read the
top's ends up to 0.05 ps below the layout tool's session, so the worst end
lands just above 15.0 ps in flat timing. In that build 4 of the top's
22,290 timed ends read below 15.05 ps, 12 below 15.1 ps and 62 below
15.2 ps (the layout tool's session on the sign-off constraints and the
lanes' FF views). The trials below raised only that margin, on the second
build's lane and on the top's layouts up to global routing, which came out
byte for byte as before. Flat hold is the flat session of the own check at
three decimals; setup and hold after routing are the layout tool's, and
power is the standard cells of both levels, sustained window, at TT, split
by ``make measure``.

=====  ==============  ===========  ===========  ==========  =======  =====  =========
Trial  Routed hold     Top ps       Flat ps      Flat setup  Top      Scan   Sustained
       margin of the   setup/hold   hold at FF   at SS ps    hold     hop    mW
       top                                                   buffers  bufs
=====  ==============  ===========  ===========  ==========  =======  =====  =========
-      15.0 ps         +52.6/+15.0  +15.03       +49.1       1,774    233    33.128
       (second build)
H1     15.1 ps         +52.3/+15.1  +15.058      +48.7       1,849    250    33.131
H2     15.2 ps         +53.2/+15.2  +15.233      +48.4       1,883    284    33.130
=====  ==============  ===========  ===========  ==========  =======  =====  =========

H1 met release 1.0's flat hold by 0.008 ps, within the difference between
the two timing sessions; H2 meets it by 0.18 ps for 109 hold buffers more
than the second build, 51 of them on scan hops, and stays 16 scan-hop
buffers inside the target of 300. H2 is taken, with the top's sign-off
configuration loading each lane at release 1.1's 3.16 mW (lane-signoff-10)
in place of release 1.0's 3.35 mW. That figure enters only the sign-off
command's top power and drop analysis, not the layout.

5. Before and after
===================

Release 1.1 is commit ``2451170``, built by ``make signoff`` in a fresh
clone (run make-signoff-6) and measured by ``make measure`` (run
measure-1.1c). Its first build, commit ``4d1a3ad`` (make-signoff-4,
measure-1.1), and its second, commit ``d3a50fd`` (make-signoff-5,
measure-1.1b), are listed beside it. The table compares them with release
1.0 (make-signoff-3, measure-1.0), power in mW.

=========================================  ==============  ==============  ==============  ==============
Figure                                     Release 1.0     First build     Second build    Release 1.1
=========================================  ==============  ==============  ==============  ==============
Idle, top / lanes / both                   2.544 / 2.674   2.105 / 1.753   1.560 / 1.656   1.562 / 1.656
                                           / 5.218         / 3.858         / 3.216         / 3.218
Idle ratio                                 14.4%           11.0%           9.7%            9.7%
Quarter load, both                         11.918 (32.9%)  10.526 (30.1%)  9.689 (29.2%)   9.691 (29.3%)
Sustained, top / lanes                     8.755 / 27.496  8.250 / 26.747  7.120 / 26.008  7.122 / 26.008
Sustained, both                            36.252          34.996          33.128          33.130
Clock ahead of the gates, top / lanes      2.266 / 1.055   1.813 / 0.783   1.308 / 0.717   1.311 / 0.717
Clock gates, top / lanes, sustained        0.414 / 0.673   0.403 / 0.703   0.351 / 0.360   0.351 / 0.360
Gated branches, top / lanes, sustained     1.166 / 4.100   1.085 / 4.338   0.644 / 4.005   0.645 / 4.005
Lane registers, idle                       0.788           0.125           0.125           0.125
Hold buffers, top / one lane               3,458 / 2,506   1,777 / 1,714   1,774 / 1,721   1,883 / 1,721
Scan-hop hold buffers, top / lane          1,720 / 1,416   243 / 613       233 / 614       284 / 614
Top clock buffers, ahead / branches        244 / 529       147 / 498       105 / 172       105 / 172
Lane clock buffers, ahead / branches       17 / 113        12 / 152        17 / 143        17 / 143
Ungated flops, one lane                    69              11              11              11
Setup at SS, lane / top / flat             +44.4 / +48.5   +56.3 / +51.1   +46.6 / +52.0   +46.6 / +51.6
                                           / +38.3 ps      / +45.2 ps      / +49.1 ps      / +48.4 ps
Hold at FF, lane / top / flat              +15.9 / +13.2   +16.2 / +13.3   +16.5 / +14.3   +16.5 / +14.2
                                           / +15.05 ps     / +14.9 ps      / +15.03 ps     / +15.23 ps
SLVT share, whole block                    11.66%          11.38%          9.90%           9.89%
Gated share, whole block                   98.09%          99.46%          99.46%          99.46%
Lane starting utilization                  58.01%          57.83%          57.83%          57.83%
=========================================  ==============  ==============  ==============  ==============

In the first build idle power fell by 1.36 mW, about 0.66 mW of it in the
lanes' registers, 0.45 mW in the top's clock ahead of the gates and 0.27 mW
in the lanes' tree ahead of the gates. Its sustained power fell by 1.26 mW,
3.5%, short of the 5% that the release aimed at, and its lanes' gated
branches grew by 0.24 mW, since the four configuration gates and the new
placement gave each lane 152 branch buffers against 113.

The second build's sustained power is 3.12 mW (8.6%) below release 1.0's.
Against the first build, the lanes' gates draw 0.34 mW less without the DC
family, and their clock ahead of the gates and branches 0.40 mW less with
the power-priced placement. The top's clock ahead of the gates and its
branches draw 0.95 mW less, with the same settings on the new lane's views:
its tree has 268 leaves of 17.9 registers on average against 466 of 10.3.

The third build changes only the top's hold repair after routing (section
4.7): 109 more hold buffers, 0.002 mW more sustained power, and flat hold
at FF 0.20 ps higher. Flat hold is given to the hundredth from the own
check's flat session run with more decimals, which read +15.05 ps on
release 1.0's build (make-signoff-3, a scan hop inside ``u_input``),
+15.03 ps on the second build's (a scan hop inside ``u_drain``) and
+15.233 ps on release 1.1's (a scan hop inside ``u_out_fifo6``); the own
check prints one decimal.

6. Margins of the repairs
=========================

The margins that remain, and why, are listed below.

=====================  ========  ==================================================
Repair                 Margin    Reason
=====================  ========  ==================================================
lane, before routing   16.5 ps   a hop inside one leaf holds about 17.5 ps; 18 ps
                                 padded nearly all of them
lane, after routing    17 ps     sign-off reads the input ports up to 1 ps below
                                 the layout tool (other register picked, own
                                 extraction); at 16.5 ps it read +15.4 ps
top, after the tree    10 ps     global routes and extraction add to hold
top, global routes     15 ps     FF hold lost up to 3 ps from global routes to
                                 extraction (record ``top_hold_1.rst``)
top, after routing     15.2 ps   as on global routes; lane-to-top, port and scan
                                 ends; 0.2 ps more, since flat timing reads the
                                 top's ends up to 0.05 ps below the layout tool
                                 (section 4.7)
top, SRAM inputs       +4 ps     sign-off reads SRAM inputs 1.6 to 3.1 ps below the
after routing                    layout tool; 16 ps everywhere cost 411 buffers
top setup floor        52 ps     hold repair may spend setup only down to the
                                 routed aim, since the triangle inputs share one
                                 window
=====================  ========  ==================================================

Padding of ends that already met hold is no longer added at any stage: the
lane's repairs before routing now pad only ends below their margin, as the
top's did. No padding was taken out of a routed database.

7. Not checked
==============

The trials were not signed off, except where marked. The clock-tree trials
of the top stopped at the tree stage. Shift-mode hold of the trials was not
read. The power of each trial build comes from the own power check and was
not split by group. The lane's threshold recovery judges setup at SS alone
and leaves hold to the swap's direction; the release's sign-off runs judged
both. Scan-hop buffers of the top trials in section 4.2 were counted by a
scratch script that follows each hold buffer to the SI pin it reaches, not
by ``make measure``. Of the trials of section 4.6, only the slack group of
the sign-off command ran, on the trials marked "so", and flat timing on W, D0,
TA, TH and TJ; ``make measure`` split W, W3, TA, TI, TH and TJ. Trial TJ
was not signed off as such: the second build of the release rebuilt its
layouts from the committed files. Trials H1 and H2 of section 4.7 ran flat
timing, the power check and ``make measure``, and no sign-off check; H2's
layouts were signed off as the working build's (top-signoff-14, with the
lane of lane-signoff-9) and rebuilt by the release.
