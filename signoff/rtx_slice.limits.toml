# Kindia-RTX slice partition: limits from the specification

kind = "block"
kit = "asap7"

# Ceiling on one slice's synthesized cells: twice the 25,000-cell estimate
cells = 50000

[limits]
# The partition's share of the 2.4% drop at peak load (3% at 1.25 times peak)
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Per-macro estimates: PSN and count banks, replay queue
[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_64x28 = 0.5

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# Configuration ring clock, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Outline at RTL freeze: the core that 53% utilization of the synthesized cells
# and macros gives (17,646.5 um2 die at freeze), with room for the last
# changes that reports call for
[[goal]]
figure = "die_area_um2"
max = 18000
