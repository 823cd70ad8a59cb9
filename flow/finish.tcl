# Fill, final database, netlist, DEF and extracted parasitics
source flow/platform.tcl
read_views 0
read_db $build/detail_route.odb

# fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# views
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L] $build/final.v

# parasitics for the final reports (ASAP7 has one rule set)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
