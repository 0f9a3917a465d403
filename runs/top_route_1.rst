============================================
Top route 1: SRAM pin columns, clock balance
============================================

The top was taken from placement through its clock tree, global and detailed
routing, fill and the GDS merge at commit ``db30027`` (run top-route-1), on
the lane's final views and GDS from lane route 1 (``make final-rast_top
timing-rast_top``). Cells and area are the top's own, lanes excluded. Setup
and hold are the layout tool's, with estimated wires until routing and
extracted parasitics after it.

======================  =========  ===========  ============  ==============
Figure                  Placed     After tree   Global route  Routed, final
======================  =========  ===========  ============  ==============
Setup WNS at SS         +145.9     +46.0        +30.6         +47.3
Hold at SS              -7.9       +22.8        +29.8         +27.9
Hold at FF              n/a        +10.0        +10.3         +9.0
Top registers SS/FF     n/a        358 / 220    387 / 236     352 / 214
Lane registers SS/FF    n/a        376 / 234    388 / 242     366 / 227
SRAM clock pins SS/FF   n/a        323 / 198    347 / 213     314 / 191
Hold buffers            n/a        3,730        7,078         7,078
Cells                   15,439     20,016       23,364        23,364
Area um2                2,591      3,071        3,362         3,362
Router violations       n/a        n/a          n/a           0
======================  =========  ===========  ============  ==============

The first detailed route left 7,645 violations, nearly all on M4 and M5 at the
pins of all 21 SRAMs. The floorplan puts every SRAM on the M5 track grid, so
one M5 track runs straight over each pin column, and the router dropped every
pin's via onto it. The global-route stage now blocks M5 from just west of each
pin column into the SRAM, so each pin is reached on M4 from its channel, and
the route closes with no violation.

Three clock decisions were made here. The SRAM clocks are built 40 ps early:
their write side has hundreds of ps of setup to spare, and the hold buffers at
their inputs fell from over 2,000 to about 700 after the tree. The lanes'
clock pins are built 30 ps late, because global routing added 45 ps to the
top registers' latency at SS and only 16 ps to the lanes'; without the lag the
lanes' registers came 38 ps early and took 5,900 more hold buffers. With
extracted parasitics they end 14 ps late, so the lag is slightly too large.
Only the root clock nets keep double spacing. The earlier runs that these
decisions rest on (7,645 violations, the hold-buffer counts without the lead
and the lag) were not named, and their commit was not recorded.

Against the routing reserve, 74 global-route edges are one track over (0.4% of
the die above 100%, tightest 111%), none over its real track count; the
broadcast and the drain buses both peak over the SRAMs of lane column 2,
where M6 is the only free horizontal layer.

Open after this run: shift-mode hold misses by 7.6 ps at SS and 10.2 ps at FF
(``rst_n`` into its synchronizer and one scan hop), because repair reads only
the functional constraints; and four APB data inputs (``pwdata[14]``,
``[15]``, ``[30]``, ``[31]``) reach no register.
