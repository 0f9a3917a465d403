# Crewkerne-RAST

Crewkerne-RAST is the coarse rasterizer of one raster engine of a desktop GPU.
Triangles arrive from primitive assembly in clip space on a 320-bit
valid/ready port, are buffered in a 128-entry input FIFO and dealt in strict
rotation to eight identical lanes. Each lane converts the nine FP32 values to
18-bit integers under one exponent, takes the adjoint of the vertex matrix,
classifies the triangle and walks the 8x8-pixel tiles of its region at three
tiles a cycle. A drain reads the lanes' output FIFOs in the same rotation and
sends one ordered 128-bit stream of plane and tile records to the fine
rasterizer. It is one ASAP7 hard macro at 1.125 GHz with 21 SRAMs, built as a
lane partition (`rast_lane`) placed eight times under the top (`rast_top`).

![Top level after placement: eight lanes in two rows around the SRAM strip](doc/images/rast_top_placed.png)

The design is **not signed off**. The lane passes its whole sign-off run
(SIGNOFF PASS at commit `335b950`); the top is routed with the lanes' GDS
merged in, and its first whole sign-off run is the next work to finish.

## Targets and results

Placement figures come from commit `0b1ba08` (runs `lane-place-2` and
`top-place-2` in `runs/`), routed figures from `335b950` for the lane (the
sign-off command's) and `db30027` for the top (the layout tool's on extracted
parasitics, run `top-route-1`), the project's own checks from `ce250eb` (flat timing from `06b6403`), and
the bench figures from the Verilator runs. All timing is at the slow corner
(0.63 V, 100 C) with 5% OCV and 3% setup uncertainty, hold at the fast corner.

| Target                          | Specification        | Lane                        | Top                         | Status |
|---------------------------------|----------------------|-----------------------------|-----------------------------|--------|
| Setup at SS, routed             | met at 1.125 GHz     | +44.4 ps (sign-off)         | +47.3 ps (layout tool)      | met |
| Hold at FF, routed              | met                  | +15.9 ps (sign-off)         | +9.0 ps (layout tool)       | met |
| Placed WNS within 5% of period  | no worse than -44 ps | +35.5 ps                    | +181.9 ps                   | met |
| Cells                           | 27,000 lane, 14,000 top | 27,519 synth, 31,533 routed | 10,871 synth, 23,364 routed | - |
| Starting utilization            | 58% lane, 52% top    | 58.01%                      | 42.09%                      | top open |
| Outline                         | near 1.1:1           | 69.6 x 104.2 um             | 296.2 x 265.4 um (1.116)    | met |
| Channels                        | at most 10 um        | -                           | 5.13 um                     | met |
| SLVT share (routed)             | at most 28%          | 12.64%                      | 11.61% whole design         | met |
| Flops behind clock gates        | at least 92%         | 98.10%                      | 98.09% whole design         | met |
| Power, idle / full load         | at most 15%          | -                           | 4.50 / 35.90 mW = 12.5%     | met |
| Power, quarter / full load      | at most 40%          | -                           | 11.29 / 35.90 mW = 31.5%    | met |
| Accept interval                 | at most 5.0 cycles   | -                           | 4.999                       | met (bench) |
| Output beats per cycle          | at least 1.0         | -                           | 1.000                       | met (bench) |
| Acceptance to setup start       | at most 8 cycles     | edge 5, asserted in the RTL | -                           | met (bench) |
| Lane FIFO head to output pins   | at most 5 cycles     | -                           | 3 edges, asserted in the RTL | met (bench) |
| Static IR drop                  | 1.0% lane, 2.0% top  | passes sign-off             | whole run not finished      | lane met |
| DRC, LVS                        | clean                | pass                        | LVS: lane cell differs in the top GDS | top open |

`TILES_PER_CYCLE` is 3, the value whose lane came nearest 27,000 cells in the
trial synthesis (24,028 / 26,220 / 27,519 / 28,046 cells for 1 to 4; record
`runs/lane_tiles_per_cycle.rst`).

## What is closed and what is open

Closed:

- the specification (`doc/specification.rst`), the interface description
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`);
- the bit-exact reference model (`model/`) and the vectors it writes
  (`tests/cases/`);
- the whole RTL at full size (`rtl/`), with RTL assertions at the internal
  latency events;
- the self-checking testbench: twelve runs pass in Verilator and in the
  four-state simulator; mutants pass at both levels (lane 29 of 30 and 17 of
  20 in control logic, top 27 of 30 and 18 of 20);
- constraints of both levels in the functional and shift modes;
- the lane from RTL to GDS, with SIGNOFF PASS (excerpt in
  `runs/signoff/rast_lane.txt`);
- the top from placement to a routed layout and GDS with the lanes merged;
- the project's own checks (`make own-checks`): four-state after each reset,
  scan shift through every chain, clock-gated share, SLVT share, power ratios
  and flat timing;
- CI (`.ci/run`), green on an empty build folder.

Open, each in `signoff/pending` with its figure:

- the top's starting utilization, 42.09% against the specification's 52%,
  because at 52% the strip's rows cannot hold the top's placed cells and the
  SRAM hold buffers;
- the top's whole sign-off run. Its first run (commit `db30027`) found faults
  in the shift-mode constraints (hold of the resets), the crossing list, the
  unread APB data bits and two shift-mode exception comments; these were
  mended in `06b6403`, and a second run of those checks passes structure,
  slack, crossings, exceptions, constrained and sdc. Not mended: the lane
  cell in the top's merged GDS differs from the lane's own GDS (LVS and DRC
  `gds/cells`, and so `levels`), and the DRC deck finds 35 latch-up and
  65,351 M1 minimum-area markers in the merged GDS that stock blocks do not
  have. 22 checks passed, among them bench, coverage, mutants, gatesim,
  equivalence, power, IR drop (without the lanes' power, which the
  configuration now adds), macros, routing and clocks (excerpt in
  `runs/signoff/rast_top.txt`). The whole run has to be repeated on the
  mended files.

Flat timing across both levels (`make flat-timing`, commit `06b6403`): func
setup +17.0 ps at SS and hold +9.0 ps at FF, shift setup +243.8 ps and hold
+9.0 ps; every path across the lane boundary meets.

## RTL freeze

The RTL is frozen at the content of `rtl/` in commit `335b950`
(specification, section 12). Since the freeze, an RTL change needs a reason
from a report, a review or a failing test, named in its commit, and CI judges
the bench's line and branch coverage at both levels with the sign-off command
(at least 90% each; the lane's whole run measured 100% of 702 lines and of
262 branches).

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what is missing. `make` rebuilds every
result from the committed files (synthesis, floorplan, placement and the
floorplan check of both levels); `make bench` runs the testbench;
`make images` draws the placed levels. `build/` holds every result and is not
committed.

The project needs the sign-off command `signoff`, which judges every level
(`signoff run signoff/rast_lane.toml`, then `signoff/rast_top.toml`), and the
synthesis, layout, simulation and equivalence tools named in
[`tools/README.rst`](tools/README.rst), with their versions and the tool of
each step. The ASAP7 kit is read where the installed flow keeps it.

## Layout of the repository

| Folder         | Contents |
|----------------|----------|
| `rtl/`         | SystemVerilog, one module per file |
| `sim/`         | simulation models of the SRAM and the clock-gate cell |
| `tb/`          | the top-level testbench |
| `model/`       | reference model, its self-test and the vector generator |
| `tests/cases/` | vectors written by the generator |
| `constraints/` | SDC by level and mode |
| `flow/`        | layout scripts, one a stage, by level |
| `scripts/`     | floorplan check, utilization, layout pictures |
| `tools/`       | everything that names a tool |
| `signoff/`     | sign-off configurations, the specification's limits, the pending list |
| `designs/`     | design descriptions of both levels |
| `runs/`        | table of runs and their records |
| `doc/`         | specification, interface, review table |
