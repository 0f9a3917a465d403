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

<img src="doc/images/rast_top_routed.png" width="400" alt="Top level after routing: eight lanes in two rows around the SRAM strip">

The project's sign-off is `make signoff`: it builds both levels to GDS, runs
the sign-off command whole on the lane and then on the top, runs every own
check and prints one summary. `make handoff` then builds what chip
integration receives, checks every view against the final design and
writes a manifest. Release 1.0 (commit `7f146d5`, tag `v1.0`) ran both from
a fresh clone with an empty build folder: SIGNOFF PASS at both levels, every
own check and every hand-off check passing (section Release 1.0 below). The
integration notes are in `doc/integration.rst`.

## Targets and results

Each figure names its run, and `runs/runs.rst` gives the commit of each run.
Sign-off figures (setup, hold, IR drop, power on the workload, coverage,
mutants, DRC and LVS) come from the whole runs of release 1.0's `make
signoff` (runs `lane-signoff-6` and `top-signoff-9` of `make-signoff-3` at
`7f146d5`), the own checks (flat timing, power, shares, floorplan) from the
same run, the hand-off checks from its `make handoff` (run `handoff-2`),
placement figures from runs `lane-place-2` (`0b1ba08`) and `top-final-4`
(`e4acf52`), and the bench figures from the bench runs of the sign-off
command. The release rebuilt the layouts of `top-final-4`, `make-signoff-1`
and `make-signoff-2` byte for byte. Timing is at the slow corner (0.63 V,
100 C) with 5% OCV and 3% setup uncertainty, hold at the fast corner.

| Target                          | Specification        | Lane                        | Top                         | Run | Status |
|---------------------------------|----------------------|-----------------------------|-----------------------------|-----|--------|
| Setup at SS, routed             | met at 1.125 GHz     | +44.4 ps                  | +48.5 ps (lanes by views)  | lane-signoff-6, top-signoff-9 | met |
| Hold at FF, routed              | met                  | +15.9 ps                   | +13.2 ps                    | lane-signoff-6, top-signoff-9 | met |
| Flat timing, both levels        | met                  | -                           | setup +38.3 ps SS, hold +15.0 ps FF | make-signoff-3 (own check) | met |
| Placed WNS within 5% of period  | no worse than -44 ps | +35.5 ps                    | +109.5 ps                   | lane-place-2, top-final-4 | met |
| Cells                           | 27,000 lane, 14,000 top | 27,519 synth, 31,533 routed | 10,842 synth, 22,118 routed; 230,994 synthesized over both levels | lane-signoff-6, top-final-4 | - |
| Starting utilization            | 58% lane, 52% top    | 58.01%                      | 51.84%                      | make-signoff-3 (floorplan check) | met |
| Final utilization               | -                    | 63.67%                      | 58.43%                      | lane-route-1, top-final-4 | - |
| Die area                        | 7,300 lane, 75,000 top um2 | 7,254.3 um2           | 74,934 um2                  | lane-signoff-6, top-signoff-9 | met |
| Outline                         | near 1.1:1           | 69.6 x 104.2 um             | 285.8 x 262.2 um (1.090)    | lane-place-2, top-final-4 | met |
| Channels                        | at most 10 um        | -                           | 1.674 um                    | make-signoff-3 (floorplan check) | met |
| SLVT share (routed)             | at most 28%          | 12.64%                      | 11.66% whole design     | make-signoff-3 (own check) | met |
| Flops behind clock gates        | at least 92%         | 98.10%                      | 98.09% whole design    | make-signoff-3 (own check) | met |
| Power, sustained, TT            | -                    | 27.496 mW (eight lanes)     | 8.755 mW; 36.252 mW both levels; 61.45 mW with SRAMs (estimate) | make-signoff-3 (own check) | - |
| Power, quarter load, TT         | at most 40% of sustained | 7.961 mW                 | 3.957 mW; 11.918 mW = 32.9%; 37.12 mW with SRAMs (estimate) | make-signoff-3 (own check) | met |
| Power, idle, TT                 | at most 15% of sustained | 2.674 mW                 | 2.544 mW; 5.218 mW = 14.4%; 30.42 mW with SRAMs (estimate) | make-signoff-3 (own check) | met |
| Power on the workload, TT       | -                    | 3.35 mW                  | 81.41 mW, lanes and SRAMs included | lane-signoff-6, top-signoff-9 | - |
| Static IR drop                  | 1.0% lane, 2.0% top  | 0.15%                     | 0.62%                      | lane-signoff-6, top-signoff-9 | met |
| Hold buffers in the top         | -                    | -                           | 3,458 (7,073 before)        | top-final-4, top-route-1 | - |
| Accept interval                 | at most 5.0 cycles   | -                           | 4.999                       | top-signoff-9 (bench) | met |
| Output beats per cycle          | at least 1.0         | -                           | 1.000                       | top-signoff-9 (bench) | met |
| Acceptance to setup start       | at most 8 cycles     | edge 5, asserted in the RTL | -                           | top-signoff-9 (bench) | met |
| Lane FIFO head to output pins   | at most 5 cycles     | -                           | 3 edges, asserted in the RTL | top-signoff-9 (bench) | met |
| Coverage, lines / branches      | at least 90%         | 100.0% / 100.0%                    | 99.9% / 99.7%                     | lane-signoff-6, top-signoff-9 | met |
| Mutants caught, all / control   | at least 85% / 70%   | 96.7% / 85.0%                    | 93.3% / 90.0%                     | lane-signoff-6, top-signoff-9 | met |
| DRC, LVS                        | clean                | pass                        | pass                        | lane-signoff-6, top-signoff-9 | met |
| Hand-off views checked          | -                    | abstract, models, SDC, scan, netlist | abstract, models, SDC, scan, netlist | handoff-2 | pass |

The three power figures are the standard cells of each level from the
bench's idle, quarter-load and sustained runs, on the final netlists and
SPEF at TT with activity from gate-level simulation of each window. The
ratios are of standard cells, as the specification asks. The estimates add
the 21 SRAMs at the specification's assumed 1.2 mW each, since the SRAMs have
no measured figure. The sign-off command's top power counts each SRAM at its
Liberty power (about 1.0 mW on the workload, record `runs/power_1.rst`) plus
the assumed 1.2 mW, and each lane at its own run's 3.35 mW. The idle ratio
rose from 12.5% on the first layout (own checks at `97a0e56`), since the new
top's clock tree has 773 buffers (make-signoff-1) against 664 (top-route-1)
and idle power is mostly clock power.

`TILES_PER_CYCLE` is 3, the value whose lane came nearest 27,000 cells in the
trial synthesis (24,028 / 26,220 / 27,519 / 28,046 cells for 1 to 4, runs
lane-tiles-1 to lane-tiles-4; record `runs/lane_tiles_per_cycle.rst`).

## Release 1.0

Release 1.0 is commit `7f146d5`, tagged `v1.0`. A fresh clone of it with an
empty build folder ran the steps below, one after the other (record
`runs/release_1_0.rst`).

| Step | Run | Result | Minutes |
|------|-----|--------|---------|
| `make signoff` | make-signoff-3 (lane-signoff-6, top-signoff-9) | SIGNOFF PASS at both levels (28 and 30 checks passed), every own check passing | 54.5 |
| `make handoff` | handoff-2 | 23 views, every check passing, manifest at `7f146d5` with a clean tree | 7.9 |
| `make handoff-probes` | handoff-probes-2 | every check failed each of its bad views | 6.2 |
| `signoff run --release`, lane then top | lane-release-3, top-release-3 | SIGNOFF PASS with the release bars at both levels | 16.3, 22.6 |
| `.ci/run`, in a clone of its own | ci-1.0 | passed | 15.3 |

The layouts and all 23 hand-off files came out byte for byte as in the
working build (runs make-signoff-1, make-signoff-2 and handoff-1), and the
record lists each file's checksum. Commits after the tag change only the
README, `doc/` and `runs/`.

Closed at release 1.0: every target of the table above, the sign-off of
both levels by the sign-off command and the project's own checks, and the
hand-off views with their checks. Open: nothing; `signoff/pending` holds no
row. The weaknesses and the checks not made are listed below.

## Hand-off

`make handoff` writes `build/handoff` from the final databases, and
`make handoff-probes` runs each of its checks on bad views. The folder holds
the items below. The integration notes (`doc/integration.rst`) describe the
block for chip integration.

| Folder | Views | Check (runs handoff-1 and handoff-2) |
|--------|-------|-----------------------|
| `gds/` | both levels, the lanes merged into the top | sign-off DRC and LVS |
| `lef/` | both abstracts; the top's pins on the west, east and south edges, VDD and VSS on M8 and M9, obstructions on M1 to M7 | equal to the routed DEF in size, pins, layers and sides |
| `lib/` | lane at SS, FF and TT (with its measured power), top at SS and FF, each with a header on what it models and leaves out | top against the database's port slacks, worst 0.86 ps; lane against flat timing at every lane pin, worst 0.81 ps; bound 1 ps |
| `netlist/`, `spef/` | scan-inserted final netlists and their parasitics | routed netlists proved equivalent to the RTL with `scan_en` at 0 |
| `sdc/` | each level, mode and corner, standalone, the clock arrival at the port registers resolved to numbers | every port's slack within 0.001 ps of the flow's constraints |
| `scan/` | the ten chains, their lengths, ports, order by level and polarity, and every flop in shift order | lengths and polarity equal to a simulated shift |
| `MANIFEST.txt` | checksum of every file and the commit | - |

Each check failed every bad view of run handoff-probes-1 (record
`runs/handoff_1.rst`).

## What is closed and what is open

Closed:

- the specification (`doc/specification.rst`), the interface description
  (`doc/interface.rst`), the integration notes (`doc/integration.rst`) and
  the review table (`doc/design_review.rst`, with two review passes of the
  52% floorplan);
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
- the top's hold repair: 3,458 hold buffers (top-final-4) against 7,073
  (top-route-1), with FF hold at +13.2 ps (top-signoff-7) against the
  landed +8.8 ps (top-signoff-3; record `runs/top_hold_1.rst`);
- flat timing and the two power figures reconciled with the levels' (records
  `runs/flat_timing_1.rst` and `runs/power_1.rst`);
- both levels from RTL to GDS, the lanes' GDS merged into the top's, with
  their whole sign-off runs (excerpts in `runs/signoff/`);
- the project's own checks: four-state after each reset, scan shift through
  every chain, clock-gated share, SLVT share, power ratios, flat timing and
  the floorplan checks, each seen to fail on bad inputs (`make probes`,
  record `runs/own_check_probes.rst`);
- the hand-off views (`make handoff`), each checked against the final
  design and each check seen to fail on bad views (runs handoff-1 and
  handoff-probes-1, record `runs/handoff_1.rst`);
- CI (`.ci/run`), green on an empty build folder at `7f146d5` in 15
  minutes beside the release build (run ci-1.0), with bench, coverage and
  mutants of both levels.

Open: nothing is listed in `signoff/pending`.

Weaknesses and checks not made:

- eight mutants survive the bench at both levels (lane-signoff-4,
  top-signoff-7). Each changes nothing at a port; three of them only leave a
  clock gate open and so cost power. The reasons are in
  `runs/bench_mutants.rst`.
- the sign-off command's RTL-to-netlist comparison of the lane rests on
  20,000 random cycles for 191 of 11,011 compare points (multiplier
  products, lane-signoff-4), not on a proof. The project's own equivalence
  check proves the lane's netlist after scan stitching
  (`make equivalence-rast_lane`) and the routed netlists of both levels
  (`make equivalence_final-LEVEL`, run handoff-1) equivalent to the RTL with
  `scan_en` held at 0. The scan path itself is checked by a simulated shift,
  not by a proof, and no test patterns were generated.
- the DRC deck runs on a sample of each die's windows, as the sign-off
  command draws them (36 of 77 in the lane, 157 of 783 in the top,
  make-signoff-1). Windows that the draw did not take were not checked. The
  kit has no antenna rules, so no antenna check was made.
- flat timing and the power check would not notice a top SPEF cut between
  two nets (a lane SPEF cut so is caught by both).
- top wires in the 1.674 um channels and on M6 and M7 over the lanes couple
  into the lanes, and no timing view or flat session models that coupling.
- the top's scan chains are stitched by location, and scan hops take 1,699
  of its hold buffers (top-final-4); stitching by clock leaf was not tried.
- setup at SS is +48.5 ps (top-signoff-7) against +49.6 ps on the first
  layout (top-signoff-3). The worst
  path runs from `tri_valid` through two hold buffers, which the port's min
  input delay of 0 asks, into a register at the crowded west end of the
  strip (record `runs/top_hold_1.rst`).
- the die is within its outline limit by 66 um2 (top-signoff-7), less than
  one row of the strip, so a taller lane would break it.
- the SRAM is the kit's register-file abstract with an own simulation model
  and no layout (each instance is an empty cell in the GDS); its power and
  timing are estimates.
- the top's timing models cannot hold the max delay that bounds `rst_n` and
  `presetn` to their synchronizers, so those pins read up to 311 ps
  optimistic through the models; the models' headers say to time them on
  the database (run handoff-1). The lane's TT model was checked for its
  power, not for its timing arcs.
- the reference register of the port budgets depends on how many corners a
  timing session loads: the flow's two-corner top timing reads +58.2 ps of
  setup at SS where sign-off and the standalone constraints, one corner a
  session, read +48.5 and +48.7 ps (run handoff-1).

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
that `signoff/pending` does not list. The hand-off views are built and
checked by

    make handoff

into `build/handoff`, and `make handoff-probes` runs their checks on bad
views. `make` rebuilds every result without the sign-off runs: both levels
from synthesis to GDS, their timing, the placed and routed pictures, the
floorplan checks, the own checks and the hand-off views. `make bench` runs
the testbench and `make probes` the own checks on bad inputs. `build/` holds
every result and is not committed.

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
| `handoff/`     | scripts, make rules and probes of the hand-off views |
| `tests/`       | generated vectors, four-state bench, probes of the own checks |
| `tools/`       | everything that names a tool |
| `signoff/`     | sign-off configurations, the specification's limits, the pending list |
| `designs/`     | design descriptions of both levels |
| `runs/`        | table of runs and their records |
| `doc/`         | specification, interface, integration notes, review table |
