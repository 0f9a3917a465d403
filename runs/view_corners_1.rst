==========================================================
Timing views by corner, and clock gates held open
==========================================================

The closing notes of the sign-off command's help, as corrected (sections
"asap7, at 20,000 cells and more" and "Partitions"), name two traps that
bear on this block:

* a block's timing view must be written with one corner loaded, since with
  several loaded the fast view gets the slow corner's clock-to-output, which
  hides hold misses at the top;
* an ICG cell whose ENA or SE is held at 1 passes no rising edge in the
  layout tool's timer, so the flow leaves its registers untimed, while
  sign-off times them.

This record says how the design stands against each, on release 1.1's views
and final netlists (the build of commit ``2451170`` from a clean clone, runs
make-signoff-6 and handoff-5), read with the scripts of commit ``3e57b87``.
The runs are handoff-probes-6 (``make handoff-probes``) and readings-1
(``make gate-ties gate-ties-probe view-arcs``), on a copy of that build;
neither rebuilt a layout stage or a view.

1. How the views are written
============================

* The lane's views are written in three sessions, one a corner
  (``flow/rast_lane/views.tcl``, make stages ``views_ss``, ``views_tt`` and
  ``views_ff``), from the lane's constraints without their input driver.
* The top's SS and FF models are written in two sessions, one a corner
  (``handoff/liberty.mk``).
* The flow reads each corner's SPEF into that corner (``corners.tcl``).

2. Clock-to-output of each view
===============================

``make view-arcs`` gives the smallest and largest value of every
clock-to-output table (rise and fall, late and early arcs) of each view
(run readings-1). The fast views carry the fast delays, 55 to 60% of the
slow ones at the lane's ends of the range, none of them near the slow
range.

====================  =====  ===========  ===========
View                  Arcs   Least, ps    Most, ps
====================  =====  ===========  ===========
``rast_lane_ss.lib``  262    285.68       601.88
``rast_lane_tt.lib``  262    210.41       426.36
``rast_lane_ff.lib``  262    168.12       325.12
``rast_top_ss.lib``   348    273.50       1,145.74
``rast_top_ff.lib``   348    160.73       827.57
====================  =====  ===========  ===========

The check that judges the views is the hand-off's comparison with flat
timing at every lane pin, one corner a session. In run handoff-5 the lane's
FF view read hold within +0.531 ps of flat timing (``u_lane2/link_data[2]``)
and setup within -0.793 ps, against the bound of 1.0 ps.

3. Probe of a fast view with the slow delays
============================================

The timing-model probes gained one bad view, ``lane_ff_slow``: the lane's SS
view renamed as its FF view, a stand-in for the view that a session with
both corners loaded would write (that one would carry the slow
clock-to-output; the stand-in carries every slow arc). The comparison with flat timing must fail it on lane
hold at FF with a difference of 10 ps or more. In run handoff-probes-6 the
bad view read hold at the lane pins up to 159.7 ps better than flat timing
does (``u_lane2/scan_out``), which is the kind of miss that such a view
would hide at the top::

    check        corner  pins  worst_ps at                           limit_ps  result
    lane setup   ff      3984  -182.613 u_lane2/scan_out                  1.0  FAIL
    lane hold    ff      3984  +159.658 u_lane2/scan_out                  1.0  FAIL

The other seven timing-model probes, and every probe of the abstract, scan
and constraint checks, failed their bad views as before (list below).

4. Clock gates held open
========================

``make gate-ties`` follows each ENA and SE pin of every ICG instance in both
final netlists back through buffers, inverters and delay cells, and fails
where it reaches a constant or a tie cell (run readings-1):

=================  ===========  ==============  ====================================================
Netlist            Clock gates  Held at 1 or 0  Sources
=================  ===========  ==============  ====================================================
lane, final        18           0               ENA: 18 logic gates; SE: 18 the ``scan_en`` port
top, final         114          0               ENA: 80 logic gates, 25 scan flops, 8 lane outputs
                                                (``link_valid``), the ``tri_valid`` port; SE: 114
                                                the ``scan_en`` port
=================  ===========  ==============  ====================================================

The top holds 1,344 tie-high cells, none of them behind a clock gate's pin.
The sources in the table are the script's counts, with the ports and lane
outputs, which the script lists together, told apart by reading the
netlist. The check was seen to fail on bad input: ``make gate-ties-probe``
writes a copy of each netlist with one gate's SE set to ``1'b1``, another's
ENA joined to a tie-high cell's net, and a third's ENA joined to a buffer
whose input is set to ``1'b1``, and found the three pins in each copy (run
readings-1)::

    build/own/gate_ties_probe/rast_lane.v: 18 clock gates, 3 pins held at a constant, 3 spoilt
    build/own/gate_ties_probe/rast_top.v: 114 clock gates, 3 pins held at a constant, 3 spoilt
    gate_ties: probe PASS, every held pin of the bad netlists found

Since no gate is held open, the flow's timer passed a clock edge through
every gate that sign-off times; sign-off's own verdicts are those of run
make-signoff-6.

5. Probes of run handoff-probes-6
=================================

``make handoff-probes`` at commit ``3e57b87`` took 6.1 minutes on the copy
of make-signoff-6's build; it rebuilt no layout stage and no view, and ran
every probe.

=================  =============================================================  ========
Check              Bad views                                                      Failed
=================  =============================================================  ========
abstract           as in run handoff-probes-1                                     8 of 8
scan description   as in run handoff-probes-1                                     7 of 7
timing models      a setup or hold table 20 ps off in each of four models, the    8 of 8
                   lane's SS view as its FF view, the TT view's leakage doubled,
                   a model cut in half, a missing SDC
standalone SDCs    as in run handoff-probes-1                                     3 of 3
equivalence        one AND before a register turned into an OR in the lane        1 of 1
=================  =============================================================  ========

The good abstract, scan description and SDC copies passed their checks in
the same run.

6. Not done
===========

The views were not written again: the build's views are those of release
1.1, which were already written one corner a session. The clock-gate check
reads the netlists' text only, and stops at the first cell that is not a
buffer, an inverter or a delay cell, so a constant that reaches a gate
through logic is not found. Neither it nor the reading of the views is one
of the own checks that ``make signoff`` runs.
