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

Release 1.2 adds the TRI_CULL counter, which counts the triangles culled by
facing, as a functional ECO on release 1.1's routed top: 217 cells in free
sites, no existing cell moved, the lanes, outline and pins as released
(`runs/eco_1.rst`, `runs/release_1_2.rst`). Release 1.1 recovered clock and
hold power from release 1.0 with the same function, outline and floorplan
(`runs/release_1_1.rst`, `runs/release_1_0.rst`). The top's pins moved
between 1.0 and 1.1, so chip integration builds on release 1.1's abstract,
which is the current one and which release 1.2 keeps byte for byte. From
release 1.1 on the abstract stays fixed unless a release says otherwise
(Crewkerne-RAST Integration, section 10).

## Targets and results

Release 1.1's figures against the specification's targets are listed below
with their runs, whose commits are in `runs/runs.rst`. Every target is met.
Setup is at SS (0.63 V, 100 C) with 5% OCV and 3% uncertainty, hold at FF.
Power is that of the standard cells of each level, and the estimates add the
21 SRAMs at the specification's assumed 1.2 mW (Crewkerne-RAST Integration,
section 7.1).

| Target | Specification | Lane | Top | Run |
|---|---|---|---|---|
| Setup at SS / hold at FF, routed | met at 1.125 GHz | +46.6 / +16.5 ps | +51.6 ps (lanes by views) / +14.2 ps | lane-signoff-11, top-signoff-15 |
| Flat timing, both levels | met | - | setup +48.4 ps SS, hold +15.2 ps FF | make-signoff-6 (own check) |
| Placed WNS within 5% of period | no worse than -44 ps | +21.7 ps | +86.5 ps | make-signoff-6 (placement) |
| Cells | 27,000 lane, 14,000 top | 27,287 synth, 31,526 routed | 10,842 synth, 20,209 routed (229,138 synthesized over both levels) | lane-signoff-11, top-signoff-15 |
| Utilization, starting / final | 58% lane, 52% top / - | 57.83% / 63.60% | 51.84% / 57.33% | make-signoff-6 (floorplan check) |
| Die area | 7,300 lane, 75,000 top um2 | 7,254.3 um2 | 74,934 um2 | lane-signoff-11, top-signoff-15 |
| Outline, channels | near 1.1:1, at most 10 um | 69.6 x 104.2 um | 285.8 x 262.2 um (1.090), channels 1.674 um | make-signoff-6 (floorplan check) |
| SLVT share (routed), flops behind clock gates | at most 28%, at least 92% | 10.66%, 99.70% | 9.89%, 99.46% whole design | make-signoff-6 (own check) |
| Power, sustained, TT | - | 26.008 mW (eight lanes) | 7.122 mW, 33.130 mW both levels, 58.33 mW with SRAMs (estimate) | make-signoff-6 (own check) |
| Power, quarter load, TT | at most 40% of sustained | 6.847 mW | 2.843 mW, 9.691 mW = 29.3%, 34.89 mW with SRAMs (estimate) | make-signoff-6 (own check) |
| Power, idle, TT | at most 15% of sustained | 1.656 mW | 1.562 mW, 3.218 mW = 9.7%, 28.42 mW with SRAMs (estimate) | make-signoff-6 (own check) |
| Power on the workload at TT, static IR drop | -, 1.0% lane, 2.0% top | 3.16 mW, 0.15% | 78.32 mW with lanes and SRAMs, 0.54% | lane-signoff-11, top-signoff-15 |
| Hold buffers | - | 1,721 a lane | 1,883 | measure-1.1c |
| Accept interval, output beats per cycle | at most 5.0 cycles, at least 1.0 | - | 4.999, 1.000 | top-signoff-15 (bench) |
| Acceptance to setup start (lane), lane FIFO head to output pins (top) | at most 8, at most 5 cycles | edge 5, asserted in the RTL | 3 edges, asserted in the RTL | top-signoff-15 (bench) |
| Coverage of lines / branches, mutants caught of all / control | at least 90%, at least 85% / 70% | 100.0% / 100.0%, 100.0% / 85.0% | 99.9% / 99.8%, 93.3% / 90.0% | lane-signoff-11, top-signoff-15 |
| DRC, LVS | clean | pass | pass | lane-signoff-11, top-signoff-15 |
| Hand-off views checked | - | abstract, models, SDC, scan, netlist | abstract, models, SDC, scan, netlist | handoff-5 |

Release 1.2 is built on release 1.1's routed top. Its targets are listed
below beside release 1.1's figures (make-signoff-6, top-signoff-15,
handoff-5) and its own (make-signoff-7 with the ECO's sign-off run
eco-signoff-2, and handoff-6). Every target is met.

| Figure | Release 1.1 | Release 1.2 target | Release 1.2 measured |
|---|---|---|---|
| SIGNOFF PASS | lane, top | lane unchanged, top as 1.1, top with the ECO | lane, top, ECO's top (30 checks) |
| Lane GDS, LEF, Liberty, netlist | as released | byte for byte release 1.1's | byte for byte |
| Top LEF | as released | release 1.1's outline, pins, layers and obstructions, byte for byte where the writer allows | byte for byte |
| Existing cells moved or removed | - | 0, fill and taps aside | 0 and 0 |
| Cells added, hold buffers included | - | at most 1,000 | 217 |
| Nets rerouted | - | at most 5% of the top's routed nets | 323 of 22,965 (1.4%) |
| Setup at SS, top / flat | +51.6 / +48.4 ps | each within 2 ps of 1.1's, every path through a new cell at least +51.6 ps | +50.6 / +49.1 ps, through a new cell +65.9 ps |
| Hold at FF, top / flat | +14.2 / +15.2 ps | each within 2 ps of 1.1's | +14.2 / +15.2 ps |
| Idle, quarter-load ratios | 9.7%, 29.3% | at most 12.5%, at most 32.9% | 9.7%, 29.3% |
| Sustained standard-cell power, both levels | 33.130 mW | at most 33.230 mW | 33.147 mW |
| Clock-gated share, SLVT share | 99.46%, 9.89% | at least 99.4%, at most 10.0% | 99.46%, 9.88% |
| Die area, starting utilization, channels | as in the table above | unchanged | unchanged |
| Lane views against flat timing | 0.961 ps | within the check's 1 ps bound | 0.961 ps |

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what is missing. The other targets
are listed below. `build/` holds every result and is not committed.

| Command | Result |
|---|---|
| `make` | every result but the sign-off runs: both levels to GDS, timing, pictures, floorplan and own checks, hand-off views |
| `make signoff` | both levels and the ECO rebuilt, `signoff run` whole on `signoff/rast_lane.toml`, `signoff/rast_top.toml` and `signoff/rast_top_eco.toml`, every own check on the top as released and on the ECO's top, one summary, failing on any miss not in `signoff/pending` |
| `make handoff` | the views for chip integration in `build/handoff`, the top's from the ECO, each checked, and a manifest (`HANDOFF_RELEASE=1.1` for release 1.1's top) |
| `make bench`, `make probes`, `make handoff-probes` | the testbench, and the own and hand-off checks run on bad inputs |
| `make measure` | power by level and group, clock trees and hold buffers of a finished build or of the folder `MEASURE_FROM` names |
| `make gate-ties`, `make view-arcs` | clock gates with ENA or SE held at a constant (`make gate-ties-probe` on spoilt netlists), clock-to-output range of each hand-off timing view |
| `make eco` | release 1.2's ECO, built on release 1.1's routed top database |
| `make eco-sources` | the patches in `eco/` applied to a copy of the sources under `build/` |
| `make eco-own-checks`, `make eco-wrap` | the own checks of the ECO's top, among them the paths through the new cells and the TRI_CULL wrap bench |

## What is closed and what is open

Closed at release 1.1 (the full list is in `runs/release_1_1.rst`, section 6):

- the specification, interface, integration notes, review table, reference model, RTL (frozen at `335b950`), testbench and constraints
- both levels from RTL to GDS with whole sign-off runs, the own checks and hand-off views, each check seen to fail on bad inputs, and CI (run ci-1.1c)
- the power recovery, 33.130 mW sustained against release 1.0's 36.252 mW, and every own target of the release but one (section 4 of that record)
- release 1.2 (record `runs/release_1_2.rst`): the ECO planned in the specification's section 13 and reviewed (design review, section 3), its RTL, model and bench patches, the ECO stage, its own sign-off configuration with a [frozen] table, the targets above, hand-off from the ECO's top, and CI with the ECO's bench (run ci-1.2a)

Open: `release-1.1:start_utilization` in `signoff/pending`, the lane starting
at 57.83% against release 1.0's 58.01%.

Weaknesses and checks not made (release 1.1's record, section 6.3, and for
release 1.2 `runs/release_1_2.rst`):

- the TRI_CULL wrap bench forces the counter inside the design, so it runs as an own check and neither sign-off's bench nor its mutants see it
- no mutant of two draws fell in the new logic; four broken copies of the patched RTL stand in
- in every run the first TRI_CULL read after a core reset ended with `pslverr`, so the path that returns 0 never ran, and no broken copy tested that `presetn` keeps the count
- the sustained workload culls nothing, so its TRI_CULL check reads 0; culled traffic at full rate comes from the cull run
- top setup at SS fell 1.0 ps on release 1.1's worst path, because sign-off's input delay on `tri_data`, counted from a reference register's clock, rose 0.9 ps

- seven mutants survive the bench, two of them only leaving a clock gate open
- the lane's RTL-to-netlist comparison at sign-off is random for 191 of 11,011 points, and no test patterns were generated
- DRC ran on a sample of windows, and the kit has no antenna rules
- flat timing and the power check would miss a top SPEF cut between two nets
- no timing view holds the coupling of top wires into the lanes
- the top's layout follows the lane's timing views, so a changed lane gives a new top
- the top prices no power in placement and repairs, for a cause not found
- sign-off reads the SRAM inputs' hold 1.6 to 3.1 ps below the layout tool
- the top's sign-off configuration states each lane's power (3.16 mW) by hand
- the die is within its outline limit by 66 um2
- the SRAM has no layout, and its power and timing are estimates
- the top's models read `rst_n` and `presetn` up to 287 ps optimistic, and the lane's TT model was checked for power only
- the layout tool and sign-off count port budgets from different registers
- the lane's threshold recovery judges slack at SS alone
- the lane's views read 0.961 ps from flat timing, near the check's 1 ps bound
- the pins moved from release 1.0, so a floorplan on release 1.0's abstract must read release 1.1's

## Tools

The project needs the sign-off command `signoff` and the synthesis, layout,
simulation and equivalence tools given with their versions in
[`tools/README.rst`](tools/README.rst). Verilator runs the two-state bench,
KLayout merges the GDS, OpenROAD draws the pictures and Python runs the
checks. The layout scripts keep to OpenROAD's commands, and the ASAP7 kit is
read where the installed flow keeps it.

Figures come from release 1.2 = commit `9ad6cd6`, release 1.1 = commit
`2451170` and release 1.0 = commit `7f146d5`.
