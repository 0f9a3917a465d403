=====================================
Lane trial synthesis: tiles per cycle
=====================================

The lane was synthesized at the slow corner (0.63 V, 100 C) with LVT and SLVT
cells, registers kept, once for each value of ``TILES_PER_CYCLE`` from 1 to 4.
Everything else in the RTL was the same (the lane RTL of commit ``4c35c4e``
with the reset-safe assertions of the following work). The rule is to take the
value whose lane comes nearest the planned 27,000 cells.

The counts are listed below, from runs lane-tiles-1 to lane-tiles-4 in
order. No commit holds their RTL as run, since the assertions were
committed later (``4c35c4e+`` in the table of runs). Slack is the synthesis
tool's own estimate with ideal clocks and an extra 5% derate on
register-to-register paths, before any repair, so it only ranks the values.

===============  =======  =========  ==========  ===========  =========
TILES_PER_CYCLE  Cells    Registers  Area um2    SLVT share   Slack ps
===============  =======  =========  ==========  ===========  =========
1                24,028   3,623      3,310.1     13.3%        -1.9
2                26,220   3,625      3,561.8     12.8%        -18.3
3                27,519   3,627      3,695.4     14.2%        -22.7
4                28,046   3,629      3,763.9     13.5%        -19.6
===============  =======  =========  ==========  ===========  =========

Three tiles per cycle comes nearest (519 cells over, against 780 under at
two), so ``TILES_PER_CYCLE`` was set to 3 in commit ``9eb2f28``. The walker
grows by about 1,300 cells a step; the emitter still packs two tiles a beat,
so a third tile found in a cycle waits for the next beat. The testbench passed
all eleven runs at 3 at commit ``9eb2f28``, with the sustained run
unchanged at 4.999 cycles per triangle and 1.000 beats per cycle.

Not checked: placement of the values other than 2 and 3.
