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

Release 2.0 builds both levels from the RTL with release 1.2's TRI_CULL
counter in it, carries spare cells for metal-only changes in both levels
(Crewkerne-RAST Specification, section 14) and keeps release 1.1's abstract
byte for byte (Crewkerne-RAST Integration, section 10). Its record is
`runs/release_2_0.rst`, beside `runs/release_1_2.rst` and earlier ones.

## Targets and results

The specification's targets are listed below with release 2.0's figures
(make-signoff-8, from a clean checkout of the release commit). Setup is at SS
(0.63 V, 100 C) with 5% OCV and 3% uncertainty, hold at FF. Power is that of
the standard cells, and the estimate adds 21 SRAMs at the assumed 1.2 mW.

| Target | Specification | Lane | Top | Run |
|---|---|---|---|---|
| Setup at SS / hold at FF, routed | met at 1.125 GHz | +53.1 / +15.8 ps | +52.8 ps (lanes by views) / +13.4 ps | make-signoff-8 |
| Flat timing, both levels | met | - | setup +47.7 ps SS, hold +14.4 ps FF | make-signoff-8 (own check) |
| Cells | 27,000 lane, 14,000 top | 27,287 synth, 31,755 routed | 10,987 synth, 21,024 routed (229,283 synthesized over both levels) | make-signoff-8 |
| Utilization, starting / final | 58% lane, 52% top | 57.83% / 64.21% | 52.00% / 57.91% | make-signoff-8 (floorplan check) |
| Die area, outline, channels | 7,300 lane, 75,000 top um2, near 1.1:1, at most 10 um | 7,254.3 um2, 69.6 x 104.2 um | 74,934 um2, 285.8 x 262.2 um (1.090), channels 1.674 um | make-signoff-8 |
| SLVT share (routed), flops behind clock gates | at most 28%, at least 92% | 10.59%, 99.70% | 9.82%, 99.46% whole design | make-signoff-8 (own check) |
| Power, sustained / quarter / idle, TT | quarter at most 40%, idle at most 15% of sustained | 26.062 / 6.816 / 1.617 mW (eight lanes) | 33.499 / 9.911 (29.6%) / 3.413 mW (10.2%) both levels; 58.70 mW sustained with SRAMs (estimate) | make-signoff-8 (own check) |
| Static IR drop | 1.0% lane, 2.0% top | 0.18% | 0.51% | make-signoff-8 |
| Accept interval, output beats per cycle | at most 5.0 cycles, at least 1.0 | - | 4.999, 1.000 | make-signoff-8 (bench) |
| Acceptance to setup start, FIFO head to pins | at most 8, at most 5 cycles | edge 5, asserted in the RTL | 3 edges, asserted in the RTL | make-signoff-8 (bench) |
| Coverage of lines / branches, mutants caught of all / control | at least 90%, 85% / 70% | 100.0% / 100.0%, 100.0% / 85.0% | 99.9% / 99.8%, 93.3% / 90.0% | make-signoff-8 |
| DRC, LVS | clean | pass | pass | make-signoff-8 |

Release 2.0's own targets are listed below beside release 1.2's figures.
Two are missed and stand in `signoff/pending` with their causes.

| Figure | Release 1.2 | Release 2.0 target | Release 2.0 |
|---|---|---|---|
| SIGNOFF PASS | lane, top, ECO's top | lane and top, whole runs from a clean checkout | lane (28 checks), top (31), make-signoff-8 |
| Function | TRI_CULL by ECO | from the RTL, every `[[fault]]` caught | bench passes, 5 of 5 faults caught |
| Lane LEF, top LEF | release 1.1's | byte for byte release 1.1's | byte for byte (80,770 and 89,997 B) |
| Spare cells | none | about 1%, mix and grid as specified, at most 15 um lane, 25 um top | lane 314 (1.09% placed, 1.00% routed), 12.7 um; top 218 (1.40%, 1.05%), 23.8 um |
| Setup at SS: lane, top, flat | +46.6 / +50.6 / +49.1 ps | each at most 3 ps below | +53.1 / +52.8 / +47.7 ps |
| Hold at FF: lane, top, flat | +16.5 / +14.2 / +15.2 ps | each at least +12.0 ps | +15.8 / +13.4 / +14.4 ps |
| Sustained standard-cell power | 33.147 mW | at most 33.40 mW | 33.499 mW, missed (pending) |
| Idle, quarter-load ratios | 9.7%, 29.3% | at most 12.5%, 32.9% | 10.2%, 29.6% |
| Clock-gated share, SLVT share | 99.46%, 9.88% | at least 99.4%, at most 10.0% | 99.46%, 9.82% |
| Hold buffers: top, lane | 1,883 / 1,721 | at most 2,100 / 1,900 | 2,071 / 1,773 |
| Die area, outline, channels | 7,254 / 74,934 um2 | unchanged | unchanged |
| Starting utilization | 57.83% lane, 51.84% top | lane as before, top at most 52.0% | 57.83% (pending stands), 52.00% (52.004%) |
| Static IR drop | 0.15% / 0.54% | within the limits | 0.18% / 0.51% |
| Lane views against flat timing | 0.961 ps | within the check's 1 ps bound | 1.013 ps, missed (pending) |
| CI | 16.1 min | at most about 20 min | 13.7 min (ci-2.0b), 15.5 min beside the release runs (ci-2.0a) |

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
there): release 1.2 is `9ad6cd6` (its ECO runs on release 1.1's top, which
the same build makes), release 1.1 `2451170` and release 1.0 `7f146d5`.

## What is closed and what is open

Closed are the specification, interface, integration notes, review table,
model, RTL (frozen at `e3e6669`, the TRI_CULL merge), bench and constraints,
both levels from RTL to GDS with whole sign-off runs, own checks and
hand-off views, each check seen to fail on bad inputs, the spare cells
(planned, reviewed in Crewkerne-RAST Design Review, section 4, inserted and
checked) and CI.

Open, in `signoff/pending`:

- `release-2.0:sustained_power`: 33.499 mW against 33.40 mW, from a longer
  clock tree ahead of the top's gates
- `own:handoff-check-liberty`: the lane's SS view reads 1.013 ps from flat
  timing at `u_lane2/link_valid` against the check's 1.0 ps bound
- `release-1.1:start_utilization`: the lane starts at 57.83%, not 58.01%

Weaknesses that matter to chip integration (the full list is in
`runs/release_2_0.rst`, section 8):

- the top's clock tree changes shape with any change to its inputs (316 to
  739 buffers in this release), so a new top needs its timing, hold buffers
  and power judged again, and flat setup at the triangle inputs is 1.6 ps
  above release 2.0's floor
- the top starts at 52.004%, on release 2.0's 52.0% bound
- the SRAM has no layout and estimated timing and power, the top's models
  read `rst_n` and `presetn` optimistic, and DRC ran on sampled windows
- no metal-only change has yet been made on the spares

## Tools

The project needs the sign-off command `signoff` and the synthesis, layout,
simulation and equivalence tools given with their versions in
[`tools/README.rst`](tools/README.rst). Verilator runs the two-state bench,
KLayout merges the GDS, OpenROAD draws the pictures and Python runs the
checks.

Figures come from release 2.0 = commit `0112184`. Release 1.2 = `9ad6cd6`,
release 1.1 = `2451170`, release 1.0 = `7f146d5`.
