# Crewkerne-RAST lane: limits from the specification
kind = "block"
kit = "asap7"
cells = 54000                      # twice the planned 27,000

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889                 # 1.125 GHz
uncertainty_ns = [0.008, 0.0267]   # hold 8 ps, setup 3%

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.3]

# Outline: 58% starting utilization on the frozen RTL's synthesized area
# (6,883.5 um2 of core and 1.08 um margins give 7,254.3 um2)
[[goal]]
figure = "die_area_um2"
max = 7300.0
