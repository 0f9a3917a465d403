# Crewkerne-RAST top: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000                      # twice the planned 14,000 of the top's own

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.2  # assumed for each SRAM

# Core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889                 # 1.125 GHz
uncertainty_ns = [0.008, 0.0267]   # hold 8 ps, setup 3%

# APB clock, functional mode
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0                    # 200 MHz
uncertainty_ns = [0.008, 0.15]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.3]

# Triangle input, 65% of the period
[[timing.port]]
name = ["tri_valid", "tri_data*"]
modes = ["func"]
input_ns = [0.0, 0.578]

[[timing.port]]
name = ["tri_ready"]
modes = ["func"]
output_ns = [0.0, 0.578]

# Fine-raster output
[[timing.port]]
name = ["out_valid", "out_data*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.4]

# APB, half its period
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 2.5]

# Scan shift, half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained run of one- and two-tile triangles
[[goal]]
figure = "bench_accept_interval_cycles"
max = 5.0

[[goal]]
figure = "bench_output_beats_per_cycle"
min = 1.0

# Outline: 52% starting utilization outside the lanes on the frozen RTL's
# synthesized area (8,152.2 um2 of cells, taps and SRAMs need 15,677 um2;
# with eight lanes of 7,254.3 um2 and 1.08 um margins the die is 74,893 um2)
[[goal]]
figure = "die_area_um2"
max = 75000.0
