# The proof of the functional ECO's patch (flow/eco.tcl)
# gold and gate are combinational modules with the same ports: inputs
# s0, s1, ... (register, SRAM and port sources) and outputs e0 ... e<count-1>
# (the endpoints). Yosys puts an $equiv cell on each output pair and proves it
# by SAT over its whole cone (equiv_simple without -short). Returns the
# indices of the outputs that are not proved; any other outcome is an error.
proc run_proof {gold gate log count} {
  if {[catch {exec -ignorestderr yosys -q -l $log -p "read_verilog $gold $gate; equiv_make gold gate equiv; hierarchy -top equiv; flatten; equiv_simple; equiv_status"} message]} {
    error "eco proof: Yosys stopped: $message"
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven} $text -> cells proven unproven]} {
    error "eco proof: no count of proven points in $log"
  }
  if {$cells != $count || $proven + $unproven != $cells} {
    error "eco proof: $cells points ($proven proven, $unproven not) for $count endpoints in $log"
  }
  set failed [lmap {all index} [regexp -all -inline {Unproven \$equiv \S+ \\e(\d+)_gold \\e\d+_gate} $text] { set index }]
  if {[llength $failed] != $unproven} { error "eco proof: $unproven points unproven in $log, but [llength $failed] named" }
  return [lsort -integer -unique $failed]
}
