# The hardened slice, four copies, by the views that the flow writes

[[macro]]
name = "rtx_slice"
lef = "build/rtx_slice/views/rtx_slice.lef"
gds = "build/rtx_slice/final.gds"
lib = { slow = "build/rtx_slice/views/rtx_slice_ss.lib", typical = "build/rtx_slice/views/rtx_slice_tt.lib", fast = "build/rtx_slice/views/rtx_slice_ff.lib" }
