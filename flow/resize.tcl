# Port buffers, electrical repair and setup repair on the global placement
source flow/load.tcl
estimate_parasitics -placement

# Port buffers and repair skip nets that case analysis holds constant, so the
# scan enables are freed while they run: their trees reach every flop and gate.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
repair_design {*}$design_repair
set_case_analysis 0 $test_ports

# Buffering is left out: on the slice it strung 21 buffers in series on one
# register path and then counted the path as met. Sizing, Vt swap and cloning
# close the placement without it.
repair_timing -setup -setup_margin $setup_margin -skip_buffering

write_db $build/resize.odb
