# Kindia-RTX top level (the spine and four hardened slices)

# The slice comes in as its hardened views (slice = "views"), or as its RTL's
# ports alone (-D slice=rtl) for early runs before the views exist. The IR
# feed points under the bumps are generated from the top's grid.
include = ["signoff/kindia_rtx.limits.toml", "signoff/kindia_rtx.$slice.toml", "signoff/kindia_rtx.bumps.toml"]
design = "design.json"

[vars]
slice = "views"
# Where make handoff writes the views (its HANDOFF)
handoff = "build/handoff"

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
# The run drains, sets known scores and probes after its steady state, so
# power is taken over the steady state that it prints
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Reserved port bits, as the interface document's descriptor, feedback and
# transmit descriptor tables give them
[[allow]]
what = "constant_output"
names = ["tx_out_data[68]", "tx_out_data[69]", "tx_out_data[70]", "tx_out_data[71]", "tx_out_data[72]", "tx_out_data[73]", "tx_out_data[74]", "tx_out_data[75]", "tx_out_data[76]", "tx_out_data[77]", "tx_out_data[78]", "tx_out_data[79]", "tx_out_data[80]", "tx_out_data[81]", "tx_out_data[82]", "tx_out_data[83]", "tx_out_data[84]", "tx_out_data[85]", "tx_out_data[86]", "tx_out_data[87]", "tx_out_data[88]", "tx_out_data[89]", "tx_out_data[90]", "tx_out_data[91]", "tx_out_data[92]", "tx_out_data[93]", "tx_out_data[94]", "tx_out_data[95]", "tx_out_data[96]", "tx_out_data[97]", "tx_out_data[98]", "tx_out_data[99]", "tx_out_data[100]", "tx_out_data[101]", "tx_out_data[102]", "tx_out_data[103]", "tx_out_data[104]", "tx_out_data[105]", "tx_out_data[106]", "tx_out_data[107]", "tx_out_data[108]", "tx_out_data[109]", "tx_out_data[110]", "tx_out_data[111]", "tx_out_data[112]", "tx_out_data[113]", "tx_out_data[114]", "tx_out_data[115]", "tx_out_data[116]", "tx_out_data[117]", "tx_out_data[118]", "tx_out_data[119]", "tx_out_data[120]", "tx_out_data[121]", "tx_out_data[122]", "tx_out_data[123]", "tx_out_data[124]", "tx_out_data[125]", "tx_out_data[126]", "tx_out_data[127]"]
reason = "bits 127:68 of a transmit descriptor are reserved and driven to zero"

[[allow]]
what = "unread_input"
names = ["desc_in_data[41]", "desc_in_data[42]", "desc_in_data[43]", "desc_in_data[44]", "desc_in_data[45]", "desc_in_data[46]", "desc_in_data[47]", "desc_in_data[48]", "desc_in_data[49]", "desc_in_data[50]", "desc_in_data[51]", "desc_in_data[52]", "desc_in_data[53]", "desc_in_data[54]", "desc_in_data[55]", "desc_in_data[56]", "desc_in_data[57]", "desc_in_data[58]", "desc_in_data[59]", "desc_in_data[60]", "desc_in_data[61]", "desc_in_data[62]", "desc_in_data[63]", "desc_in_data[64]", "desc_in_data[65]", "desc_in_data[66]", "desc_in_data[67]", "desc_in_data[68]", "desc_in_data[69]", "desc_in_data[70]", "desc_in_data[71]", "desc_in_data[72]", "desc_in_data[73]", "desc_in_data[74]", "desc_in_data[75]", "desc_in_data[76]", "desc_in_data[77]", "desc_in_data[78]", "desc_in_data[79]", "desc_in_data[80]", "desc_in_data[81]", "desc_in_data[82]", "desc_in_data[83]", "desc_in_data[84]", "desc_in_data[85]", "desc_in_data[86]", "desc_in_data[87]", "desc_in_data[88]", "desc_in_data[89]", "desc_in_data[90]", "desc_in_data[91]", "desc_in_data[92]", "desc_in_data[93]", "desc_in_data[94]", "desc_in_data[95]", "desc_in_data[96]", "desc_in_data[97]", "desc_in_data[98]", "desc_in_data[99]", "desc_in_data[100]", "desc_in_data[101]", "desc_in_data[102]", "desc_in_data[103]", "desc_in_data[104]", "desc_in_data[105]", "desc_in_data[106]", "desc_in_data[107]", "desc_in_data[108]", "desc_in_data[109]", "desc_in_data[110]", "desc_in_data[111]", "desc_in_data[112]", "desc_in_data[113]", "desc_in_data[114]", "desc_in_data[115]", "desc_in_data[116]", "desc_in_data[117]", "desc_in_data[118]", "desc_in_data[119]", "desc_in_data[120]", "desc_in_data[121]", "desc_in_data[122]", "desc_in_data[123]", "desc_in_data[124]", "desc_in_data[125]", "desc_in_data[126]", "desc_in_data[127]", "fb_in_data[50]", "fb_in_data[51]", "fb_in_data[52]", "fb_in_data[53]", "fb_in_data[54]", "fb_in_data[55]", "fb_in_data[56]", "fb_in_data[57]", "fb_in_data[58]", "fb_in_data[59]", "fb_in_data[60]", "fb_in_data[61]", "fb_in_data[62]", "fb_in_data[63]"]
reason = "bits 127:41 of a descriptor and 63:50 of a feedback word are reserved and ignored"

# Committed abstract and timing models of the top (make handoff-views),
# against the ones that make handoff has just built
[[rebuilt]]
committed = "views/kindia_rtx.lef"
built = "$handoff/kindia_rtx/kindia_rtx.lef"

[[rebuilt]]
committed = "views/kindia_rtx_ss.lib"
built = "$handoff/kindia_rtx/kindia_rtx_ss.lib"

[[rebuilt]]
committed = "views/kindia_rtx_tt.lib"
built = "$handoff/kindia_rtx/kindia_rtx_tt.lib"

[[rebuilt]]
committed = "views/kindia_rtx_ff.lib"
built = "$handoff/kindia_rtx/kindia_rtx_ff.lib"

# Ports-only bench for two mutants that the workload's timing no longer
# reaches: an acknowledgment lost under the base, and a timeout push held
# off by steady feedback
[[extra_bench]]
top = "kindia_rtx_window_tb"
files = ["tests/mutants/kindia_rtx_window_tb.sv"]
plusargs = ["+test=prompt_ack", "+test=steady_feedback"]
