# The slice before its views exist: the ports of its RTL and no timing arcs

[[macro]]
name = "rtx_slice"
