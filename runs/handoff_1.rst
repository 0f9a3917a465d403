===================================================
Hand-off 1: the views of the final layouts, checked
===================================================

Run handoff-1 is ``make handoff`` at commit ``5d295fc`` on the final
databases of the working build, whose GDS files are byte for byte those of
runs make-signoff-1 and make-signoff-2 (lane ``2ce1aa3f``, top ``931e391c``).
It took 5 minutes, 3.7 of them in the own power check that the lane's TT
view reads. Run handoff-probes-1 is ``make handoff-probes`` at the same
commit and build. The manifest of handoff-1 names ``5d295fc`` with a clean
tree.

1. Checks
=========

Each view was checked against the final design. The results are listed
below. A difference is the view's slack less the reference's.

===========================  ==========================================  ==========  ==========================
Check                        Reference                                   Bound       Result
===========================  ==========================================  ==========  ==========================
top abstract                 routed DEF: size, 558 pins, layers, sides   equal       pass
lane abstract                routed DEF: size, 500 pins, layers, side    equal       pass
top models, SS and FF        port slacks of the database, 549 ports      1.0 ps      worst -0.860 ps (tri_ready)
lane views, SS and FF        flat timing at 3,984 lane pins              1.0 ps      worst -0.809 ps
lane TT view, power          3.4371 mW intended                          0.1%        3.4371 mW read
standalone SDCs              committed SDC, 8 cases, every port          1.0 ps      worst 0.001 ps
scan description             simulated shift of 11 chains                equal       pass
lane routed netlist          RTL, ``scan_en`` at 0                       proof       equivalent, 172 points
top routed netlist           RTL, lanes boxed, ``scan_en`` at 0          proof       equivalent, 6,524 points
===========================  ==========================================  ==========  ==========================

The model checks time a wrapper that holds the model against the final
database at the same corner, both with the standalone constraints and
without input drivers. The larger differences are on output pins, whose
5 fF load falls between the model's table points of 2.88 and 11.52 fF. With
the drivers kept, the core-clock ports differed by about 3.5 ps, because a
driver sees the model's pin as one lumped load and the database's routed net
behind it, so the models leave the driver out and say so in their headers.

The setup of ``rst_n`` and ``presetn`` is listed and not judged. The
constraints bound each wire to its first synchronizer stage with a max delay
that ignores clock latency, which the model cannot hold, so its arc counts
from the clock pin and reads optimistic by that stage's insertion delay.

=============  ======  =======  ===========  ========
Pin            Corner  Check    Database ps  Model ps
=============  ======  =======  ===========  ========
``rst_n``      SS      setup    441.5        752.6
``presetn``    SS      setup    4,763.8      4,887.6
``rst_n``      FF      setup    619.5        812.3
``presetn``    FF      setup    4,856.6      4,935.8
=============  ======  =======  ===========  ========

The header of each top model says that these two pins must be timed on the
database.

2. Standalone constraints
=========================

The committed constraints count each budget from the clock arrival at one
reference register, which a procedure of the sign-off installation picks.
The standalone files give the same budgets as numbers. An input delay adds
the reference's late arrival to a max budget and its early arrival to a min
budget. An output delay subtracts the early arrival from a max budget and
the late one from a min budget. The reconvergence credit that the timer
gives for the clock buffers that the launching register shares with the
reference, 6.4 to 26.0 ps by port, is then taken from the max and added to
the min, so lines whose ports differ in credit are split. The reference registers and their arrivals are listed below.

=============  =====  ============================================  ========  =======
Level, corner  Clock  Reference register                            Early ps  Late ps
=============  =====  ============================================  ========  =======
lane, SS       clk    ``u_walk/g_function[0].base[10]``             174.808   211.432
lane, FF       clk    ``input_data[100]``                           107.369   127.561
top, SS        clk    ``u_feeder/active_enables[0]``                342.457   392.161
top, SS        pclk   ``u_apb/prdata[3]``                           148.678   174.707
top, FF        clk    ``u_feeder/g_column[0].broadcast[100]``       201.744   231.163
top, FF        pclk   ``u_apb/scissor_y0[12]``                      89.465    104.168
=============  =====  ============================================  ========  =======

The reference is picked while the constraints are read, before the
parasitics, as in the flow and at sign-off. A session with both corners
loaded picks other registers: the flow's own top timing reads +58.2 ps of
setup at SS, against +48.7 ps with one corner loaded, which is the sign-off
command's way and the standalone files' (+48.5 ps at sign-off, run
top-signoff-8). The sign-off figure is the one that counts.

3. Probes
=========

Run handoff-probes-1 gave every check bad views, and each failed them with
its own message, as listed below.

==================  ======================================================================  =====
Check               Bad views                                                               Failed
==================  ======================================================================  =====
abstract            pin moved north, pin renamed, wider die, pclk on M6, VDD without its    8 of 8
                    M8 straps, an M8 obstruction, a half-height M7 obstruction, a cut
                    file
scan description    chain 3 one flop short, chain 9 given scan_out[8], chain 8's polarity   7 of 7
                    flipped, wrong lane length, scan_en active low, a flop missing from
                    the list, a cut file
timing models       a setup or hold table 20 ps off in each of four models, the TT          7 of 7
                    view's leakage doubled, a model cut in half, a missing SDC
standalone SDCs     one budget 10 ps off, a leftover arrival procedure, a leftover source   3 of 3
                    of the sign-off installation
equivalence         one AND before a register turned into an OR in the lane's netlist       1 of 1
==================  ======================================================================  =====

The probe of a budget 10 ps off changes no worst slack: only the comparison
port by port finds it (``tri_wake``, 175.407 against 165.407 ps).

4. Power
========

The own power check that the TT view reads gave the figures below at TT, on
the final netlists and SPEF with activity from gate-level simulation of the
bench's runs (milliwatts).

=========  ===================  ======  =======  ============  ====================  =======  =====
Run        Window ns            Top     Lanes    Both levels   With SRAMs, estimate  Of full  Limit
=========  ===================  ======  =======  ============  ====================  =======  =====
sustained  20,007.1-27,105.8    8.755   27.496   36.252        61.452                -        -
quarter    907.1-4,903.1        3.957   7.961    11.918        37.118                32.9%    40%
idle       261.1-4,701.1        2.544   2.674    5.218         30.418                14.4%    15%
=========  ===================  ======  =======  ============  ====================  =======  =====

The estimate adds the 21 SRAMs at the specification's assumed 1.2 mW each in
every run. The ratios are of standard cells. The lane's TT view carries
3.437 mW per lane (3.421 to 3.454 over the eight), 0.065 mW of it leakage,
summed over each lane's cells in the sustained window. The sign-off
command's lane run gives 3.35 mW on its own activity (run lane-signoff-5).

5. Not checked
==============

The TT lane view's timing arcs were not compared with flat timing, and the
scan description's per-flop polarity column, shift clock and held ports are
derived from the netlist and constraints, not checked against another
source. The lane abstract's rules have no probe of their own. The views were
read by the layout tool's timer alone. Each generated Liberty and LEF file
keeps the tool's one-line generation comment at its top.
