=====================================
Own checks on the signed-off layouts
=====================================

``make own-checks`` ran at commit ``97a0e56`` on the final layouts of both
levels that the whole sign-off runs at ``cb75694`` passed (lane-signoff-2
and top-signoff-3): the top's final netlist and parasitics with the lane's
final netlist and parasitics read into each of the eight lane instances.
Every check passed, and the figures equal those of the first run on these
layouts (``ce250eb``). Neither run was named in the table of runs.

=====================  ===================================================  ===========================  ======
Check                  Figure                                               Specification's limit        Result
=====================  ===================================================  ===========================  ======
four-state reset       0 unknown control outputs in 2,258 samples, 6 runs   none                         pass
clock-gated flops      33,292 of 33,940 (98.09%), whole design              at least 92%                 pass
SLVT share             32,001 of 275,628 cells (11.61%), whole design       at most 28%                  pass
scan shift             10 chains, 33,940 flops, 0 wrong, 0 unknown          every chain shifts           pass
flat timing, func      setup +17.0 ps at SS, hold +9.0 ps at FF             met                          pass
flat timing, shift     setup +243.8 ps at SS, hold +9.0 ps at FF            met                          pass
power, full load       35.90 mW of standard cells at TT                     none                         -
power, quarter load    11.29 mW (31.5% of full load)                        at most 40%                  pass
power, idle            4.50 mW (12.5% of full load)                         at most 15%                  pass
=====================  ===================================================  ===========================  ======

Across the lane boundary the tightest paths have 205.7 ps of setup into the
lanes (scissor configuration from the feeder) and 230.7 ps out of them at SS,
and 19.4 ps of hold into them (a scan input) at FF. Flat hold at FF
(+9.0 ps) is within 0.3 ps of the top's sign-off figure through the lanes'
timing views (+8.8 ps, top-signoff-3), so the views hide no hold miss at the
top. Not covered here: the SRAMs' own power, which the sign-off command adds
at the assumed 1.2 mW each.
