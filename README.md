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
writes a manifest. Release 1.1 (commit `4d1a3ad`) recovers clock and hold
power from release 1.0 (commit `7f146d5`), and both releases ran these from
a fresh clone with an empty build folder: SIGNOFF PASS at both levels, every
own check and every hand-off check passing (sections Release 1.1 and Release
1.0 below). Three targets of release 1.1 are missed and stand in
`signoff/pending`. The integration notes are in `doc/integration.rst`.

## Targets and results

Each figure names its run, and `runs/runs.rst` gives the commit of each run.
Sign-off figures (setup, hold, IR drop, power on the workload, coverage,
mutants, DRC and LVS) come from the whole runs of release 1.1's `make
signoff` (runs `lane-signoff-8` and `top-signoff-11` of `make-signoff-4` at
`4d1a3ad`), the own checks (flat timing, power, shares, floorplan) from the
same run, the hand-off checks from its `make handoff` (run `handoff-3`),
and the bench figures from the bench runs of the sign-off command. The
release rebuilt the layouts of the working build's sign-off runs
`lane-signoff-7` and `top-signoff-10` (at `da4eba4`) byte for byte. Timing
is at the slow corner (0.63 V, 100 C) with 5% OCV and 3% setup uncertainty,
hold at the fast corner. Release 1.0's figures are in section Release 1.0
and its record.

| Target                          | Specification        | Lane                        | Top                         | Run | Status |
|---------------------------------|----------------------|-----------------------------|-----------------------------|-----|--------|
| Setup at SS, routed             | met at 1.125 GHz     | +56.3 ps                    | +51.1 ps (lanes by views)   | lane-signoff-8, top-signoff-11 | met |
| Hold at FF, routed              | met                  | +16.2 ps                    | +13.3 ps                    | lane-signoff-8, top-signoff-11 | met |
| Flat timing, both levels        | met                  | -                           | setup +45.2 ps SS, hold +14.9 ps FF | make-signoff-4 (own check) | met |
| Placed WNS within 5% of period  | no worse than -44 ps | +33.8 ps                    | +77.5 ps                    | make-signoff-4 (placement) | met |
| Cells                           | 27,000 lane, 14,000 top | 27,287 synth, 31,067 routed | 10,842 synth, 20,647 routed; 229,138 synthesized over both levels | lane-signoff-8, top-signoff-11 | - |
| Starting utilization            | 58% lane, 52% top    | 57.83%                      | 51.84%                      | make-signoff-4 (floorplan check) | met |
| Final utilization               | -                    | 63.30%                      | 58.04%                      | make-signoff-4 | - |
| Die area                        | 7,300 lane, 75,000 top um2 | 7,254.3 um2           | 74,934 um2                  | lane-signoff-8, top-signoff-11 | met |
| Outline                         | near 1.1:1           | 69.6 x 104.2 um             | 285.8 x 262.2 um (1.090)    | make-signoff-4 (floorplan check) | met |
| Channels                        | at most 10 um        | -                           | 1.674 um                    | make-signoff-4 (floorplan check) | met |
| SLVT share (routed)             | at most 28%          | 12.29%                      | 11.38% whole design         | make-signoff-4 (own check) | met |
| Flops behind clock gates        | at least 92%         | 99.70%                      | 99.46% whole design         | make-signoff-4 (own check) | met |
| Power, sustained, TT            | -                    | 26.747 mW (eight lanes)     | 8.250 mW; 34.996 mW both levels; 60.20 mW with SRAMs (estimate) | make-signoff-4 (own check) | - |
| Power, quarter load, TT         | at most 40% of sustained | 7.038 mW                | 3.488 mW; 10.526 mW = 30.1%; 35.73 mW with SRAMs (estimate) | make-signoff-4 (own check) | met |
| Power, idle, TT                 | at most 15% of sustained | 1.753 mW                | 2.105 mW; 3.858 mW = 11.0%; 29.06 mW with SRAMs (estimate) | make-signoff-4 (own check) | met |
| Power on the workload, TT       | -                    | 3.25 mW                     | 80.91 mW, lanes and SRAMs included | lane-signoff-8, top-signoff-11 | - |
| Static IR drop                  | 1.0% lane, 2.0% top  | 0.15%                       | 0.60%                       | lane-signoff-8, top-signoff-11 | met |
| Hold buffers                    | -                    | 1,714 a lane                | 1,777                       | measure-1.1 | - |
| Accept interval                 | at most 5.0 cycles   | -                           | 4.999                       | top-signoff-11 (bench) | met |
| Output beats per cycle          | at least 1.0         | -                           | 1.000                       | top-signoff-11 (bench) | met |
| Acceptance to setup start       | at most 8 cycles     | edge 5, asserted in the RTL | -                           | top-signoff-11 (bench) | met |
| Lane FIFO head to output pins   | at most 5 cycles     | -                           | 3 edges, asserted in the RTL | top-signoff-11 (bench) | met |
| Coverage, lines / branches      | at least 90%         | 100.0% / 100.0%             | 99.9% / 99.8%               | lane-signoff-8, top-signoff-11 | met |
| Mutants caught, all / control   | at least 85% / 70%   | 100.0% / 85.0%              | 93.3% / 90.0%               | lane-signoff-8, top-signoff-11 | met |
| DRC, LVS                        | clean                | pass                        | pass                        | lane-signoff-8, top-signoff-11 | met |
| Hand-off views checked          | -                    | abstract, models, SDC, scan, netlist | abstract, models, SDC, scan, netlist | handoff-3 | pass |

The three power figures are the standard cells of each level from the
bench's idle, quarter-load and sustained runs, on the final netlists and
SPEF at TT with activity from gate-level simulation of each window. The
ratios are of standard cells, as the specification asks. The estimates add
the 21 SRAMs at the specification's assumed 1.2 mW each, since the SRAMs have
no measured figure. The sign-off command's top power counts each SRAM at its
Liberty power (about 1.0 mW on the workload, record `runs/power_1.rst`) plus
the assumed 1.2 mW, and each lane at its own run's 3.25 mW. `make measure`
splits the three power figures by group, counts the clock trees and classes
the hold buffers of a finished build (runs measure-1.0 and measure-1.1,
record `runs/power_2.rst`).

### Targets of release 1.1

Release 1.1 had targets of its own, listed below beside release 1.0's
figures. Release 1.0's come from make-signoff-3 and measure-1.0, release
1.1's from make-signoff-4 and measure-1.1.

| Figure | Release 1.0 | Target | Release 1.1 | Status |
|--------|-------------|--------|-------------|--------|
| Idle ratio | 14.4% | at most 12.5% | 11.0% | met |
| Quarter-load ratio | 32.9% | no higher | 30.1% | met |
| Standard-cell power, sustained, TT, both levels | 36.252 mW | at most 34.4 mW | 34.996 mW (3.5% lower) | missed, pending |
| Hold buffers in the top | 3,458 | at most 2,100 | 1,777 | met |
| Hold buffers on scan hops, top | 1,720 (1,699 by the older count) | at most 300 | 243 | met |
| Setup at SS: lane, top, flat | +44.4 / +48.5 / +38.3 ps | each no worse | +56.3 / +51.1 / +45.2 ps | met |
| Hold at FF: lane, top, flat | +15.9 / +13.2 / +15.0 ps | each no worse | +16.2 / +13.3 / +14.9 ps | flat missed by 0.1 ps, pending |
| Die area, outline, channels | 7,254.3 / 74,934 um2, as placed | unchanged | unchanged | met |
| Starting utilization | 58.01% lane, 51.84% top | unchanged | 57.83% lane, 51.84% top | lane moved, pending |
| SLVT share | 11.66% | no worse | 11.38% | met |
| Clock-gated share | 98.09% | no worse | 99.46% | met |

The three misses stand in `signoff/pending` with their attempts: the
sustained power, since the top's clock tree, mostly delay chains that match
the lanes' insertion, moves by 0.7 mW between builds whose lane views differ
by hundredths of a picosecond, and the trees that cut it lost setup; the
flat hold of one triangle input, where hold at FF and setup at SS share one
window; and the lane's starting utilization, since its core stays at
release 1.0's size while its netlist shrank by 232 cells.

`TILES_PER_CYCLE` is 3, the value whose lane came nearest 27,000 cells in the
trial synthesis (24,028 / 26,220 / 27,519 / 28,046 cells for 1 to 4, runs
lane-tiles-1 to lane-tiles-4; record `runs/lane_tiles_per_cycle.rst`).

## Release 1.1

Release 1.1 is commit `4d1a3ad`. It keeps the function, the outline and the
floorplan of release 1.0 and recovers clock and hold power. A fresh clone of
it with an empty build folder ran `make signoff` and `make handoff` (record
`runs/release_1_1.rst`); the measurements of both releases come from `make
measure` (record `runs/power_2.rst`).

What changed, and why:

- **Configuration registers of the lane behind clock gates.** 58 of each
  lane's 69 ungated flops reloaded an unchanged configuration every cycle,
  0.79 mW of the 5.22 mW idle power of release 1.0. They now sit in four
  groups, each behind a gate that opens only when the group's ports differ
  from its registers (`rtl/rast_lane.sv`). The registers load exactly what
  they loaded before. This is the release's one RTL change, and its reason
  is the power report of release 1.0.
- **Scan chains ordered by clock leaf.** After the tree each chain is
  ordered again leaf by leaf, siblings in the tree first. Scan hops took
  1,720 of the top's and 1,416 of each lane's hold buffers, and now take 243
  and 613.
- **Hold repair.** The lane's margin before routing is 16.5 ps, below the
  17.5 ps that a hop inside one leaf holds by itself, and the lane is
  repaired again after routing, to 17 ps of hold and 50 ps of setup.
  Repairs before routing pad only ends below their margin.
- **Ports timed as sign-off times them.** The flow's two-corner sessions
  take the max budgets from the register that sign-off picks at SS and the
  min budgets from the one it picks at FF, picked on the stage's own wires.
  The top's worst setup port (`tri_valid`) read +58.2 ps in the flow
  against +48.5 ps at sign-off on release 1.0's database, and reads +48.7
  ps in the flow with the change. What remains between the two comes from
  their own extractions: on release 1.1 the layout tool and flat timing
  read +45.2 ps of setup in the top where sign-off reads +51.1 ps.
- **Threshold share.** Fewer LVT hold buffers raised the SLVT share, so
  slack-rich lane logic (more than 125 ps) goes back to LVT after routing.
- The lane's core is fixed at release 1.0's size, and its global placement
  runs in routability mode.

The top's clock tree was tried with BUFx8 buffers and strong cluster
drivers, which cut its buffers from 773 to 271, but every such tree lost
setup at the triangle inputs, and it is not taken (record
`runs/power_2.rst`, section 4.2).

A fresh clone of `4d1a3ad` with an empty build folder ran the steps below,
one after the other, with CI in a clone of its own beside it.

| Step | Run | Result | Minutes |
|------|-----|--------|---------|
| `make signoff` | make-signoff-4 (lane-signoff-8, top-signoff-11) | SIGNOFF PASS at both levels (28 and 30 checks passed, the record check against the working build's runs among them), every own check passing | 47.4 |
| `make handoff` | handoff-3 | 23 views, every check passing, manifest at `4d1a3ad` with a clean tree | 8.2 |
| `make measure` | measure-1.1 | power by group, clock trees and hold buffers, the same figures as the working build | 1.3 |
| `make handoff-probes` | handoff-probes-3 | every check failed each of its bad views | 6.2 |
| `.ci/run`, in a clone of its own | ci-1.1 | passed | 14.2 |

The layouts came out byte for byte as in the working build's sign-off runs
(lane-signoff-7 and top-signoff-10). The hand-off views changed against
release 1.0, the abstracts in their pin places: the pin placer orders the
pins by the netlist, so pins moved along their edges within the same spans
(integration notes, section 2.2). Commits after `4d1a3ad` change only the
README, `doc/` and `runs/`.

Before and after, from make-signoff-3 and make-signoff-4 with measure-1.0
and measure-1.1 (power in mW at TT, standard cells of both levels):

| Figure | Release 1.0 | Release 1.1 |
|--------|-------------|-------------|
| Idle power, top / lanes / both | 2.544 / 2.674 / 5.218 | 2.105 / 1.753 / 3.858 |
| Quarter-load power, both | 11.918 (32.9%) | 10.526 (30.1%) |
| Sustained power, top / lanes / both | 8.755 / 27.496 / 36.252 | 8.250 / 26.747 / 34.996 |
| Clock ahead of the gates, top / lanes | 2.266 / 1.055 | 1.813 / 0.783 |
| Hold buffers, top / one lane | 3,458 / 2,506 | 1,777 / 1,714 |
| Of which on scan hops | 1,720 / 1,416 | 243 / 613 |
| Ungated flops in a lane | 69 | 11 |
| Setup at SS, lane / top / flat | +44.4 / +48.5 / +38.3 ps | +56.3 / +51.1 / +45.2 ps |
| Hold at FF, lane / top / flat | +15.9 / +13.2 / +15.0 ps | +16.2 / +13.3 / +14.9 ps |
| SLVT share / gated share | 11.66% / 98.09% | 11.38% / 99.46% |
| Mutants caught, lane / top | 96.7 / 85.0%, 93.3 / 90.0% | 100.0 / 85.0%, 93.3 / 90.0% |

Closed at release 1.1: the idle and quarter-load ratios, the hold buffers of
the top and of its scan hops, setup at every level, hold of both levels,
the SLVT and gated shares, and die, outline and channels, all against the
targets of release 1.1, with SIGNOFF PASS at both levels and every own
check passing. Open: the three rows of `signoff/pending` (section Targets
of release 1.1).

## Release 1.0

Release 1.0 is commit `7f146d5`. A fresh clone of it with an empty build
folder ran the steps below, one after the other (record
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
record lists each file's checksum. The commits between release 1.0 and the
first change of release 1.1 (`c5a8514`) touch only the README, `doc/` and
`runs/`.

Release 1.0 stays buildable from its commit, with the same tools:

    git worktree add ../rast-1.0 7f146d5
    cd ../rast-1.0
    make signoff && make handoff

Its `runs/signoff.csv` holds release 1.0's figures, so the sign-off
command's record check compares against them.

Closed at release 1.0: every target of its table (record
`runs/release_1_0.rst`), the sign-off of both levels by the sign-off command
and the project's own checks, and the hand-off views with their checks.
Nothing was pending.

## Hand-off

`make handoff` writes `build/handoff` from the final databases, and
`make handoff-probes` runs each of its checks on bad views. The folder holds
the items below. The integration notes (`doc/integration.rst`) describe the
block for chip integration.

| Folder | Views | Check (run handoff-3) |
|--------|-------|-----------------------|
| `gds/` | both levels, the lanes merged into the top | sign-off DRC and LVS |
| `lef/` | both abstracts; the top's pins on the west, east and south edges, VDD and VSS on M8 and M9, obstructions on M1 to M7 | equal to the routed DEF in size, pins, layers and sides |
| `lib/` | lane at SS, FF and TT (with its measured power), top at SS and FF, each with a header on what it models and leaves out | top against the database's port slacks, worst 0.90 ps; lane against flat timing at every lane pin, worst 0.96 ps; bound 1 ps |
| `netlist/`, `spef/` | scan-inserted final netlists and their parasitics | routed netlists proved equivalent to the RTL with `scan_en` at 0 |
| `sdc/` | each level, mode and corner, standalone, the clock arrival at the port registers resolved to numbers | every port's slack within 0.001 ps of the flow's constraints |
| `scan/` | the ten chains, their lengths, ports, order by level and polarity, and every flop in shift order | lengths and polarity equal to a simulated shift |
| `MANIFEST.txt` | checksum of every file and the commit | - |

Each check failed every bad view of runs handoff-probes-1 (record
`runs/handoff_1.rst`) and handoff-probes-3 (record `runs/release_1_1.rst`).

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
  landed +8.8 ps (top-signoff-3; record `runs/top_hold_1.rst`), and 1,777
  in release 1.1 with the chains ordered by clock leaf (record
  `runs/power_2.rst`);
- the power recovery of release 1.1: idle ratio 11.0% and quarter-load
  ratio 30.1%, with the lane's configuration registers gated, the scan
  chains ordered by clock leaf and the flow's port timing made sign-off's
  (record `runs/power_2.rst`);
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
  handoff-probes-1, record `runs/handoff_1.rst`), built again for release
  1.1 (run handoff-3);
- CI (`.ci/run`), green on an empty build folder at `4d1a3ad` in 14
  minutes beside the release build (run ci-1.1), with bench, coverage and
  mutants of both levels.

Open: three targets of release 1.1 stand in `signoff/pending` (sustained
power 34.996 mW against 34.4 mW, flat hold +14.9 ps against +15.0 ps, the
lane's starting utilization 57.83% against 58.01%), each with its reason
and attempts (section Targets of release 1.1).

Weaknesses and checks not made:

- seven mutants survive the bench (lane-signoff-8: three in control logic;
  top-signoff-11: two of all and two in control logic), none of them in the
  new configuration gating. Two only leave a clock gate open
  (`u_link_gate`, `u_bound_gate`) and so cost power. The testbench is
  locked as released, so no test was added for them; release 1.0's
  survivors are explained in `runs/bench_mutants.rst`.
- the sign-off command's RTL-to-netlist comparison of the lane rests on
  20,000 random cycles for 191 of 11,011 compare points (multiplier
  products; 223 in lane-signoff-8), not on a proof. The project's own equivalence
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
- the top's layout is sensitive to the lane's timing views: trial builds
  whose lane views differed by hundredths of a picosecond gave the top's
  clock tree between 7.7 and 8.4 mW of sustained power and its triangle
  inputs between +28.9 and +51 ps of setup, until the hold repairs before
  routing were held to 52 ps of setup (record `runs/power_2.rst`). At the
  triangle inputs FF hold and SS setup share one window, which sets the
  flat hold of +14.9 ps.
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
- the layout tool picks the register that port budgets count from on its
  own extraction, and sign-off on its own. The picks differ, and with the
  extractions the top's worst setup reads +45.2 ps in the layout tool and in
  flat timing against +51.1 ps at sign-off (release 1.1), while the lane's
  input ports read up to 1 ps lower at sign-off (record `runs/power_2.rst`).
- the lane's threshold recovery swaps only cells off the port paths, the
  clock tree and the registers, and judges slack at SS alone.
- the lane's timing views agree with flat timing within 0.96 ps at their
  worst pin (handoff-3), close to the check's bound of 1 ps, against 0.81 ps
  in release 1.0.
- the pins of both levels moved along their edges from release 1.0, since
  the pin placer orders them by the netlist; a chip floorplan built on
  release 1.0's abstract must read release 1.1's.

## RTL freeze

The RTL is frozen at the content of `rtl/` in commit `335b950`
(specification, section 12). Since the freeze, an RTL change needs a reason
from a report, a review or a failing test, named in its commit, and CI judges
the bench's line and branch coverage at both levels with the sign-off command
(at least 90% each; the lane's whole run measured 100% of 723 lines and of
272 branches, lane-signoff-8). Release 1.1 changed the RTL once, to gate the
lane's configuration registers, for the reason of the power report of
release 1.0 (commit `1413e59`); the bench, the equivalence checks and the
mutants ran again in its sign-off runs.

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
views. `make measure` splits the power of the three bench windows by level
and group, counts the clock trees and classes the hold buffers of a
finished build (`MEASURE_FROM` names another build folder, such as one of
release 1.0). `make` rebuilds every result without the sign-off runs: both levels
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
