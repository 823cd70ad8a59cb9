# Fill, final database, netlist, DEF and extracted parasitics
source flow/platform.tcl
read_views 0
read_db $build/$::env(FINISH_INPUT).odb

# Verilog has one name space for cells and wires, and the tree's leaf and
# balance buffers drive nets named as they are, which stops a netlist reader
# (Yosys: "Cannot add cell ... a signal with the same name", run final-3).
# Such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL"} { error "finish: ${name}_net exists already" }
  $net rename ${name}_net
  incr renamed
}
puts "finish: $renamed nets renamed apart from the cells of the same name"

# A port buffer leaves the port on a new net, and the net behind the buffer keeps the port's
# name when it also feeds other ports, so the netlist would name two nets alike and read as a
# loop through the port (run release-4: egress_tkeep[8]). Such nets are renamed too.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq $net} continue
  if {[$block findNet ${name}_net] ne "NULL"} { error "finish: ${name}_net exists already" }
  $net rename ${name}_net
  incr renamed
}
puts "finish: $renamed nets renamed apart from the ports of the same name"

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
