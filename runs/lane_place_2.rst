=====================================
Lane placement 2: three tiles a cycle
=====================================

The lane was rebuilt through placement by ``make place-rast_lane`` from an
empty build folder at commit ``0b1ba08`` (run lane-place-2,
``TILES_PER_CYCLE`` = 3, run by ``make ci``). The walker grew by about 1,300
cells over lane placement 1, and the outline followed the synthesized area
at 58%. The column of lane placement 1 gives its second, unnamed run, which
predates the first commit of the RTL.

=============================  ==================  ==================
Figure                         Lane placement 1    Lane placement 2
=============================  ==================  ==================
TILES_PER_CYCLE                2                   3
Synthesized cells              26,399              27,519
Outline                        68.5 x 102.9 um     69.6 x 104.2 um
Starting utilization           57.90%              58.01%
Placed cells, cell area        27,748, 3,986 um2   28,843, 4,097 um2
SLVT share, placed             12.9%               14.3%
Worst setup slack              +18.4 ps            +35.5 ps
TNS                            0                   0
=============================  ==================  ==================

The worst path runs from a walker bound register (``g_function[3].bound_high``)
through the 56-bit carry chain into the walker's ``remaining`` count
(+35.5 ps). The stitched netlist was proved equal to the RTL with ``scan_en``
held at 0, and the floorplan check passed every item (500 pins on M5 on the
north edge, one chain of 3,627 flops, routing to M5).

Not checked here: clocks are ideal, and hold is left to the clock-tree stage.
