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

Both levels pass their whole sign-off runs (`signoff run`) with SIGNOFF PASS
at commit `cb75694`, the lane first and then the top. A fresh clone of
`1aff771` rebuilt both layouts byte for byte from an empty build folder and
passed `signoff run --release` at both levels (`runs/release_1.rst`). One target of the
specification that the sign-off command does not judge stays open: the top's
starting utilization (42.09% against 52%), listed in `signoff/pending`.

## Targets and results

Routed and sign-off figures come from the whole sign-off runs (runs
`lane-signoff-2` and `top-signoff-3` at `cb75694` in `runs/`),
placement figures from commit `0b1ba08` (runs `lane-place-2` and
`top-place-2`), the project's own checks (`make own-checks`) from commit
`97a0e56` on the same final layouts (flat timing and power again, with the
same figures, at `2ba7574`), and the bench figures from the
Verilator runs. Timing is at the slow corner (0.63 V, 100 C) with 5% OCV and
3% setup uncertainty, hold at the fast corner.

| Target                          | Specification        | Lane                        | Top                         | Status |
|---------------------------------|----------------------|-----------------------------|-----------------------------|--------|
| Setup at SS, routed             | met at 1.125 GHz     | +44.4 ps                    | +49.6 ps (lanes by views) | met |
| Hold at FF, routed              | met                  | +15.9 ps                    | +8.8 ps                  | met |
| Flat timing, both levels        | met                  | -                           | setup +17.0 ps SS, hold +9.0 ps FF | met (own check) |
| Placed WNS within 5% of period  | no worse than -44 ps | +35.5 ps                    | +181.9 ps                   | met |
| Cells                           | 27,000 lane, 14,000 top | 27,519 synth, 31,533 routed | 10,842 synth, 23,364 routed; 230,966 over both levels | - |
| Starting utilization            | 58% lane, 52% top    | 58.01%                      | 42.09%                      | top open |
| Final utilization               | -                    | 63.67%                      | 47.97%                      | - |
| Outline                         | near 1.1:1           | 69.6 x 104.2 um             | 296.2 x 265.4 um (1.116)    | met |
| Channels                        | at most 10 um        | -                           | 5.13 um                     | met |
| SLVT share (routed)             | at most 28%          | 12.64%                      | 11.61% whole design         | met |
| Flops behind clock gates        | at least 92%         | 98.10%                      | 98.09% whole design         | met |
| Power, idle / full load         | at most 15%          | -                           | 4.50 / 35.90 mW = 12.5%     | met (own check) |
| Power, quarter / full load      | at most 40%          | -                           | 11.29 / 35.90 mW = 31.5%    | met (own check) |
| Power on the workload, TT       | -                    | 3.35 mW                     | 81.1 mW, lanes and SRAMs included | - |
| Static IR drop                  | 1.0% lane, 2.0% top  | 0.15%                       | 0.65%                      | met |
| Accept interval                 | at most 5.0 cycles   | -                           | 4.999                       | met (bench) |
| Output beats per cycle          | at least 1.0         | -                           | 1.000                       | met (bench) |
| Acceptance to setup start       | at most 8 cycles     | edge 5, asserted in the RTL | -                           | met (bench) |
| Lane FIFO head to output pins   | at most 5 cycles     | -                           | 3 edges, asserted in the RTL | met (bench) |
| Coverage, lines / branches      | at least 90%         | 100% / 100%                 | 99.9% / 99.7%                      | met |
| Mutants caught, all / control   | at least 85% / 70%   | 96.7% / 85.0%               | 93.3% / 90.0%                      | met |
| DRC, LVS                        | clean                | pass                        | pass                        | met |

The power figures of the own check are the standard cells of both levels
from the bench's idle, quarter-load and sustained runs. The sign-off
command's power adds each SRAM at the specification's assumed 1.2 mW and each
lane at its own run's 3.35 mW.

`TILES_PER_CYCLE` is 3, the value whose lane came nearest 27,000 cells in the
trial synthesis (24,028 / 26,220 / 27,519 / 28,046 cells for 1 to 4; record
`runs/lane_tiles_per_cycle.rst`).

## What is closed and what is open

Closed:

- the specification (`doc/specification.rst`), the interface description
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`);
- the bit-exact reference model (`model/`) and the vectors it writes
  (`tests/cases/`);
- the whole RTL at full size (`rtl/`), frozen (see below);
- the self-checking testbench: twelve runs pass in Verilator and in the
  four-state simulator;
- constraints of both levels in the functional and shift modes;
- both levels from RTL to GDS, the lanes' GDS merged into the top's, with
  their whole sign-off runs (excerpts in `runs/signoff/`);
- the project's own checks (`make own-checks`): four-state after each reset,
  scan shift through every chain, clock-gated share, SLVT share, power ratios
  and flat timing, each seen to fail on bad inputs (`make probes`, record
  `runs/own_check_probes.rst`);
- CI (`.ci/run`), green on an empty build folder at `a7b9102` in about 20
  minutes, with bench, coverage and mutants of both levels.

Open, in `signoff/pending` with its figure:

- the top's starting utilization, 42.09% against the specification's 52%.
  The row of 21 SRAMs spans 264 of the strip's 294 um, so the top's rows lie
  above, below and beside it. At 52% the strip would be 42.39 um high with
  about 2,000 um2 of rows, against 3,362 um2 of the top's routed cells; the
  derivation is in the specification, section 9.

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
  command draws them (36 of 77 for the lane, 162 of 810 for the top). A
  second draw (`--seed 2`) passes too; windows that neither draw took were
  not checked.
- flat timing and the power check would not notice a top SPEF cut between
  two nets (a lane SPEF cut so is caught by both).
- the SRAM is the kit's register-file abstract with an own simulation model;
  its power (1.2 mW) and timing are estimates.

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
result from the committed files: both levels from synthesis to GDS, their
timing, the placed and routed pictures, the floorplan checks and the own
checks. `make bench` runs the testbench and `make probes` the own checks on
bad inputs. `build/` holds every result and is not committed.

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
| `constraints/` | SDC by level and mode |
| `flow/`        | layout scripts, one a stage, by level |
| `scripts/`     | own checks, GDS merge, layout pictures |
| `tests/`       | generated vectors, four-state bench, probes of the own checks |
| `tools/`       | everything that names a tool |
| `signoff/`     | sign-off configurations, the specification's limits, the pending list |
| `designs/`     | design descriptions of both levels |
| `runs/`        | table of runs and their records |
| `doc/`         | specification, interface, review table |
