=====================================
Power 1: the two power figures agree
=====================================

The top's sign-off run (top-signoff-3) gave 81.1 mW on the workload at TT.
Taking away 21 SRAMs at 1.2 mW and eight lanes at 3.35 mW (lane-signoff-2)
left 29.1 mW for the top's own cells, while the own power check at commit
``97a0e56`` gave 35.90 mW for the standard cells of both levels, about 9 mW
of it the top's. Both figures were broken down on the landed layouts (commit
``cb75694``, rebuilt byte for byte): the sign-off command's power group alone
on each level, and the own check with each instance's power dumped and
classed as sign-off classes it (registers, cells with a clock on an output,
the rest combinational). These breakdown runs were not named, and their
commit was not recorded apart from that of the layouts.

1. Cause
========

Neither figure is wrong. The sign-off command counts each SRAM twice: by its
Liberty view, whose clock-pin internal power and leakage give 20.95 mW for
the 21 SRAMs on the workload, and again by the specification's assumed
1.2 mW an SRAM, which its configuration adds to each instance. The 81.1 mW
thus holds 46.15 mW of SRAM power, and the top's own cells draw 8.13 mW. The
earlier sign-off figure of 54.3 mW (top-signoff-1) is the same sum with the
lanes at 0 mW.

=======================================  =========
Part of the sign-off figure              mW
=======================================  =========
Top's own standard cells                 8.13
SRAMs by their Liberty view              20.95
SRAMs by the assumed 1.2 mW each         25.20
Lanes by their own run, 3.35 mW each     26.80
Total                                    81.08
=======================================  =========

2. Breakdown
============

The two analyses differ in extraction, in how activity is gathered (the
sign-off command's own simulation against gate-level SAIF from the
simulator) and in the window: the whole workload run against the sustained
window of the own check. On the same window they agree within 1.6%. The
table gives mW by level and group. The lanes' sign-off column is eight times
the lane run's groups.

=========  ===================  =========  ===============  ==============  ===============
Level      Group                Cells      Sign-off, whole  Own, whole run  Own, sustained
=========  ===================  =========  ===============  ==============  ===============
Top        clock network        838        3.105            3.135           3.174
Top        registers            4,924      2.592            2.610           2.672
Top        combinational        17,602     2.432            2.518           2.563
Top        own cells            23,364     8.129            8.263           8.409
Lanes (8)  clock network        1,152      5.637            5.718           5.844
Lanes (8)  registers            29,016     11.461           11.500          11.677
Lanes (8)  combinational        222,096    9.673            9.824           9.975
Lanes (8)  all cells            252,264    26.771           27.042          27.495
Both       standard cells                  34.93            35.31           35.90
SRAMs      Liberty view                    20.95            20.97           21.26
SRAMs      assumed 1.2 mW each             25.20            n/a             n/a
=========  ===================  =========  ===============  ==============  ===============

Every pin was annotated from simulation in both: 74,927 at the top and
128,532 in the lane run of the sign-off command, 1,099,741 pins of both
levels in the own check (1,320 on ungated clock branches, rated by their
clock). Leakage is 0.04 mW at the top and 0.52 mW in the lanes. The
sustained window is 1.7% above the whole run, which also holds reset,
configuration and the final drain.

3. Ratios
=========

The idle and quarter-load ratios rest on the own check, since the sign-off
command gives no idle or quarter figure. With the totals reconciled they
stand. On the landed layouts they were as below, the ratios from the own
check at ``97a0e56`` and the split by level from the breakdown runs; the
figures of the final layouts are those of run make-signoff-1 in the runs
table.

========  ===================  ==========  ==========  ============  ======  ======
Run       Window ns            Top mW      Lanes mW    Both mW       Ratio   Limit
========  ===================  ==========  ==========  ============  ======  ======
workload  20,007.1-27,105.8    8.409       27.495      35.904        -       -
quarter   907.1-4,903.1        3.332       7.961       11.293        31.5%   40%
idle      261.1-4,701.1        1.830       2.674       4.504         12.5%   15%
========  ===================  ==========  ==========  ============  ======  ======

In the idle run the clock networks ahead of the clock gates draw 61% of the
standard-cell power (top 1.67 mW, lanes 1.08 mW), and the SRAMs only leakage.

4. Not checked
==============

Neither figure has glitch power, since both simulations run without cell
delays. The 1.6% between the two at the top was not traced past the
difference in extraction (switching power 3.43 against 3.30 mW). The
assumed 1.2 mW an SRAM stays in the specification's limits: without it the
drop analysis would load each SRAM with about 1.0 mW, below the
specification's figure.
