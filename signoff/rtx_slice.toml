# Kindia-RTX slice partition

include = "signoff/rtx_slice.limits.toml"
design = "designs/rtx_slice.json"

[files]
synth = "build/rtx_slice/synth.v"
odb = "build/rtx_slice/final.odb"
gds = "build/rtx_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtx_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtx_slice.shift.sdc"]

# Macros, with our own models (the kit's OR their writes, or are empty stubs)
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# The spine's path-quality table, for the top's bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Port budgets
# Every slice port has a register beside its pin and the spine has one at its
# end. The slice keeps 35% of the period for its side of each crossing, and
# the spine the other 65%, in both modes.
[[timing.port]]
name = "desc_*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "fb_*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "pq_*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "tx_*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "ring_in_*"
input_pct = [0.0, 65.0]

[[timing.port]]
name = "ring_out_*"
output_pct = [0.0, 65.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# Clocks, resets and every other port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps scan flops whose scan input is their own output, and layout stitches the chains; scan_en and scan_mode are 0 in functional use"

# Ring node to core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_link.u_request_sync.d*", "u_ring.u_config_link.u_acknowledge_sync.d*", "u_ring.u_status_link.u_request_sync.d*", "u_ring.u_status_link.u_acknowledge_sync.d*"]
reason = "request and acknowledge of the configuration and status handshakes, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_link.hold*", "u_ring.u_status_link.hold*"]
reason = "handshake words, held from the request to the acknowledge and taken on the synchronized request"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized by two flops on its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both pins through shift"

# Power and IR on the peak-load run, fed over the M6 supply pins
# The run drains, sets known scores and probes after its steady state, so
# power is taken over the steady state that it prints
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
