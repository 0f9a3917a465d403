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
writes a manifest. Release 1.1 (commit `2451170`) recovers clock and hold
power from release 1.0 (commit `7f146d5`). It was built three times: its
first build (commit `4d1a3ad`) left three of its own targets open, the
second (commit `d3a50fd`) closed two of them but read flat hold 0.02 ps
below release 1.0's, and the third raises the top's hold margin after
routing by 0.2 ps and closes that. Both releases ran these from a fresh
clone with an empty build folder: SIGNOFF PASS at both levels, every own
check passing and every hand-off check passing (sections Release 1.1 and
Release 1.0 below; release 1.1's second build had missed one hand-off check
at one pin). One target of release 1.1, the lane's starting utilization, is
missed and stands in `signoff/pending`. The integration notes are in
`doc/integration.rst`.

## Targets and results

Each figure names its run, and `runs/runs.rst` gives the commit of each run.
Sign-off figures (setup, hold, IR drop, power on the workload, coverage,
mutants, DRC and LVS) come from the whole runs of release 1.1's `make
signoff` (runs `lane-signoff-11` and `top-signoff-15` of `make-signoff-6` at
`2451170`), the own checks (flat timing, power, shares, floorplan) from the
same run, the hand-off checks from its `make handoff` (run `handoff-5`),
and the bench figures from the bench runs of the sign-off command. The
release rebuilt the layouts of the working build's sign-off runs
`lane-signoff-9` (at `667a587`) and `top-signoff-14` (at `4d4bec5`) byte for
byte. Timing
is at the slow corner (0.63 V, 100 C) with 5% OCV and 3% setup uncertainty,
hold at the fast corner. Release 1.0's figures are in section Release 1.0
and its record.

| Target                          | Specification        | Lane                        | Top                         | Run | Status |
|---------------------------------|----------------------|-----------------------------|-----------------------------|-----|--------|
| Setup at SS, routed             | met at 1.125 GHz     | +46.6 ps                    | +51.6 ps (lanes by views)   | lane-signoff-11, top-signoff-15 | met |
| Hold at FF, routed              | met                  | +16.5 ps                    | +14.2 ps                    | lane-signoff-11, top-signoff-15 | met |
| Flat timing, both levels        | met                  | -                           | setup +48.4 ps SS, hold +15.2 ps FF | make-signoff-6 (own check) | met |
| Placed WNS within 5% of period  | no worse than -44 ps | +21.7 ps                    | +86.5 ps                    | make-signoff-6 (placement) | met |
| Cells                           | 27,000 lane, 14,000 top | 27,287 synth, 31,526 routed | 10,842 synth, 20,209 routed; 229,138 synthesized over both levels | lane-signoff-11, top-signoff-15 | - |
| Starting utilization            | 58% lane, 52% top    | 57.83%                      | 51.84%                      | make-signoff-6 (floorplan check) | met |
| Final utilization               | -                    | 63.60%                      | 57.33%                      | make-signoff-6 | - |
| Die area                        | 7,300 lane, 75,000 top um2 | 7,254.3 um2           | 74,934 um2                  | lane-signoff-11, top-signoff-15 | met |
| Outline                         | near 1.1:1           | 69.6 x 104.2 um             | 285.8 x 262.2 um (1.090)    | make-signoff-6 (floorplan check) | met |
| Channels                        | at most 10 um        | -                           | 1.674 um                    | make-signoff-6 (floorplan check) | met |
| SLVT share (routed)             | at most 28%          | 10.66%                      | 9.89% whole design          | make-signoff-6 (own check) | met |
| Flops behind clock gates        | at least 92%         | 99.70%                      | 99.46% whole design         | make-signoff-6 (own check) | met |
| Power, sustained, TT            | -                    | 26.008 mW (eight lanes)     | 7.122 mW; 33.130 mW both levels; 58.33 mW with SRAMs (estimate) | make-signoff-6 (own check) | - |
| Power, quarter load, TT         | at most 40% of sustained | 6.847 mW                | 2.843 mW; 9.691 mW = 29.3%; 34.89 mW with SRAMs (estimate) | make-signoff-6 (own check) | met |
| Power, idle, TT                 | at most 15% of sustained | 1.656 mW                | 1.562 mW; 3.218 mW = 9.7%; 28.42 mW with SRAMs (estimate) | make-signoff-6 (own check) | met |
| Power on the workload, TT       | -                    | 3.16 mW                     | 78.32 mW, lanes and SRAMs included | lane-signoff-11, top-signoff-15 | - |
| Static IR drop                  | 1.0% lane, 2.0% top  | 0.15%                       | 0.54%                       | lane-signoff-11, top-signoff-15 | met |
| Hold buffers                    | -                    | 1,721 a lane                | 1,883                       | measure-1.1c | - |
| Accept interval                 | at most 5.0 cycles   | -                           | 4.999                       | top-signoff-15 (bench) | met |
| Output beats per cycle          | at least 1.0         | -                           | 1.000                       | top-signoff-15 (bench) | met |
| Acceptance to setup start       | at most 8 cycles     | edge 5, asserted in the RTL | -                           | top-signoff-15 (bench) | met |
| Lane FIFO head to output pins   | at most 5 cycles     | -                           | 3 edges, asserted in the RTL | top-signoff-15 (bench) | met |
| Coverage, lines / branches      | at least 90%         | 100.0% / 100.0%             | 99.9% / 99.8%               | lane-signoff-11, top-signoff-15 | met |
| Mutants caught, all / control   | at least 85% / 70%   | 100.0% / 85.0%              | 93.3% / 90.0%               | lane-signoff-11, top-signoff-15 | met |
| DRC, LVS                        | clean                | pass                        | pass                        | lane-signoff-11, top-signoff-15 | met |
| Hand-off views checked          | -                    | abstract, models, SDC, scan, netlist | abstract, models, SDC, scan, netlist | handoff-5 | pass |

The three power figures are the standard cells of each level from the
bench's idle, quarter-load and sustained runs, on the final netlists and
SPEF at TT with activity from gate-level simulation of each window. The
ratios are of standard cells, as the specification asks. The estimates add
the 21 SRAMs at the specification's assumed 1.2 mW each, since the SRAMs have
no measured figure. The sign-off command's top power counts each SRAM at its
Liberty power (about 1.0 mW on the workload, record `runs/power_1.rst`) plus
the assumed 1.2 mW, and each lane at the 3.16 mW of the lane's own sign-off
run, which its configuration states (release 1.0's and the second build's
configuration stated release 1.0's 3.35 mW). `make measure` splits the
three power figures by group, counts the clock trees and classes the hold
buffers of a finished build (runs measure-1.0, measure-1.1, measure-1.1b
and measure-1.1c, record `runs/power_2.rst`).

### Targets of release 1.1

Release 1.1 had targets of its own, listed below beside release 1.0's
figures and those of the release's first and second builds. Release 1.0's
come from make-signoff-3 and measure-1.0, the first build's from
make-signoff-4 and measure-1.1, the second's from make-signoff-5 and
measure-1.1b, release 1.1's from make-signoff-6 and measure-1.1c.

| Figure | Release 1.0 | Target | First build (`4d1a3ad`) | Second build (`d3a50fd`) | Release 1.1 (`2451170`) | Status |
|--------|-------------|--------|-------------------------|--------------------------|-------------------------|--------|
| Idle ratio | 14.4% | at most 12.5% | 11.0% | 9.7% | 9.7% | met |
| Quarter-load ratio | 32.9% | no higher | 30.1% | 29.2% | 29.3% | met |
| Standard-cell power, sustained, TT, both levels | 36.252 mW | at most 34.4 mW | 34.996 mW | 33.128 mW | 33.130 mW (8.6% lower) | met |
| Hold buffers in the top | 3,458 | at most 2,100 | 1,777 | 1,774 | 1,883 | met |
| Hold buffers on scan hops, top | 1,720 (1,699 by the older count) | at most 300 | 243 | 233 | 284 | met |
| Setup at SS: lane, top, flat | +44.4 / +48.5 / +38.3 ps | each no worse | +56.3 / +51.1 / +45.2 ps | +46.6 / +52.0 / +49.1 ps | +46.6 / +51.6 / +48.4 ps | met |
| Hold at FF: lane, top, flat | +15.9 / +13.2 / +15.05 ps | each no worse | +16.2 / +13.3 / +14.9 ps | +16.5 / +14.3 / +15.03 ps | +16.5 / +14.2 / +15.23 ps | met |
| Die area, outline, channels | 7,254.3 / 74,934 um2, as placed | unchanged | unchanged | unchanged | unchanged | met |
| Starting utilization | 58.01% lane, 51.84% top | unchanged | 57.83% lane, 51.84% top | 57.83% lane, 51.84% top | 57.83% lane, 51.84% top | lane moved, pending |
| SLVT share | 11.66% | no worse | 11.38% | 9.90% | 9.89% | met |
| Clock-gated share | 98.09% | no worse | 99.46% | 99.46% | 99.46% | met |

Flat hold is given to the hundredth, as the same flat session read it at
two decimals on each build (record `runs/power_2.rst`, sections 4.7 and 5);
the own check prints one decimal. The second build's +15.03 ps missed
release 1.0's +15.05 ps by 0.02 ps, on a scan hop of the top, since the
top's repair after routing padded ends only to 15.0 ps; release 1.1 pads
them to 15.2 ps, for 109 more hold buffers, 51 of them on scan hops. The
lane's starting utilization stands in `signoff/pending` with three
attempts: its core stays at release 1.0's size, since the outline and the
lane's pins hold the top's floorplan, while its netlist shrank by 232
cells; a core four sites narrower inside the same outline starts at
58.02% but moved every lane pin and lost the lane's setup (record
`runs/power_2.rst`, sections 4.1, 4.3 and 4.6).

`TILES_PER_CYCLE` is 3, the value whose lane came nearest 27,000 cells in the
trial synthesis (24,028 / 26,220 / 27,519 / 28,046 cells for 1 to 4, runs
lane-tiles-1 to lane-tiles-4; record `runs/lane_tiles_per_cycle.rst`).

## Release 1.1

Release 1.1 is commit `2451170`. It keeps the function, the outline and the
floorplan of release 1.0 and recovers clock and hold power. Its first build,
commit `4d1a3ad` (run make-signoff-4), met every target of the release but
three; the second, commit `d3a50fd` (run make-signoff-5), added three
changes to the lane's clock gates, the lane's placement and the top's repair
after routing, and closed two of the three, but its flat hold read 0.02 ps
below release 1.0's. The third, commit `2451170` (run make-signoff-6),
raises the top's hold margin after routing and closes that. A fresh clone
of each ran `make signoff` and `make handoff` (record
`runs/release_1_1.rst`); the measurements come from `make measure` (record
`runs/power_2.rst`).

What changed since release 1.0, and why, in the first build:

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
  their own extractions: on the first build the layout tool and flat timing
  read +45.2 ps of setup in the top where sign-off reads +51.1 ps.
- **Threshold share.** Fewer LVT hold buffers raised the SLVT share, so
  slack-rich lane logic (more than 125 ps) goes back to LVT after routing.
- The lane's core is fixed at release 1.0's size, and its global placement
  runs in routability mode.

The top's clock tree was tried with BUFx8 buffers and strong cluster
drivers, which cut its buffers from 773 to 271, but every such tree lost
setup at the triangle inputs, and it is not taken (record
`runs/power_2.rst`, section 4.2).

What the second build added, and why (record `runs/power_2.rst`, section
4.6):

- **Lane clock gates outside the DC family.** The flow had sized the RTL's
  ICGx1 gates into ICGx4DC to ICGx8DC, whose enable asks 58 to 78 ps of setup
  at SS against 34 to 46 ps, in twice the area. With the power-priced
  placement below, the lane's worst setup paths were the enables of the
  configuration gates from their ports (trial W, +43.6 ps at sign-off). Kept to
  ICGx1 to ICGx5, the eight lanes' gates draw 0.36 mW on the workload
  against 0.70 mW.
- **Power priced in the lane's placement and repairs.** Global placement
  then lines registers up by clock, and the lanes' clock trees draw 0.40 mW
  less. In the top, a price of power in the stages after placement left
  the repair after routing 7 to 10 ps short of its hold margin (trials with
  the DC family barred), or the clock gate of the triangle inputs short of
  setup, so the top prices none.
- **SRAM inputs held further after routing.** Sign-off read the SRAM inputs'
  hold 1.6 to 3.1 ps below the layout tool, and one build came out at +11.9
  ps there. The top's repair on extracted wires now times them with 4 ps
  more hold uncertainty; a margin of 16 ps everywhere cost 411 more hold
  buffers in a trial.
- **The top's flow otherwise as in the first build.** Only its repair
  after routing changed, but its layout differs from the first build's,
  since it reads the new lane's timing views.

What the third build added, and why (record `runs/power_2.rst`, section
4.7):

- **The top's hold margin after routing at 15.2 ps.** The second build's
  repair on extracted wires padded the top's ends to 15.0 ps, and flat
  timing, which reads them up to 0.05 ps below the layout tool, put the
  worst at +15.03 ps against release 1.0's +15.05 ps. At 15.1 ps flat
  timing read +15.058 ps (trial H1), at 15.2 ps +15.233 ps (trial H2), for
  109 hold buffers more than the second build, 51 of them on scan hops
  (284 against the target of 300). Setup and power did not move beyond
  0.6 ps and 0.002 mW.
- **The lanes' power in the top's sign-off.** The top's sign-off
  configuration loaded each lane at release 1.0's 3.35 mW in its power and
  drop analyses; it now states release 1.1's 3.16 mW (lane-signoff-10), and
  the top's sign-off power reads 78.32 mW against 79.84 mW. The layout does
  not read it.
- The lane and the top's layout up to global routing are byte for byte the
  second build's.

A fresh clone of `2451170` with an empty build folder ran the steps below,
one after the other, with CI in a clone of its own beside it.

| Step | Run | Result | Minutes |
|------|-----|--------|---------|
| `make signoff` | make-signoff-6 (lane-signoff-11, top-signoff-15) | SIGNOFF PASS at both levels (28 and 30 checks passed, the record check against the working build's runs among them), every own check passing | 45.2 |
| `make handoff` | handoff-5 | 23 views and the manifest at `2451170` with a clean tree, every check passing: top models within 0.78 ps of the database, lane views within 0.961 ps of flat timing at all 3,984 lane pins, standalone constraints within 0.001 ps | 6.9 |
| `make measure` | measure-1.1c | power by group, clock trees and hold buffers, the same figures as trial H2 | 0.8 |
| `make handoff-probes` | handoff-probes-5 | every check failed each of its bad views | 6.7 |
| `signoff run --release`, lane then top | lane-release-4, top-release-4 | SIGNOFF PASS with the release bars at both levels | 13.8, 20.1 |
| `.ci/run`, in a clone of its own | ci-1.1c | passed | 13 |

The layouts came out byte for byte as in the working build's sign-off runs
(lane-signoff-9 and top-signoff-14) and as in trial H2. The abstracts of
both levels, and so their pins, and the scan description are byte for byte
the first build's. Commits after `2451170` change only the README, `doc/`,
`runs/` and the pending list, and add `scripts/signoff_excerpt.py`, which
writes the excerpts in `runs/signoff/` and which no build step runs. The runs of the first build (make-signoff-4,
handoff-3, measure-1.1, handoff-probes-3, ci-1.1) and of the second
(make-signoff-5, handoff-4, measure-1.1b, handoff-probes-4, ci-1.1b) stay in
the same record.

Before and after, from make-signoff-3 to make-signoff-6 with measure-1.0,
measure-1.1, measure-1.1b and measure-1.1c (power in mW at TT, standard
cells of both levels):

| Figure | Release 1.0 | First build | Second build | Release 1.1 |
|--------|-------------|-------------|--------------|-------------|
| Idle power, top / lanes / both | 2.544 / 2.674 / 5.218 | 2.105 / 1.753 / 3.858 | 1.560 / 1.656 / 3.216 | 1.562 / 1.656 / 3.218 |
| Quarter-load power, both | 11.918 (32.9%) | 10.526 (30.1%) | 9.689 (29.2%) | 9.691 (29.3%) |
| Sustained power, top / lanes / both | 8.755 / 27.496 / 36.252 | 8.250 / 26.747 / 34.996 | 7.120 / 26.008 / 33.128 | 7.122 / 26.008 / 33.130 |
| Clock ahead of the gates, top / lanes | 2.266 / 1.055 | 1.813 / 0.783 | 1.308 / 0.717 | 1.311 / 0.717 |
| Clock gates, top / lanes, sustained | 0.414 / 0.673 | 0.403 / 0.703 | 0.351 / 0.360 | 0.351 / 0.360 |
| Hold buffers, top / one lane | 3,458 / 2,506 | 1,777 / 1,714 | 1,774 / 1,721 | 1,883 / 1,721 |
| Of which on scan hops | 1,720 / 1,416 | 243 / 613 | 233 / 614 | 284 / 614 |
| Top clock buffers, ahead / in branches | 244 / 529 | 147 / 498 | 105 / 172 | 105 / 172 |
| Ungated flops in a lane | 69 | 11 | 11 | 11 |
| Setup at SS, lane / top / flat | +44.4 / +48.5 / +38.3 ps | +56.3 / +51.1 / +45.2 ps | +46.6 / +52.0 / +49.1 ps | +46.6 / +51.6 / +48.4 ps |
| Hold at FF, lane / top / flat | +15.9 / +13.2 / +15.05 ps | +16.2 / +13.3 / +14.9 ps | +16.5 / +14.3 / +15.03 ps | +16.5 / +14.2 / +15.23 ps |
| SLVT share / gated share | 11.66% / 98.09% | 11.38% / 99.46% | 9.90% / 99.46% | 9.89% / 99.46% |
| Mutants caught, lane / top | 96.7 / 85.0%, 93.3 / 90.0% | 100.0 / 85.0%, 93.3 / 90.0% | 100.0 / 85.0%, 93.3 / 90.0% | 100.0 / 85.0%, 93.3 / 90.0% |

The top's tree of the second build has 268 leaves against 466, though its
settings are the first build's: the top's layout follows the lane's timing
views (section What is closed and what is open).

Closed at release 1.1: every target of its table but the lane's starting
utilization, with SIGNOFF PASS at both levels, every own check passing and
every hand-off check passing. Open: the one row of `signoff/pending`, the
lane's starting utilization (section Targets of release 1.1). The lane's
timing views pass their check at 0.961 ps against its bound of 1.0 ps, by
the top's new layout, not by a change to the views; the second build read
1.036 ps at one pin (section What is closed and what is open).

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

| Folder | Views | Check (run handoff-5) |
|--------|-------|-----------------------|
| `gds/` | both levels, the lanes merged into the top | sign-off DRC and LVS |
| `lef/` | both abstracts; the top's pins on the west, east and south edges, VDD and VSS on M8 and M9, obstructions on M1 to M7 | equal to the routed DEF in size, pins, layers and sides |
| `lib/` | lane at SS, FF and TT (with its measured power), top at SS and FF, each with a header on what it models and leaves out | top against the database's port slacks, worst 0.78 ps; lane against flat timing at every lane pin, worst 0.961 ps against the bound of 1 ps |
| `netlist/`, `spef/` | scan-inserted final netlists and their parasitics | routed netlists proved equivalent to the RTL with `scan_en` at 0 |
| `sdc/` | each level, mode and corner, standalone, the clock arrival at the port registers resolved to numbers | every port's slack within 0.001 ps of the flow's constraints |
| `scan/` | the ten chains, their lengths, ports, order by level and polarity, and every flop in shift order | lengths and polarity equal to a simulated shift |
| `MANIFEST.txt` | checksum of every file and the commit | - |

Each check failed every bad view of runs handoff-probes-1 (record
`runs/handoff_1.rst`), handoff-probes-3, handoff-probes-4 and
handoff-probes-5 (record `runs/release_1_1.rst`), and handoff-probes-6,
which adds a lane FF view carrying the SS delays, the view that a session
with both corners loaded would write (record `runs/view_corners_1.rst`).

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
  landed +8.8 ps (top-signoff-3; record `runs/top_hold_1.rst`), and 1,883
  in release 1.1 with the chains ordered by clock leaf and the repair after
  routing at 15.2 ps (1,774 at 15.0 ps in its second build; record
  `runs/power_2.rst`);
- the power recovery of release 1.1: 33.130 mW of sustained standard-cell
  power against release 1.0's 36.252 mW, idle ratio 9.7% and quarter-load
  ratio 29.3%, with the lane's configuration registers gated, the scan chains
  ordered by clock leaf, the flow's port timing made sign-off's, the lane's
  clock gates kept out of the DC family and its placement priced for power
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
  handoff-probes-1, record `runs/handoff_1.rst`), built again for each
  build of release 1.1 (runs handoff-3, handoff-4 and handoff-5);
- release 1.1's views and netlists against two traps of the sign-off
  command's corrected closing notes: every timing view is written with one
  corner loaded, and the fast views carry fast clock-to-output (lane 168 to
  325 ps at FF against 286 to 602 at SS); no clock gate of either level has
  ENA or SE held at a constant, traced back through buffers (`make
  gate-ties`, seen to fail on spoilt netlists by `make gate-ties-probe`);
  runs handoff-probes-6 and readings-1, record `runs/view_corners_1.rst`;
- CI (`.ci/run`), green on an empty build folder at `2451170` in 13
  minutes beside the release build (run ci-1.1c), with bench, coverage and
  mutants of both levels.

Open: one row stands in `signoff/pending`: the lane's starting utilization
(57.83% against 58.01%), a target of release 1.1, with its reason and three
attempts (section Targets of release 1.1). The second build's row for the
hand-off check of the lane's timing views (1.036 ps at one pin against the
check's 1.0 ps, run handoff-4) was taken out when release 1.1's build
passed that check (run handoff-5); its cause stays, below.

Weaknesses and checks not made:

- seven mutants survive the bench (lane-signoff-11: three in control logic;
  top-signoff-15: two of all and two in control logic), none of them in the
  new configuration gating. Two only leave a clock gate open
  (`u_link_gate`, `u_bound_gate`) and so cost power. The testbench is
  locked as released, so no test was added for them; release 1.0's
  survivors are explained in `runs/bench_mutants.rst`.
- the sign-off command's RTL-to-netlist comparison of the lane rests on
  20,000 random cycles for 191 of 11,011 compare points (multiplier
  products; 223 in lane-signoff-8, 227 in lane-signoff-10 and
  lane-signoff-11), not on a proof. The project's own equivalence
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
  whose lane views differed, most with small changes to the top's settings,
  gave the top between 7.1 and 8.4 mW of sustained power, 1,589 to 2,484
  hold buffers and worst setup between +24.5 and +62.5 ps in the layout
  tool (record `runs/power_2.rst`, sections 4.3 and 4.6). Release 1.1's top is
  one such build, and a change to the lane that moves its views will give
  another. At the triangle inputs FF hold and SS setup share one window.
- the top prices no power in its placement and repairs: in every trial that
  did, the repair after routing ended short of its hold margin or the clock
  gate of the triangle inputs short of setup, and the cause was not found.
- sign-off reads the top's SRAM inputs from 1.6 to 3.1 ps below the layout
  tool, depending on the build; the flow's 4 ps of extra hold uncertainty
  there covers what was seen, not a bound.
- the top's sign-off configuration states each lane's power by hand (3.16
  mW, lane-signoff-10), for its power and drop analyses; release 1.1's
  second build still stated release 1.0's 3.35 mW there, and a changed lane
  needs the figure stated again.
- the die is within its outline limit by 66 um2 (top-signoff-7), less than
  one row of the strip, so a taller lane would break it.
- the SRAM is the kit's register-file abstract with an own simulation model
  and no layout (each instance is an empty cell in the GDS); its power and
  timing are estimates.
- the top's timing models cannot hold the max delay that bounds `rst_n` and
  `presetn` to their synchronizers, so those pins read up to 287 ps
  optimistic through the models (311 ps in run handoff-1, 349 ps in
  handoff-3); the models' headers say to time them on the database (runs
  handoff-4 and handoff-5). The lane's TT model was checked for its
  power, not for its timing arcs.
- the layout tool picks the register that port budgets count from on its
  own extraction, and sign-off on its own. The picks differ, and with the
  extractions the top's worst setup reads +48.4 ps in the layout tool and
  in flat timing against +51.6 ps at sign-off (release 1.1), while
  the lane's input ports read up to 1 ps lower at sign-off (record
  `runs/power_2.rst`).
- the lane's threshold recovery swaps only cells off the port paths, the
  clock tree and the registers, and judges slack at SS alone.
- the lane's timing views agree with flat timing within 0.961 ps at their
  worst pin (handoff-5, SS setup at `u_lane2/scan_out`), close to the
  check's bound of 1 ps; the second build read 1.036 ps at
  `u_lane2/link_data[65]` (handoff-4), the first 0.96 ps and release 1.0
  0.81 ps, so a top layout that lengthens a wire from a lane output can
  take the check over its bound again. The model gives each output's delay
  at the lane's pin, with the wire and vias from the output buffer to the
  pin (182 ohm at `link_data[65]`, a median of 140 ohm over the lane's
  outputs) charged with the whole top load as if it sat at the pin; flat
  timing sees that resistance and the top's net as one network. On the
  second build's 19.4 fF net at `u_lane2/link_data[65]` the views put the
  capture register's arrival 1.35 ps later than flat timing. The
  interpolation between the model's load points of 5.76 and 46.08 fF
  accounts for about 0.02 ps; the second build's README gave it as the
  cause, which was wrong. The views read late at such pins: pessimistic
  for setup and optimistic by up to 0.87 ps for hold (second build).
- the pins of both levels moved along their edges from release 1.0, since
  the pin placer orders them by the netlist; a chip floorplan built on
  release 1.0's abstract must read release 1.1's.

## RTL freeze

The RTL is frozen at the content of `rtl/` in commit `335b950`
(specification, section 12). Since the freeze, an RTL change needs a reason
from a report, a review or a failing test, named in its commit, and CI judges
the bench's line and branch coverage at both levels with the sign-off command
(at least 90% each; the lane's whole run measured 100% of 723 lines and of
272 branches, lane-signoff-11). Release 1.1 changed the RTL once, to gate the
lane's configuration registers, for the reason of the power report of
release 1.0 (commit `1413e59`); the second and third builds changed no RTL. The bench, the equivalence checks and the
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
release 1.0). On a finished build, `make gate-ties` finds clock gates whose
ENA or SE is held at a constant (`make gate-ties-probe` runs it on spoilt
netlists) and `make view-arcs` lists the clock-to-output range of each
hand-off timing view. `make` rebuilds every result without the sign-off runs: both levels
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
| `scripts/`     | own checks, GDS merge, layout pictures, measurements, excerpts of sign-off logs |
| `handoff/`     | scripts, make rules and probes of the hand-off views |
| `tests/`       | generated vectors, four-state bench, probes of the own checks |
| `tools/`       | everything that names a tool |
| `signoff/`     | sign-off configurations, the specification's limits, the pending list |
| `designs/`     | design descriptions of both levels |
| `runs/`        | table of runs and their records |
| `doc/`         | specification, interface, integration notes, review table |
