# ==============================================================================
# scan.tcl -- slice flops replaced by scan flops
# ==============================================================================

source flow/kit.tcl
source flow/scan_chains.tcl
source flow/slice/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

read_kit_liberty
read_db $layout_dir/floorplan.odb

set replaced [scan_replace_flops scan_en]
puts "scan: $replaced flops replaced"
connect_supplies

write_stage $layout_dir scan
