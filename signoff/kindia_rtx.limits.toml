# Kindia-RTX top level (the spine): limits from the specification

kind = "block"
kit = "asap7"

# Ceiling on the top's own synthesized cells: twice the 13,000-cell estimate
cells = 26000

[limits]
# 3% per rail at 1.25 times peak-load power. Static drop is linear in current,
# so that is 2.4% at the peak-load workload, shared out as 1.9% at the top
# (bumps to partition pins) and 0.5% inside each partition.
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Per-macro estimates for the path-quality table
[power.macro_mw]
fakeram_256x128 = 2.5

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

# New-packet descriptors in, from the QP scheduler
[[timing.port]]
name = "desc_in_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Feedback in, from the receive pipeline
[[timing.port]]
name = "fb_in_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Transmit descriptors out, to the packet builder
[[timing.port]]
name = "tx_out_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Configuration ring, at half the ring clock's period
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports in shift, at half the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every other port, clocks and resets included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained transmit rate on the peak-load workload: one descriptor per cycle at 800 MHz
[[goal]]
figure = "bench_tx_mpps"
min = 800

# Outline at RTL freeze: four slices at 53% utilization, the spine and the
# channels between them (88,993 um2 die at freeze), with room for the last
# changes that reports call for
[[goal]]
figure = "die_area_um2"
max = 91000
