# Kindia-RTX top level (the spine and four hardened slices)

# The slice comes in as its hardened views (slice = "views"), or as its RTL's
# ports alone (-D slice=rtl) for early runs before the views exist. The IR
# feed points under the bumps are generated from the top's grid.
include = ["signoff/kindia_rtx.limits.toml", "signoff/kindia_rtx.$slice.toml", "signoff/kindia_rtx.bumps.toml"]
design = "design.json"

[vars]
slice = "views"

[files]
synth = "build/kindia_rtx/synth.v"
odb = "build/kindia_rtx/final.odb"
gds = "build/kindia_rtx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kindia_rtx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kindia_rtx.shift.sdc"]

# Path-quality table, with our own model (the kit's ORs its writes)
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Memories inside the slices
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# Functional ports in shift
# The tester holds them through shift, at half the shift period like the scan ports.
[[timing.port]]
name = "desc_in_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "fb_in_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "tx_out_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_pct = [0.0, 50.0]

# Scan ports in functional mode keep half their chain clock's period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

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
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_slice*"]
modes = ["func"]
reason = "every slice takes both raw resets and synchronizes them itself, which its own sign-off checks"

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

# Power and IR on the peak-load run
[power]
workload = "test=workload"
