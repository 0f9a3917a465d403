=============================================
Flat timing 1: the gap to the levels' timing
=============================================

The own flat-timing check reads both final netlists, each lane's SPEF by its
instance path and the top's constraints. On the landed layouts (commit
``cb75694``, rebuilt byte for byte) it read +17.0 ps of setup at SS in the
functional mode, where the top through the lanes' views read +47.3 ps in the
layout tool (top-route-1, and +49.6 ps at sign-off in top-signoff-3) and the
lane alone +32.3 ps (lane-route-1, and +44.4 ps in lane-signoff-2). Each path
class was timed flat and through the levels with ``find_timing_paths``
between registers, clock gates, SRAMs and ports. These sessions were not
named, and their commit was not recorded apart from that of the layouts.

1. Flat and hierarchical slack
==============================

The table gives the worst setup slack of each class in ps, flat before the
slash and hierarchical after it. Hierarchical is the top with the lanes'
views for paths that reach the top, and the lane alone for paths inside it.

=============  ==============  ==============  ================  ================
Class          func SS         func FF         shift SS          shift FF
=============  ==============  ==============  ================  ================
lane internal  17.0 / 32.3     380.4 / 389.7   8854.8 / 8870.1   9218.2 / 9227.5
lane to top    230.7 / 230.1   432.5 / 433.2   4246.3 / 4245.7   4448.1 / 4448.8
top to lane    205.7 / 205.7   490.0 / 490.1   4411.7 / 4412.2   4537.6 / 4540.3
top internal   46.8 / 47.3     150.7 / 153.4   243.8 / 243.8     546.1 / 546.1
SRAM read      329.4 / 329.4   439.1 / 439.1   9167.2 / 9167.2   9276.9 / 9276.9
SRAM write     223.5 / 223.5   492.7 / 492.7   9061.3 / 9061.3   9330.5 / 9330.5
=============  ==============  ==============  ================  ================

Hold agreed within 0.9 ps in every class at both corners (worst +9.0 ps at FF,
a scan hop between two broadcast registers). Every class that crosses a lane
pin agreed within 0.9 ps, so the gap lay wholly inside the lanes. The worst
flat path ran from ``u_lane6/u_walk/edge_a[13]`` to
``u_lane6/u_walk/g_function[0].base[51]``.

2. Cause
========

The views are not optimistic. At the lane pins the flat arrival and the
view's differ by 0.2 ps, the clock reconvergence credit is the same, and the
view's clock-tree tables put the lanes' registers within 1.3 ps (SS) and
2.2 ps (FF) of their flat arrival. The lane's port budgets hold with room:
its worst input arrives 518.5 ps after the lane's mean register clock,
against 533.3 ps.

The gap came from the timer. The layout tool adds a delay where it takes
several inputs of a gate to switch together, and the gates that it picks
follow how the design was read, not the arrival windows. Three full adders
of the walker's carry chain took 9 to 12 ps more each in the flat session.
The same lane path read as follows, in ps.

=============================================  ================  ===========
Reading                                        Inputs together   One by one
=============================================  ================  ===========
lane, layout database                          50.9              57.0
lane, final netlist                            38.6              57.0
flat, lanes 0 to 7                             17.0 to 50.9      57.0
sign-off's timer, lane and flat                n/a               57.2
=============================================  ================  ===========

Of the 27.4 ps between the flat check and the lane's sign-off, 21.3 ps was
this delay and 6.1 ps the difference between the flow's extraction and
sign-off's. The top's own figure never holds the lanes' internal paths,
which it sees only as the lane view's minimum period.

3. Fix
======

The timing sessions (the levels' timing stages and the flat check) now time
each gate input on its own, as sign-off does, through a timer setting of the
tool set-up (commits ``c3a25ee`` and ``3c2d6ef``). The layout stages keep the
default, which adds margin to their repairs, and the views are written as
before: the setting changes none of their pin arcs. On the landed layouts
the flat check then read the figures below, in ps (recorded with commit
``c3a25ee``).

===============================  ===============  ==============  ===============  ==============
Reading                          func SS before   func SS after   func FF before   func FF after
===============================  ===============  ==============  ===============  ==============
flat check                       17.0             38.3            150.7            150.7
lane alone                       32.3             38.3            199.5            199.5
top with views                   47.3             47.3            153.4            153.4
lowest of the levels             32.3             38.3            153.4            153.4
===============================  ===============  ==============  ===============  ==============

Flat and hierarchical setup are equal at SS. At FF the flat check is 2.7 ps
lower, from the budget of ``tri_valid``, whose reference register is chosen
over both corners in the top's session and over FF alone in the flat one.
The shift mode reads the same flat and through the levels (244.1 ps at SS,
546.2 ps at FF). Hold did not move.

4. Not checked
==============

Sign-off's timer was read flat at SS in the functional mode only. The 6.1 ps
between the flow's extraction and sign-off's was not traced further. The
flat figures of the final layouts are those of run make-signoff-1 in the
runs table.
