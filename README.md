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

![Top level after routing: eight lanes in two rows around the SRAM strip](doc/images/rast_top_routed.png)

The project's sign-off is `make signoff`: it builds both levels to GDS, runs
the sign-off command whole on the lane and then on the top, runs every own
check and prints one summary. Run from a fresh clone of `ba1ea27` with an
empty build folder, it rebuilt both layouts byte for byte as signed off, and
gave SIGNOFF PASS at both levels with every own check passing in 47 minutes
(run `make-signoff-1`, record `runs/make_signoff_1.rst`), and the same build
passed `signoff run --release` at both levels (`runs/release_2.rst`).
After the layout tool's own options moved into `tools/`, `make signoff` ran
again from a fresh clone of `62c8721` (run `make-signoff-2`), rebuilt the
same layouts byte for byte and passed every step in 43 minutes. Nothing
stands in `signoff/pending`. The top now starts at 51.84% of its
core outside the lanes, on a die of 74,934 um2 within the specification's
75,000 um2.

## Targets and results

Each figure names its run, and `runs/runs.rst` gives the commit of each run.
Sign-off figures (setup, hold, IR drop, power, coverage, mutants, DRC and
LVS) come from the whole runs of `make signoff` (runs `lane-signoff-4` and
`top-signoff-7` of `make-signoff-1` at `ba1ea27`), the own checks (flat timing, power
ratios, shares, floorplan) from the same run, placement figures from runs
`lane-place-2` (`0b1ba08`) and `top-final-4` (`e4acf52`), and the bench
figures from the bench runs of the sign-off command. Timing is at the slow
corner (0.63 V, 100 C) with 5% OCV and 3% setup uncertainty, hold at the
fast corner.

| Target                          | Specification        | Lane                        | Top                         | Run | Status |
|---------------------------------|----------------------|-----------------------------|-----------------------------|-----|--------|
| Setup at SS, routed             | met at 1.125 GHz     | +44.4 ps                  | +48.5 ps (lanes by views)  | lane-signoff-4, top-signoff-7 | met |
| Hold at FF, routed              | met                  | +15.9 ps                   | +13.2 ps                    | lane-signoff-4, top-signoff-7 | met |
| Flat timing, both levels        | met                  | -                           | setup +38.3 ps SS, hold +15.0 ps FF | make-signoff-1 (own check) | met |
| Placed WNS within 5% of period  | no worse than -44 ps | +35.5 ps                    | +109.5 ps                   | lane-place-2, top-final-4 | met |
| Cells                           | 27,000 lane, 14,000 top | 27,519 synth, 31,533 routed | 10,842 synth, 22,118 routed; 230,966 synthesized over both levels | lane-signoff-4, top-final-4 | - |
| Starting utilization            | 58% lane, 52% top    | 58.01%                      | 51.84%                      | make-signoff-1 (floorplan check) | met |
| Final utilization               | -                    | 63.67%                      | 58.43%                      | lane-route-1, top-final-4 | - |
| Die area                        | 7,300 lane, 75,000 top um2 | 7,254.3 um2           | 74,934 um2                  | lane-signoff-4, top-signoff-7 | met |
| Outline                         | near 1.1:1           | 69.6 x 104.2 um             | 285.8 x 262.2 um (1.090)    | top-final-4 | met |
| Channels                        | at most 10 um        | -                           | 1.674 um                    | make-signoff-1 (floorplan check) | met |
| SLVT share (routed)             | at most 28%          | 12.64%                      | 11.66% whole design     | make-signoff-1 (own check) | met |
| Flops behind clock gates        | at least 92%         | 98.10%                      | 98.09% whole design    | make-signoff-1 (own check) | met |
| Power, idle / full load         | at most 15%          | -                           | 5.218 / 36.252 mW = 14.4%                  | make-signoff-1 (own check) | met |
| Power, quarter / full load      | at most 40%          | -                           | 11.918 / 36.252 mW = 32.9%               | make-signoff-1 (own check) | met |
| Power on the workload, TT       | -                    | 3.35 mW                  | 81.41 mW, lanes and SRAMs included | lane-signoff-4, top-signoff-7 | - |
| Static IR drop                  | 1.0% lane, 2.0% top  | 0.15%                     | 0.62%                      | lane-signoff-4, top-signoff-7 | met |
| Hold buffers in the top         | -                    | -                           | 3,458 (7,073 before)        | top-final-4 | - |
| Accept interval                 | at most 5.0 cycles   | -                           | 4.999                       | top-signoff-7 (bench) | met |
| Output beats per cycle          | at least 1.0         | -                           | 1.000                       | top-signoff-7 (bench) | met |
| Acceptance to setup start       | at most 8 cycles     | edge 5, asserted in the RTL | -                           | top-signoff-7 (bench) | met |
| Lane FIFO head to output pins   | at most 5 cycles     | -                           | 3 edges, asserted in the RTL | top-signoff-7 (bench) | met |
| Coverage, lines / branches      | at least 90%         | 100.0% / 100.0%                    | 99.9% / 99.7%                     | lane-signoff-4, top-signoff-7 | met |
| Mutants caught, all / control   | at least 85% / 70%   | 96.7% / 85.0%                    | 93.3% / 90.0%                     | lane-signoff-4, top-signoff-7 | met |
| DRC, LVS                        | clean                | pass                        | pass                        | lane-signoff-4, top-signoff-7 | met |

The power figures of the own check are the standard cells of both levels
from the bench's idle, quarter-load and sustained runs. The sign-off
command's top power counts each SRAM at its Liberty power (about 1.0 mW on the
workload) plus the specification's assumed 1.2 mW, and each lane at its own
run's 3.35 mW; the two analyses agree within 1.6% on the top's own cells
(record `runs/power_1.rst`). The idle ratio rose from 12.5% on the first
layout, since the new top's clock tree has 773 buffers against 664 and idle
power is mostly clock power.

`TILES_PER_CYCLE` is 3, the value whose lane came nearest 27,000 cells in the
trial synthesis (24,028 / 26,220 / 27,519 / 28,046 cells for 1 to 4; record
`runs/lane_tiles_per_cycle.rst`).

## What is closed and what is open

Closed:

- the specification (`doc/specification.rst`), the interface description
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`, with
  two review passes of the 52% floorplan);
- the bit-exact reference model (`model/`) and the vectors it writes
  (`tests/cases/`);
- the whole RTL at full size (`rtl/`), frozen (see below);
- the self-checking testbench: twelve runs pass in Verilator and in the
  four-state simulator;
- constraints of both levels in the functional and shift modes;
- the top at its 52% start within the specification's outline: narrow
  channels and a 51.57 um strip, after four attempts with rows in the
  channels and a 43.2 um strip, whose global routes went 10,000 to 17,000
  gcell edges into the routing reserve or over the tracks (record
  `runs/top_floorplan_52.rst`);
- the top's hold repair: 3,458 hold buffers against 7,073, with FF hold at
  +13.2 ps against the landed +8.8 ps (record `runs/top_hold_1.rst`);
- flat timing and the two power figures reconciled with the levels' (records
  `runs/flat_timing_1.rst` and `runs/power_1.rst`);
- both levels from RTL to GDS, the lanes' GDS merged into the top's, with
  their whole sign-off runs (excerpts in `runs/signoff/`);
- the project's own checks: four-state after each reset, scan shift through
  every chain, clock-gated share, SLVT share, power ratios, flat timing and
  the floorplan checks, each seen to fail on bad inputs (`make probes`,
  record `runs/own_check_probes.rst`);
- CI (`.ci/run`), green on an empty build folder at `62c8721` in 13
  minutes, with bench, coverage and mutants of both levels.

Open: nothing is listed in `signoff/pending`.

Weaknesses and checks not made:

- eight mutants survive the bench at both levels. Each changes nothing at a
  port; three of them only leave a clock gate open and so cost power. The
  reasons are in `runs/bench_mutants.rst`.
- the sign-off command's RTL-to-netlist comparison of the lane rests on
  20,000 random cycles for 191 of 11,011 compare points (multiplier
  products), not on a proof. The project's own equivalence check
  (`make equivalence-rast_lane`) proves the lane's netlist after scan
  stitching equivalent to the RTL with `scan_en` held at 0, but not the
  routed netlist.
- the DRC deck runs on a sample of each die's windows, as the sign-off
  command draws them. Windows that the draw did not take were not checked.
- flat timing and the power check would not notice a top SPEF cut between
  two nets (a lane SPEF cut so is caught by both).
- top wires in the 1.674 um channels and on M6 and M7 over the lanes couple
  into the lanes, and no timing view or flat session models that coupling.
- the top's scan chains are stitched by location, and scan hops take 1,699
  of its hold buffers; stitching by clock leaf was not tried.
- setup at SS is +48.5 ps against +49.6 ps on the first layout. The worst
  path runs from `tri_valid` through two hold buffers, which the port's min
  input delay of 0 asks, into a register at the crowded west end of the
  strip (record `runs/top_hold_1.rst`).
- the die is within its outline limit by 66 um2, less than one row of the
  strip, so a taller lane would break it.
- the SRAM is the kit's register-file abstract with an own simulation model;
  its power and timing are estimates.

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

which `.ci/run` calls after installing what is missing. The sign-off of the
project is

    make signoff

which rebuilds both levels from the committed files, runs the sign-off
command whole on each (`signoff run signoff/rast_lane.toml`, then
`signoff/rast_top.toml`) and every own check, and exits non-zero on any miss
that `signoff/pending` does not list. `make` rebuilds every result without
the sign-off runs: both levels from synthesis to GDS, their timing, the
placed and routed pictures, the floorplan checks and the own checks. `make
bench` runs the testbench and `make probes` the own checks on bad inputs.
`build/` holds every result and is not committed.

The project needs the sign-off command `signoff` and the synthesis, layout,
simulation and equivalence tools named in
[`tools/README.rst`](tools/README.rst), with their versions and the tool of
each step. The ASAP7 kit is read where the installed flow keeps it.

## Layout of the repository

| Folder         | Contents |
|----------------|----------|
| `rtl/`         | SystemVerilog, one module per file |
| `sim/`         | simulation models of the SRAM and the clock-gate cell |
| `tb/`          | the top-level testbench |
| `model/`       | reference model, its self-test and the vector generator |
| `constraints/` | SDC by level and mode |
| `flow/`        | layout scripts, one a stage, by level |
| `scripts/`     | own checks, GDS merge, layout pictures |
| `tests/`       | generated vectors, four-state bench, probes of the own checks |
| `tools/`       | everything that names a tool |
| `signoff/`     | sign-off configurations, the specification's limits, the pending list |
| `designs/`     | design descriptions of both levels |
| `runs/`        | table of runs and their records |
| `doc/`         | specification, interface, review table |
