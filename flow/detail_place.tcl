# Legal placement
source flow/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/place.odb
