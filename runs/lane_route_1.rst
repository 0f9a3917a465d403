==============================================
Lane route 1: clock tree, routing, hold margin
==============================================

The lane was taken from placement through the clock tree, global and
detailed routing and fill at commit ``b583779`` (run lane-route-1, layout
stages 7 to 10), and judged by the sign-off command group by group (timing;
routing, placement, macros and grid; DRC and LVS). Slack is setup at SS and
hold at FF. Stages 7 and 8 use estimated wires, 9 and 10 extracted
parasitics.

=========  ===============  ==============  ===========  ======  =========  =====
Stage      Setup WNS ps     Hold WNS ps     Clock SS/FF  Cells   Area um2   Util
=========  ===============  ==============  ===========  ======  =========  =====
6_place    +35.5 (ideal)    n/a             n/a          28,843  4,096.6    60.0%
7_cts      +30.0            +18.0           202 / 123    31,458  4,334.2    63.5%
8_groute   +20.8            +17.0           209 / 127    31,533  4,349.6    63.7%
9_route    +32.3            +15.9           195 / 120    31,533  4,349.6    63.7%
10_final   +32.3            +15.9           195 / 120    31,533  4,349.6    63.7%
=========  ===============  ==============  ===========  ======  =========  =====

Two settings were decided by these runs. With the platform's 25% track reserve
on M5, three to eight global-route edges stayed one track over at the M5
supply strap near x = 28 um, whose via stacks take M4 tracks; moving cells,
padding beside the straps and other per-layer values did not clear them. The
reserve is 10%, and the final route has no overflow and no violation (3,086
on the router's first pass). The hold margin is 18 ps: at 15 ps the sign-off
command read +9.8 ps at FF after routing, and at 18 ps it reads +15.9 ps, for
2,430 hold buffers, most of them on scan hops. Flat timing inside the top was
reported 4 to 6 ps worse than a block alone, so the margin is kept. The runs
with the 25% reserve and the 15 ps margin were not named, and their commit
and that of the flat-timing report were not recorded.

The sign-off command's own figures on the routed lane are below.

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack, func, SS           +44.4 ps
Hold slack, func, FF / SS       +15.9 / +38.6 ps
Setup slack, shift, SS          +4.47 ns
Clock latency SS / TT / FF      194.4 / 146.1 / 119.3 ps
Clock skew                      19.1 ps
Port skew                       12.7 ps (limit 44.4)
Clock-pin slew at TT            40.9 ps (limit 60)
Router violations               0
Wire length                     158,615 um
DRC, LVS                        pass
==============================  ==================

The views were found to carry no wire parasitics (the extraction was run but
not read back) and now read the SPEF before writing the timing models. The
routed netlist was proved equal to the RTL with ``scan_en`` held at 0.

Not run: power, IR drop, gate-level simulation, coverage and mutants of the
whole run, and antenna checks, for which the kit's LEF has no rules.
