==================================================
Top hold 1: where the hold buffers went, and fewer
==================================================

The landed top (run top-route-1, commit ``db30027``, signed off at
``cb75694``) held 7,078 hold buffers, 30% of its 23,364 routed cells: 3,730
after the clock tree and 3,348 more at global route. At 8 ps of hold
uncertainty and a 10 ps repair margin that many pointed to clock skew. The
buffers were classified by the endpoint that they pad with
``scripts/hold_classes.tcl``, which follows each buffer forward to the first
register, SRAM, lane pin or output port, and reports launch and capture clock
arrival at both corners. Five APB registers named ``holding_*`` had been
counted as hold buffers too, so 7,073 were real.

1. Classes on the landed top
============================

The table counts the buffers of the landed top by class and by the stage
that added them, with the FF slack of their endpoints after routing. The
classing runs on the layout of top-route-1 were not named, and their commit
was not recorded.

=====================  ==========  ============  ========  ========  ====================
Class                  Tree stage  Global route  Total     Ends      FF slack min/mean ps
=====================  ==========  ============  ========  ========  ====================
SRAM inputs            1,047       261           1,308     908       13.9 / 32.4
Lane to top            0           2,028         2,028     860       41.2 / 57.7
Top internal           187         277           464       385       14.6 / 26.4
From input ports       1,579       31            1,610     335       17.5 / 20.6
Scan                   912         506           1,418     905       14.2 / 27.4
Output ports           0           245           245       128       37.2 / 42.9
Top to lane, resets    0           0             0         0         -
Total                  3,725       3,348         7,073
=====================  ==========  ============  ========  ========  ====================

The skew that hold sees at the padded ends, capture less launch, was small
or in hold's favour. Lane registers count from the lane pin with the mean of
the view's clock-tree path.

=====================  ==============  ==============
Class                  Mean skew SS    Mean skew FF
=====================  ==============  ==============
SRAM inputs            -34.1 ps        -19.3 ps
Lane to top            -15.1 ps        -14.4 ps
Top internal           +0.6 ps         +1.9 ps
From input ports       -4.8 ps         -0.6 ps
Scan                   +0.3 ps         +0.4 ps
Output ports           +6.3 ps         +1.7 ps
=====================  ==============  ==============

2. Cause
========

Skew was not the main cause. The repair on global routes kept slack in hand
at ends that already met its margin: only 283 ends were under 10 ps before
it, and it added 3,348 buffers, 728 of the 856 padded lane-to-top ends among
them, which then sat 41 to 70 ps above the margin. The SRAM clocks were built
40 ps early at SS, but the lead shrinks with the tree and was 19 ps at FF,
against 50 ps of SRAM hold plus uncertainty and margin. The triangle inputs
have a min input delay of 0, so each ``tri_data`` bit missed hold by about
30 ps through its port buffer and took about five buffers. The lanes' 30 ps
clock lag cost nothing: no top-to-lane end was ever short.

3. Trials
=========

The clock tree, global route and detailed route stages were replayed from
the landed placement in scratch sessions of the same script, with one change
at a time. Hold and setup are the layout tool's on extracted wires. The
replay of the committed settings matched the landed run (7,158 against
7,073 buffers, +9.02 against +8.99 ps). The replay and the trials were not
named in the table of runs, and the commit of the script that they replayed
was not recorded.

======  ================================================  ========  ========  ========
Run     Change                                            Buffers   FF hold   SS setup
======  ================================================  ========  ========  ========
replay  none                                              7,158     +9.02     +53.1
E1      repair pads only missed ends                      3,609     +6.76     +43.9
E7      E1, global-route margin 15 ps                     4,392     +8.46     +40.3
E8      E7, SRAM lead 60 ps                               4,442     +10.98    +50.5
E11     E7, SRAM lead 50 ps                               3,772     +10.85    +37.3
E12     E11, global-route margin 14 ps                    3,568     +10.23    +43.7
E13     E11, global-route margin 16 ps                    4,119     +12.04    +36.8
E14     E11, margin 10 ps and hold repair after routing   3,101     +10.17    +45.3
E15     E11, lane lag 20 ps                               4,092     +8.36     +43.2
E16     E11, lane lag 40 ps                               4,099     +4.95     +51.9
======  ================================================  ========  ========  ========

With a 40 or 60 ps lead, FF hold after extraction did not follow the margin:
a few long scan hops between output-FIFO registers and some SRAM pins lost 3
to 7 ps from global routes to extraction. With 50 ps it did. Lane lags of 20
and 40 ps both lost FF hold, so the lag stays at 30 ps.

4. Changes
==========

The flow (commit ``b167367``) pads only ends below the margin, 10 ps after
the tree and 15 ps on global routes, builds the SRAM clocks 50 ps early, lets
hold repair use the kit's HB hold buffers, and repairs hold once more on
extracted wires after detailed routing, to 10 ps. The last step was added
when the first routed run of the new floorplan (the unnamed first run of
A4 in the record Top floorplan 52) came out at +7.3 ps on one lane-to-top
end, against +8.8 ps on the landed top (top-signoff-3). The hold-buffer count
now takes ``holdN`` cells only. The min input delay of the triangle inputs
stays at 0: it is the interface's, and a sender's clock-to-output is not
known here.

5. Before and after
===================

The table compares the landed top with the top of the same RTL on the new
floorplan, repaired after routing to 10 ps of hold (run top-final-2, commit
``b167367``) and to 15 ps of hold and 60 ps of setup (run top-final-4,
commit ``e4acf52``). The layout tool's figures are on extracted wires, and
sign-off's come from whole runs (top-signoff-3, -4 and -6).

======================  ===============  ===============  ===============
Figure                  top-route-1      top-final-2      top-final-4
======================  ===============  ===============  ===============
Hold buffers            7,073            3,187            3,458
 SRAM inputs            1,308            696              800
 Lane to top            2,028            93               93
 Top internal           464              169              205
 From input ports       1,610            656              659
 Scan                   1,418            1,571            1,699
 Output ports           245              2                2
Setup at SS             +47.3 ps         +56.6 ps         +58.2 ps
Hold at SS              +27.9 ps         +23.9 ps         +24.4 ps
Setup at FF             +153.4 ps        +161.1 ps        +160.3 ps
Hold at FF              +9.0 ps          +10.2 ps         +15.1 ps
Sign-off setup at SS    +49.6 ps         +48.9 ps         +48.5 ps
Sign-off hold at FF     +8.8 ps          +8.6 ps          +13.2 ps
Cells, own              23,364           21,827           22,118
Cell area, own          3,362 um2        3,240 um2        3,258 um2
======================  ===============  ===============  ===============

Sign-off read the FF hold of top-final-2 at an SRAM data pin
(``u_out_fifo0/u_sram_high`` ``wdata_in[43]``) 1.6 ps below the layout tool,
which left it 0.2 ps under the landed top and about 3 ps under the landed
SRAM inputs. A run at 12 ps (top-final-3, ``c90e6ef``, sign-off +9.3 ps in
top-signoff-5) was still short, so the repair after routing aims at 15 ps.
Its worst sign-off hold ends are now SRAM data pins at +13.2 ps.

Sign-off setup is 1.1 ps under the landed top's. The worst path runs from
``tri_valid`` to ``u_input/input_valid`` at the west end of the strip. Two
hold buffers (110 ps) pad it for the port's min input delay of 0, and the
west end's registers are clocked 57 ps ahead of the register that the port's
budget counts from. The setup target of the repair after routing (60 ps)
was not reached there, since the hold buffers stay.

Scan hops are now the largest class. The top's chains are stitched by
location, so neighbours on one chain can sit on different clock leaves.
Stitching them in clock-leaf order was not tried. In top-final-4 the layout
tool's worst FF hold ends are scan hops inside the input register and an
output FIFO, at +15.1 ps.

6. Not checked
==============

The trials ran on the landed floorplan and were not signed off. Shift-mode
hold was not part of them. Clock power of the deeper tree was not measured
apart from the power runs of the whole top.
