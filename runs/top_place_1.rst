======================================
Top placement 1: scan enable, counters
======================================

The first placement of the top was run stage by stage outside make, with the
lane's abstract and slow-corner view from lane placement 1 and the first top
netlist (8,949 cells, lane as a black box). It reached detailed placement.
This is run top-place-1, whose files were changed before their first
commit, so no commit holds them.

===========================================  =====================
Figure                                       Value
===========================================  =====================
Die                                          292.5 x 259.7 um (1.126)
Strip height, channels                       52.4 um, 5.4 um
Starting utilization (project's script)      41.8%
Worst setup slack, all endpoints             -200.0 ps
Worst setup slack without scan_en            -25.2 ps
Worst hold slack (ideal clocks)              -7.9 ps
Die area over global-route capacity          0.9%
===========================================  =====================

Every path worse than -25 ps started at ``scan_en``. The layout timed it half a
core period after the clock edge, and each lane's view asks 455 ps of setup on
that pin for its own buffer tree. The tester settles ``scan_en`` many core
periods before a capture edge, and sign-off holds it at 0 in the functional
mode and times the shift mode at 10 ns. The layout now times it from the clock
edge (``flow/common.tcl``).

The other two paths were in the RTL. The 32-bit event counters of ``u_apb``
took about 16 levels of OR gates in the increment (-25.2 ps), and the drain's
lane select fanned out from one pointer to 8 x 128 mux inputs through four
buffer levels (between -17 and +75 ps from run to run). The counters were
split into halves with a registered carry and the select was registered one
hot, a copy per slice.

The starting utilization stayed under the specification's 52%. At 52% the
strip would be 40 um high, and the SRAM row, which takes the strip's whole
width, leaves its rows above and below it 78% full after repair, before about
610 um2 of SRAM hold buffers. The strip is sized instead for the cells after
repair at 70% row density; the miss is listed as pending.
