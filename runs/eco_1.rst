===========================================
ECO 1: TRI_CULL on release 1.1's routed top
===========================================

Release 1.2 adds the TRI_CULL counter (Crewkerne-RAST Specification, section
13) as a functional ECO on release 1.1's routed top database,
``build/rast_top/10_final.odb`` of commit ``2451170``. The stage
``flow/rast_top_eco/eco.tcl`` inserts the new cells by name, lets the layout
tool place them in free sites and route the touched nets, fills the strip
again and writes the ECO's database, DEF, netlist, SPEF and GDS. Run eco-1 is
its first build that passed, on a copy of make-signoff-6's build, at commit
``e42e9ba``. It takes under a minute, and release 1.1's stages stay up to
date.

1. What was inserted
====================

The ECO added 217 cells and moved 40 existing pins onto them, grouped as
below.

=====================  =====  ============================================  ==========================
Group                  Cells  Content                                       Place (um)
=====================  =====  ============================================  ==========================
Cull event             8      ``cull_event`` scan flop, its ICGx1 gate on   x 96 to 104, y 150 to 153
                              drop_event's leaf (clknet_leaf_55_clk), next
                              value and enable gates, hold cell on the
                              scan hop, buffer of the event to the APB
Head bit buffer        1      BUFx4 at the source of ``head_selected[16]``  x 279, y 120
TRI_CULL counter       134    33 scan flops, two ICGx2 gates on the other   x 17 to 31, y 105 to 112
                              counters' leaf (clknet_leaf_24_clk), next
                              values, all-ones flag, gate enables, scan
                              enable buffer, hold cell on the scan hop
Read-data select       69     holding word 0xC decode (five gates), a       beside each read-data
                              NAND2 and OA21 before each of the 32          register, x 19 to 52
                              read-data registers
APB decode             6      word 0xC seen as 0xA on ``paddr[3]`` and      x 65 to 69, y 106
                              ``paddr[4]``
=====================  =====  ============================================  ==========================

The moved pins are the D pins of the 32 read-data registers, the six decode
inputs on ``paddr[3]`` and ``paddr[4]`` (holding-word registers excepted), and
the scan inputs of ``u_out_fifo4/read_pointer[0]`` and
``u_apb/g_counter[2].low[10]``, the far ends of the two hops into which the
new flops were inserted. The change list is
``build/rast_top_eco/11_eco.changes.txt``.

The pictures below show the west end of the strip (x 0 to 125 um, y 104 to
157 um) before and after the ECO, with the new cells in red. The counter
stands in the row band under the input FIFO's SRAMs, where the tool found
free sites, and the event group next to ``drop_event`` at the top right.

.. image:: ../doc/images/rast_top_eco_before.png
   :width: 100%

.. image:: ../doc/images/rast_top_eco_after.png
   :width: 100%

2. Worst paths through the new cells
====================================

The own check ``make eco-paths`` times every path through a new cell in the
layout tool on the ECO's extracted parasitics.

=====  ======  ================================================  ======================================  =========
Check  Corner  From                                              To                                      Slack ps
=====  ======  ================================================  ======================================  =========
setup  SS      ``u_drain/slice_lane[7]``                         ``u_drain/u_cull_gate/u_icg`` ENA       +65.9
setup  SS      ``u_drain/slice_lane[7]``                         ``u_drain/cull_event``                  +128.7
setup  SS      ``u_apb/g_counter[4].high[0]``                    ``u_apb/g_counter[4].high[15]``         +130.1
setup  SS      ``u_apb/holding_word[1]`` (pclk)                  ``u_apb/read_data[0]``                  +313.8
hold   FF      ``u_apb/g_counter[4].low_full``                   ``u_apb/g_counter[4].low[0]``           +25.0
hold   FF      ``u_apb/g_counter[4].low[15]``                    ``u_apb/g_counter[4].high[0]``          +27.6
=====  ======  ================================================  ======================================  =========

The worst is the head bit of the selected beat, which crosses about 180 um of
the strip from the east end to the event gate's enable. It keeps 14.3 ps
above release 1.1's top setup of +51.6 ps.

3. Attempts
===========

Four runs of the stage on the same database led to eco-1.

- The first stopped where the tool's edit session times the design: the
  released database had no parasitics loaded. The stage now reads release
  1.1's SPEF before the edits.
- The second stopped at the timer's message that an edited net's pins
  differ from its parasitics. That holds for every edited net until it is
  routed and extracted again, which the stage does, so the ECO's run lets
  that message pass (``tools/tools.mk``).
- The third routed cleanly, but hold at FF fell to +3.1 ps at the scan input
  of ``g_counter[4].low_full`` and +13.5 ps at that of ``cull_event``, against
  +15.23 ps before. The new gates put their flops' clocks 10 to 40 ps later
  than the flop ahead of each inserted group, whose hop has no delay. A hold
  cell now starts each inserted group (HB2 before the counter, HB1 before the
  event), and the hold at FF is +15.23 ps again, release 1.1's figure, with
  +25.0 ps through the new cells.

4. Sign-off of eco-1
====================

The ECO has its own sign-off configuration, ``signoff/rast_top_eco.toml``,
with the top's locked limits, the patched bench and the patched RTL
synthesized for equivalence, a [frozen] table whose start is release 1.1's
routed DEF, and goals on the added, moved and rerouted cells and nets and on
the slack. Runs on eco-1 (commits ``e42e9ba`` to ``9ad6cd6``, the ECO's
layout unchanged between them) were as follows.

=================  ===================================================================
Run                Result
=================  ===================================================================
eco-try-1          frozen, structure, crossings: frozen failed only on an exception
                   ``FILLER_*`` that matched nothing, since fill is not compared, and
                   the exception was dropped
eco-equiv-1        equiv PASS in 28 s, 6 of 6 items
eco-try-2          placement, frozen, electrical, slack, routing, clocks, sdc,
                   constrained, exceptions PASS; goals could not be judged without
                   the bench
eco-ci-1           lock, design, bench PASS (CI's groups)
eco-full-1         29 checks passed; mutants could not build the wrap bench, which
                   forced the counter through the design's hierarchy, so the wrap
                   bench became an own check (``make eco-wrap``); record had no row
eco-mutants-1      coverage and mutants PASS, 28 of 30 and 18 of 20 caught, no
                   mutant in the new logic
eco-mutants-2      mutants with ``--seed 2`` PASS, 27 of 30 and 19 of 20 caught, no
                   mutant in the new logic
eco-signoff-1      SIGNOFF PASS, 30 checks, with ``--record`` (``runs/signoff.csv``)
eco-equiv-neg-1    the project's equivalence check of the ECO's netlist against
                   release 1.1's RTL, to see it fail: NOT-EQUIVALENT (exit 1), the 34
                   new registers without a partner
=================  ===================================================================

Neither draw of mutants put one in the new logic. The bench patch was seen
to fail on four broken copies of the patched RTL instead: TRI_CULL tied to
the drop event (five runs and the wrap bench fail), the counter not cleared
by the core reset (reset_core fails), the cull event without the drop
condition (eleven runs fail) and a write to 0x030 that needs the core (apb
and reset_core fail). On release 1.1's RTL every run of the patched bench
fails, each on its read of 0x030.

5. Before and after
===================

The table gives release 1.1's figures (make-signoff-6, top-signoff-15) and
those of eco-1 and its sign-off runs. The top LEF of eco-1 was equal to
release 1.1's byte for byte.

=======================================  ===============  ===============  ==========================
Figure                                   Release 1.1      eco-1            Source of eco-1's figure
=======================================  ===============  ===============  ==========================
Top cells, placed                        20,209           20,426           eco-signoff-1 (placement)
Cells added, moved, removed, resized     -                217, 0, 0, 0     eco-signoff-1 (frozen)
Nets rerouted                            -                323 (1.4%)       eco-signoff-1 (frozen)
Setup at SS, top                         +51.6 ps         +50.6 ps         eco-signoff-1 (slack)
Hold at FF, top                          +14.2 ps         +14.2 ps         eco-signoff-1 (slack)
Setup at SS, hold at FF, flat            +48.4, +15.2 ps  +49.1, +15.2 ps  own check on eco-1
Chain 8                                  4,745 flops      4,779 flops      own scan shift on eco-1
Clock-gated share, SLVT share            99.46%, 9.89%    99.46%, 9.88%    own checks on eco-1
Sustained standard-cell power            33.130 mW        33.147 mW        own power check on eco-1
Idle, quarter-load ratios                9.7%, 29.3%      9.7%, 29.3%      own power check on eco-1
Top LEF                                  -                equal            hand-off trial on eco-1
=======================================  ===============  ===============  ==========================

Setup at SS at the top fell by 1.0 ps on the same path (``tri_data[73]`` to
``u_input/input_data[73]``, eco-signoff-2 against top-signoff-16). The
sign-off command's input delay on ``tri_data``, which it counts from a
reference register's clock arrival, rose from 955.0 to 955.9 ps, and the
capturing register's clock came 0.2 ps earlier; the path's own delay did not
change. Of the 323 rerouted nets,
217 are the new cells' output nets, 49 existing nets gained or lost pins, and
the router moved the wires of 57 neighbours (DEF of eco-1 against release
1.1's).
