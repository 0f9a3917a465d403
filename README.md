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

<img src="doc/images/rast_top_spares.png" width="400" alt="Top level with its spare-cell groups in red, each inside a circle of the 25 um limit">

Release 2.1 repairs two faults of release 2.0's top RTL: a core access
pending at a short core reset could be served after it, and `tri_ready`
fell with 127 triangles held and nothing offered. The top is laid out again
from the repaired RTL; the lane is release 2.0's, byte for byte. Both levels
carry spare cells for metal-only changes (Crewkerne-RAST Specification,
section 14). The crossing now needs pclk at most a quarter of clk and
`rst_n` high for at least 16 clk and 12 pclk cycles between core resets
(Crewkerne-RAST Integration, sections 4.1 and 4.3). Its record is
`runs/release_2_1.rst`, beside `runs/release_2_0.rst` and earlier ones.

## Targets and results

The specification's targets are listed below with release 2.1's figures
(make-signoff-9, from a clean checkout of the release commit). Setup is at SS
(0.63 V, 100 C) with 5% OCV and 3% uncertainty, hold at FF. Power is that of
the standard cells, and the estimate adds 21 SRAMs at the assumed 1.2 mW.

| Target | Specification | Lane | Top | Run |
|---|---|---|---|---|
| Setup at SS / hold at FF, routed | met at 1.125 GHz | +53.1 / +15.8 ps | +46.4 ps (lanes by views) / +11.9 ps | make-signoff-9 |
| Flat timing, both levels | met | - | setup +47.3 ps SS, hold +10.8 ps FF | make-signoff-9 (own check) |
| Cells | 27,000 lane, 14,000 top | 27,287 synth, 31,755 routed | 11,023 synth, 20,920 routed (229,319 synthesized over both levels) | make-signoff-9 |
| Utilization, starting / final | 58% lane, 52% top | 57.83% / 64.21% | 52.03% / 57.90% | make-signoff-9 (floorplan check) |
| Die area, outline, channels | 7,300 lane, 75,000 top um2, near 1.1:1, at most 10 um | 7,254.3 um2, 69.6 x 104.2 um | 74,934 um2, 285.8 x 262.2 um (1.090), channels 1.674 um | make-signoff-9 |
| SLVT share (routed), flops behind clock gates | at most 28%, at least 92% | 10.59%, 99.70% | 9.82%, 99.44% whole design | make-signoff-9 (own check) |
| Power, sustained / quarter / idle, TT | quarter at most 40%, idle at most 15% of sustained | 26.061 / 6.816 / 1.617 mW (eight lanes) | 33.469 / 9.853 (29.4%) / 3.349 mW (10.0%) both levels; 58.67 mW sustained with SRAMs (estimate) | make-signoff-9 (own check) |
| Static IR drop | 1.0% lane, 2.0% top | 0.18% | 0.67% | make-signoff-9 |
| Accept interval, output beats per cycle | at most 5.0 cycles, at least 1.0 | - | 4.999, 1.000 | make-signoff-9 (bench) |
| Acceptance to setup start, FIFO head to pins | at most 8, at most 5 cycles | edge 5, asserted in the RTL | 3 edges, asserted in the RTL | make-signoff-9 (bench) |
| Coverage of lines / branches, mutants caught of all / control | at least 90%, 85% / 70% | 100.0% / 100.0%, 100.0% / 85.0% | 99.9% / 99.8%, 93.3% / 90.0% | make-signoff-9 |
| DRC, LVS | clean | pass | pass | make-signoff-9 |

Release 2.0's own targets, kept for release 2.1, are listed below beside
release 2.0's figures. Five are missed and stand in `signoff/pending` with
their causes.

| Figure | Release 2.0 | Target | Release 2.1 |
|---|---|---|---|
| SIGNOFF PASS | lane (28 checks), top (31) | lane and top, whole runs from a clean checkout | lane (28), top (31), make-signoff-9 |
| Function | bench passes, 5 of 5 faults caught | every `[[fault]]` caught, the two faults' tests failing on release 2.0 | bench passes (12 runs), 5 of 5 faults caught; both new tests fail on release 2.0 |
| Lane LEF, top LEF | byte for byte release 1.1's | byte for byte release 1.1's | byte for byte (80,770 and 89,997 B) |
| Lane views | - | unchanged when the lane is | byte for byte release 2.0's |
| Spare cells | lane 314, 12.7 um; top 218 (1.40%, 1.05%), 23.8 um | about 1%, at most 15 um lane, 25 um top | lane as 2.0; top 218 (1.40%, 1.06%), 24.9 um |
| Setup at SS: lane, top, flat | +53.1 / +52.8 / +47.7 ps | at least +43.6 / +47.6 / +46.1 ps | +53.1 / +46.4 / +47.3 ps, top missed (pending) |
| Hold at FF: lane, top, flat | +15.8 / +13.4 / +14.4 ps | each at least +12.0 ps | +15.8 / +11.9 / +10.8 ps, top and flat missed (pending) |
| Sustained standard-cell power | 33.499 mW | at most 33.40 mW | 33.469 mW, missed (pending) |
| Idle, quarter-load ratios | 10.2%, 29.6% | at most 12.5%, 32.9% | 10.0%, 29.4% |
| Clock-gated share, SLVT share | 99.46%, 9.82% | at least 99.4%, at most 10.0% | 99.44%, 9.82% |
| Hold buffers: top, lane | 2,071 / 1,773 | at most 2,100 / 1,900 | 1,908 / 1,773 |
| Die area, outline, channels | 7,254 / 74,934 um2 | unchanged | unchanged |
| Starting utilization | 57.83% lane, 52.004% top | lane as before, top at most 52.0% | 57.83% (pending stands), 52.03%, missed (pending) |
| Static IR drop | 0.18% / 0.51% | within the limits | 0.18% / 0.67% |
| Lane views against flat timing | 1.013 ps, excused by the rule | judged, within 1 ps or listed by pin | 1.027 ps at `u_lane2/tri_credit`, listed in the check (pending) |
| CI | 13.7 min | at most about 20 min | 12.7 min beside the release runs (ci-2.1c) |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
is missing. `build/` holds every result and is not committed. The main
targets are listed below.

| Command | Result |
|---|---|
| `make` | both levels to GDS, timing, pictures, own checks, hand-off views |
| `make signoff` | both levels rebuilt, `signoff run` whole on `signoff/rast_lane.toml` and `signoff/rast_top.toml`, every own check, a summary that fails on any miss not in `signoff/pending` |
| `make handoff`, `make handoff-probes` | the checked views for chip integration in `build/handoff` with a manifest, and each check run on bad views |
| `make bench`, `make probes`, `make spare-check`, `make measure` | the testbench, the own checks on bad inputs, the spare cells, power and trees of a build |

Earlier releases are rebuilt from their commits in a checkout of their own
(`git worktree add ../rel COMMIT`, then `make signoff` and `make handoff`
there): release 2.0 is `0112184`, release 1.2 is `9ad6cd6` (its ECO runs on
release 1.1's top, which the same build makes), release 1.1 `2451170` and
release 1.0 `7f146d5`.

## What is closed and what is open

Closed are the specification, interface, integration notes, review table,
model, RTL (frozen at `daee217`, the repairs of release 2.1), bench and
constraints, both levels from RTL to GDS with whole sign-off runs, own
checks and hand-off views, each check seen to fail on bad inputs, the spare
cells (planned, reviewed in Crewkerne-RAST Design Review, section 4,
inserted and checked) and CI. The re-arm of the APB crossing was reviewed
and modelled (Design Review, section 5).

Open, in `signoff/pending`:

- `release-2.1:top_setup`: the top's setup at SS is +46.4 ps against
  release 2.0's floor of +47.6 ps, at the triangle inputs
- `release-2.1:top_hold`: the top's hold at FF is +11.9 ps (flat +10.8 ps)
  against +12.0 ps, at `tri_valid` into `tri_ready`
- `release-2.1:top_start_utilization`: the top starts at 52.03%, not at
  most 52.0%
- `release-2.0:sustained_power`: 33.469 mW against 33.40 mW
- `own:handoff-check-liberty`: the lane's SS view reads 1.027 ps from flat
  timing at `u_lane2/tri_credit` against the check's 1.0 ps bound, listed by
  pin inside the check
- `release-1.1:start_utilization`: the lane starts at 57.83%, not 58.01%

Weaknesses that matter to chip integration (the full list is in
`runs/release_2_1.rst`, section 9):

- the crossing is sound only with pclk at most a quarter of clk and `rst_n`
  high for at least 16 clk and 12 pclk cycles between core resets; closer
  core resets were seen on a model to let an access be served after a
  reset, and the bench has no such case
- the top's clock tree changes shape with any change to its inputs (316 to
  739 buffers in the trials of releases 2.0 and 2.1), so a new top needs its timing,
  hold buffers and power judged again
- the SRAM has no layout and estimated timing and power, the top's models
  read `rst_n` and `presetn` optimistic, and DRC ran on sampled windows
- no metal-only change has yet been made on the spares, and the top's
  nearest spare flop lies 24.9 um from a register against 25 um

## Tools

The project needs the sign-off command `signoff` and the synthesis, layout,
simulation and equivalence tools given with their versions in
[`tools/README.rst`](tools/README.rst). Verilator runs the two-state bench,
KLayout merges the GDS, OpenROAD draws the pictures and Python runs the
checks.

Figures come from release 2.1 = commit `3eeb6af`. Release 2.0 = `0112184`,
release 1.2 = `9ad6cd6`, release 1.1 = `2451170`, release 1.0 = `7f146d5`.
