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

The design is **not signed off**. It is placed at full size at both levels;
clock trees, routing, GDS and the whole sign-off run are the next work.

## Targets and results

The figures below come from commit `0b1ba08` (runs `lane-place-2` and
`top-place-2` in `runs/`, and the bench in Verilator), at the slow corner
(0.63 V, 100 C) with 5% OCV, 3% setup uncertainty, scan flops and clock gates,
and ideal clocks.

| Target                          | Specification      | Lane              | Top               | Status |
|---------------------------------|--------------------|-------------------|-------------------|--------|
| Clock                           | 1.125 GHz          | +35.5 ps placed   | +181.9 ps placed  | placed only |
| Placed WNS within 5% of period  | no worse than -44 ps | +35.5 ps        | +181.9 ps         | met |
| Cells                           | 27,000 lane, 14,000 top | 27,519 synth, 28,843 placed | 10,871 synth, 15,525 placed | - |
| Cell area, placed               | -                  | 4,097 um2         | 2,590 um2 (+5,899 um2 SRAM) | - |
| Starting utilization            | 58% lane, 52% top  | 58.01%            | 42.09%            | top open |
| Outline                         | near 1.1:1         | 69.6 x 104.2 um   | 296.2 x 265.4 um (1.116) | met |
| Channels                        | at most 10 um      | -                 | 5.13 um           | met |
| SLVT share                      | at most 28%        | 14.3%             | 0.1%              | met |
| Flops behind clock gates        | at least 92%       | 98.1% (69 of 3,627 registers on the free clock) | not measured | top to measure |
| Accept interval                 | at most 5.0 cycles | -                 | 4.999             | met (bench) |
| Output beats per cycle          | at least 1.0       | -                 | 1.000             | met (bench) |
| Acceptance to setup start       | at most 8 cycles   | edge 5, asserted in the RTL | -     | met (bench) |
| Lane FIFO head to output pins   | at most 5 cycles   | -                 | 3 edges, asserted in the RTL | met (bench) |
| Hold at FF, IR drop, power ratios, DRC, LVS | see the specification | - | - | not yet run |

`TILES_PER_CYCLE` is 3, the value whose lane came nearest 27,000 cells in the
trial synthesis (24,028 / 26,220 / 27,519 / 28,046 cells for 1 to 4; record
`runs/lane_tiles_per_cycle.rst`).

## What is closed and what is open

Closed at `0b1ba08`:

- the specification (`doc/specification.rst`), the interface description
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`);
- the bit-exact reference model (`model/`) and the vectors it writes
  (`tests/cases/`);
- the whole RTL at full size (`rtl/`), with RTL assertions at the internal
  latency events;
- the self-checking testbench: eleven runs pass in Verilator and in the
  four-state simulator;
- constraints of both levels in the functional and shift modes;
- the flow of both levels through placement, with the floorplan check and the
  stage checks;
- equivalence of the lane's stitched, placed netlist with its RTL;
- CI (`.ci/run`), green in 17 minutes on an empty build folder.

Open, each in `signoff/pending` with its figure:

- mutants: the lane catches 25 of 30 over all modules (26 needed) and the top
  13 of 20 in control logic (14 needed); directed tests are being added;
- the top's starting utilization, 42.09% against the specification's 52%,
  because at 52% the strip's rows cannot hold the top's placed cells and the
  SRAM hold buffers;
- everything after placement: clock trees, hold repair, routing, GDS, the
  lanes' views from the routed lane, the whole sign-off run of both levels in
  both modes, flat timing, coverage, power and the scan shift simulation.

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
