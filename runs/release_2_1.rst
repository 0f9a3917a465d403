======================================================
Release 2.1: two top RTL repairs and a judged hand-off
======================================================

Release 2.1 repairs two faults of release 2.0's top RTL, lays the top out
once more, and judges the hand-off Liberty check again. The lane's RTL and
layout are release 2.0's. A fresh clone of the release commit ``3eeb6af``
with an empty build folder ran ``make signoff`` (run make-signoff-9),
``make handoff`` (run handoff-8) and ``make handoff-probes`` (run
handoff-probes-9) one after the other. CI ran on the same commit in a clone
of its own with an empty home folder (run ci-2.1c). Commits after
``3eeb6af`` change only the README, ``doc/`` and ``runs/``. Release 2.0's
figures are those of make-signoff-8 and handoff-7 (record
``release_2_0.rst``).

1. Verdicts
===========

The runs gave the results below.

==================  ===================================================  =======  ====
Run                 Result                                               Minutes  Exit
==================  ===================================================  =======  ====
make-signoff-9      lane SIGNOFF PASS (28 passed, lane-signoff-15), top  41       0
                    SIGNOFF PASS (31 passed, top-signoff-19), every own
                    check passing or listed in ``signoff/pending``
handoff-8           24 files and the manifest, every check passing, the  6        0
                    lane models with one listed miss (section 6)
handoff-probes-9    every check failed each of its bad views, the new    4        0
                    listed-miss probe included
ci-2.1c             ``.ci/run`` at ``3eeb6af`` with an empty home         12.7     0
                    folder, passed, beside the release runs
==================  ===================================================  =======  ====

The release build is byte for byte the working build of the same layout
inputs: both levels' final DEFs and the top's timing summary came out
equal. The lane's final DEF, GDS, netlist, LEF and timing views are release
2.0's byte for byte (handoff checksums ``de9aed1d``, ``89e3b618``,
``6fdd55b5`` and ``828fd6ac`` for the SS view). Two runs went before:
ci-2.1a at ``336df74`` failed the design check, since the two new tests made
fourteen bench runs, and ci-2.1b at ``14cd5e3`` passed in 17.1 min. The
working build's whole sign-off runs (lane-signoff-14, top-signoff-18)
failed only their record of figures, which run record-2.1a then wrote.

2. Faults and repairs
=====================

Both faults were found by directed runs of release 2.0 (``014ce76``) at the
rated clocks.

A core access pending when a short core reset started could be served after
the reset. The APB side raised its request on an armed level that had not
yet shown the reset, and the core re-armed as soon as its synchronized
request read low, before that request had crossed. With ``rst_n`` low for 4
clk cycles, 1 to 501 ps after the setup edge of a CONTROL write of
``0x0000030F``, 12 of 120 offsets ended with pslverr and STATUS then read
``0x00030F00``. The repair (``87322b3``, then ``daee217``) re-arms the core
only on a grant of the APB side, raised while it sees the core unarmed with
no request of its own, that the core has seen low since its reset; a grant
that is high when the core leaves reset is dropped first through a third
level of the acknowledge synchronizer (Crewkerne-RAST Specification,
section 6.3).

``tri_ready`` fell every other cycle with 127 triangles held and nothing
offered, because the count behind it added ``tri_ready`` as an acceptance.
It now adds ``tri_valid && tri_ready``, with both compares formed ahead of
the edge (``87322b3``).

The bench gained two tests, written from the interface and integration
notes by an author who did not write the RTL (``336df74``, folded into two
existing runs in ``14cd5e3`` because the sign-off command allows twelve).
Both fail on release 2.0 and pass on release 2.1.

+------------------------+--------------------------------------------------+----------------------------------------------+
| Test and run           | Release 2.0 (014ce76)                            | Release 2.1                                  |
+========================+==================================================+==============================================+
| Reset race, in the     | Stops after 20 errors; the first reads: race 0,  | 164 rounds; writes ended with pslverr or     |
| reset_core run         | CONTROL write, rst_n falling 0.001 ns after the  | normally 108 and 12 times, STATUS reads 20   |
|                        | setup edge, pclk 5.0 ns: STATUS 00030f00 once    | and 2, TRI_IN reads 20 and 2; the latest     |
|                        | the core was ready, expected 0000ff00. With the  | refused read was 3.93 pclk cycles after the  |
|                        | limit lifted 44 rounds fail.                     | core left reset.                             |
+------------------------+--------------------------------------------------+----------------------------------------------+
| Ready at 127, in the   | 8 errors; the first reads: lanes disabled:       | 957 triangles; tri_ready fell 62 times, none |
| backpressure run       | tri_ready read 1010101010 in the 10 cycles with  | at an edge without an acceptance.            |
|                        | 127 triangles held and tri_valid 0.              |                                              |
+------------------------+--------------------------------------------------+----------------------------------------------+

3. Review and model of the crossing
===================================

The re-arm was reviewed as written by a reader with no part in it and then
modelled cycle by cycle as written in the RTL, each synchronizer taking two
or three edges of its clock or resolving in a 30 ps window, with pclk from
clk down to clk/20 (Crewkerne-RAST Design Review, section 5). The model was
built for the review in Python and is not kept in the project; it is no
simulation of the RTL, and it leaves out data values, the commit switch, a
stopped clk, scan, glitches and X propagation. Its runs are listed below.

======================================================  ===================================================
Logic and rules                                         Result
======================================================  ===================================================
first repair (``87322b3``): re-arm on the grant alone   two short core resets in quick succession: a write
                                                        that ended with pslverr was committed
``daee217``, no rules, 98,780 timelines                 single resets, APB resets and stopped clocks pass;
                                                        three core resets within about 4 clk of each
                                                        re-arm: a write served after the reset; pclk faster
                                                        than about clk/3.7: an abandoned access's
                                                        acknowledge taken by the next access
``daee217``, pclk at most clk/4, ``rst_n`` high for at  13,860 random and 22,000 chained timelines pass;
least 16 clk and 12 pclk cycles between core resets     ready time at most 1 clk and 11 pclk cycles
``daee217``, pclk at most clk/4 alone                   13 runs served after the reset (clk/4 to clk/8)
a four-phase arm request without the drop level         served after the reset in three-reset chains, also
                                                        at clk/4 and slower
the same with a phase tag on the grant                  every APB reset alone left the crossing refusing
                                                        all core accesses
======================================================  ===================================================

The two last rows were trials in the working tree and never committed.
Release 2.1 keeps ``daee217``'s logic with the two rules, which Integration
4.1 and 4.3 state. The requirements let the documents set the clock ratio;
the rule on core reset spacing narrows "each pin may fall at any time".

4. Sign-off figures
===================

The sign-off command's figures of make-signoff-9 are listed below beside
release 2.0's (make-signoff-8), setup at SS and hold at FF.

=============  ===============  ========  =======  ====  ========  ===  ====  =============  ============
Level          Run              Setup ps  Hold ps  IR %  Power mW  DRC  LVS   Coverage %     Mutants %
=============  ===============  ========  =======  ====  ========  ===  ====  =============  ============
lane 2.1       lane-signoff-15  +53.1     +15.8    0.18  3.16      0    pass  100.0 / 100.0  100.0 / 85.0
top 2.1        top-signoff-19   +46.4     +11.9    0.67  78.53     0    pass  99.9 / 99.8    93.3 / 90.0
lane 2.0       lane-signoff-13  +53.1     +15.8    0.18  3.17      0    pass  100.0 / 100.0  100.0 / 85.0
top 2.0        top-signoff-17   +52.8     +13.4    0.51  78.59     0    pass  99.9 / 99.8    93.3 / 90.0
=============  ===============  ========  =======  ====  ========  ===  ====  =============  ============

The lane passed 28 checks and the top 31, among them the crossings with the
re-arm grant and drop levels, the top's faults (5 of 5 caught, 96 s) and the
record of figures. The top's worst setup ends are the triangle inputs, and
its worst hold end is ``tri_valid`` into ``u_input/tri_ready``.

5. Own checks
=============

``make signoff`` ran every own check, and its summary judged each as
passing or listed. The figures are listed below beside release 2.0's.

======================================  ===================  ===================
Check                                   Release 2.0          Release 2.1
======================================  ===================  ===================
Flat setup at SS, hold at FF            +47.7, +14.4 ps      +47.3, +10.8 ps
Power sustained, both levels, TT        33.499 mW            33.469 mW
Quarter-load, idle ratio                29.6%, 10.2%         29.4%, 10.0%
Flops behind clock gates                99.46%               99.44%
SLVT share, eight lanes, routed         9.82%                9.82%
Scan shift, ten chains                  33,974 flops         33,981 flops, 452
                                                             spare flops left out
Four-state, unknown control outputs     0                    0
Floorplan check, starting utilization   57.83%, 52.00%       57.83%, 52.03%
TRI_CULL wrap bench                     pass                 pass
Spare check, top, placed and routed     1.40%, 1.05%,        1.40%, 1.06%,
                                        23.8 um              24.9 um by type
======================================  ===================  ===================

The top draws 7.408 mW sustained and the eight lanes 26.061 mW. The top's
hold buffers number 1,908 (release 2.0: 2,071) and its tree 433 buffers
(382); the lane's are unchanged. The top's spare flop nearest its limit
lies 24.9 um from the register ``u_feeder/g_column[3].broadcast[195]``.

6. Hand-off
===========

``make handoff`` built release 2.1's views. Both LEFs are equal byte for
byte to release 1.1's kept copies (80,770 and 89,997 bytes), and the lane's
views are release 2.0's. The checks gave the results below.

=========================================  ================================  ================
Check                                      Release 2.1                       Release 2.0
=========================================  ================================  ================
both LEFs against the routed DEFs          pass                              pass
top LEF, lane LEF against release 1.1's    equal byte for byte               equal
top models against the database            worst 0.811 ps (SS setup)         0.779 ps
lane models against flat timing            worst 1.027 ps, listed miss       1.013 ps, passed
                                                                             by the rule
standalone SDC against the flow's          worst 0.001 ps, 8 cases           0.001 ps
scan description against a shift           pass, 11 chains                   pass
both netlists against the RTL              equivalent                        equivalent
=========================================  ================================  ================

The Liberty check is judged again (``2eac70c``). Its one listed miss is
named by check, corner, pin and figure inside it and printed in its report
as below; any other failure fails ``make handoff``. The probe
``lane_listed_ss`` moves the listed arc 0.5 ps further out, and the check
failed it on that pin.

::

    lane setup   ss      3984    -1.027 u_lane2/tri_credit                1.0  MISS, listed
    listed miss  corner pin                            diff_ps limit_ps listed_ps
    lane setup   ss     u_lane2/tri_credit              -1.027      1.0     1.027

Release 2.0's miss at ``u_lane2/link_valid`` (1.013 ps) is within the bound
in release 2.1's top. The manifest lists 24 files at ``3eeb6af`` and notes
2 tracked files changed since the commit: ``make signoff`` redrew two
pictures in ``doc/images``, which are committed after the release. The top's
GDS is 93,417,262 bytes (``9d58b683``), its netlist 3,133,127 bytes
(``d6a2753d``) and its SS model 1,534,787 bytes (``c582311a``).

7. Layout trials
================

The repaired RTL made a new top netlist, and the top's clock tree changed
shape with it, as it did with every change to its inputs in release 2.0.
Each trial below was a whole top build, in a scratch copy of the working
tree with a copy of the working build's lane, and read with the flow's own
timing; power is the own power check's sustained figure where it ran.

==========================================  =========  ========  =======  ============  ========
Trial                                       Tree bufs  Setup ps  Hold ps  Hold buffers  Power mW
==========================================  =========  ========  =======  ============  ========
release 2.0 rebuilt (``014ce76``)           382        +49.4     +14.4    2,071         33.499
first repair, skew limit 30 ps              694        +39.5     +14.2    2,411         33.990
first repair, skew limit 40 ps              441        +44.6     +9.2     1,968         33.564
compares kept apart, 30 ps                  655        +31.1     +11.6    1,747         -
compares kept apart, 40 ps                  416        +25.3     +14.4    2,669         -
kept apart, port registers 30 ps late, 30   699        +31.8     +14.4    2,572         -
kept apart, port registers 30 ps late, 40   483        +23.4     +8.8     1,933         -
``daee217``, 40 ps                          421        +33.0     +14.5    2,107         -
``ec3ffa8``, SLVT data gate (adopted)       433        +47.3     +10.8    1,908         33.469
==========================================  =========  ========  =======  ============  ========

Setup is at SS and hold at FF in the layout tool after routing. At a skew
limit of 30 ps, which holds the tree builder's routing reserve of 26 to
29 ps, the builder split the gated branches into leaves of 6 to 12
registers (452 leaves against release 2.0's 241); at 40 ps it built fewer
buffers in each trial, and the limit was set there (``01e0fd8``). In the
first trial the worst end was ``tri_valid`` into ``tri_ready``: synthesis
had folded ``tri_valid`` into the sum. Keeping the compares apart as nets
shortened that path, but both of its trials drew trees whose triangle
inputs lost their window, and it was not kept. A lag on the triangle port's
registers moved them 27 ps later but did not widen the window. With
``daee217`` the worst end was the gating check of ``u_input/u_data_gate``,
where synthesis had taken the LVT gate (82.4 ps of setup) for an enable
straight from ``tri_valid``, with the tree reaching the gate 143 ps ahead of
the budget's reference; the floorplan now takes its SLVT twin (``ec3ffa8``).

8. Misses
=========

Four targets of release 2.0, kept for release 2.1, are missed and stand in
``signoff/pending`` with their causes and attempts: the top's setup
(+46.4 ps against +47.6 ps, ``release-2.1:top_setup``), hold (+11.9 ps
against +12.0 ps, ``release-2.1:top_hold``), starting utilization (52.03%
against 52.0%, ``release-2.1:top_start_utilization``) and sustained power
(33.469 mW against 33.40 mW, ``release-2.0:sustained_power``). The hand-off
check's one listed miss is ``own:handoff-check-liberty`` (section 6).
``release-1.1:start_utilization`` stands.

9. Weaknesses and what was not run
==================================

- The crossing is sound only with pclk at most clk/4 and with ``rst_n``
  high for at least 16 clk and 12 pclk cycles between core resets. Three
  core resets closer together can let an access be served after a reset.
  This was found on a model, not in simulation, and no RTL change closes it
  in release 2.1.
- The bench has no case of core resets in quick succession, of an APB
  reset near a core reset with pclk near clk, or of a stopped pclk across a
  core reset; the model covers them.
- The ready time of 9 clk and 11 pclk cycles is loose by about 8 clk at
  pclk of clk/4 and slower (model worst 1 clk and 11 pclk cycles).
- The top's clock tree still changes shape with any change to its inputs.
  Release 2.1's tree rests on the skew limit and the SLVT data gate, found
  by the trials of section 7, and its setup and hold at the triangle inputs
  each miss release 2.0's target by up to 1.2 ps.
- The bench's combined runs can spend the 20-error limit in their first
  part before the new one runs. The reset race's clk and pclk phase at the
  setup edge drifts between rounds, so which offsets it hits is not fixed.
- No metal-only change has been made on the spares, and
  ``signoff run --release`` was not run.
