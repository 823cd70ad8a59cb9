# The ECO patch's proof (flow/eco_proof.tcl) on its cases: it must prove the
# good gate side and name e2 of the bad one.
source flow/eco_proof.tcl
set dir tests/cases/eco_proof
set out [lindex $argv 0]
file mkdir $out
set status 0
set good [run_proof $dir/gold.v $dir/gate_good.v $out/good.log 3]
if {$good ne {}} { puts "eco proof: the good case left $good unproved"; set status 1 } else { puts "eco proof: the good case is proved" }
set bad [run_proof $dir/gold.v $dir/gate_bad.v $out/bad.log 3]
if {$bad ne {2}} { puts "eco proof: the bad case gave {$bad}, not {2}"; set status 1 } else { puts "eco proof rejected e2 of the bad case, as it must" }
if {[catch {run_proof $dir/gold.v $dir/gate_bad.v $out/count.log 4}]} { puts "eco proof: a wrong endpoint count stops it, as it must" } else { puts "eco proof: a wrong endpoint count passed"; set status 1 }
exit $status
