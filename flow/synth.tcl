# Synthesis of handloom to ASAP7 at the slow corner
yosys -import

set platform $::env(PLATFORM_DIR)
set vt $::env(SYNTH_VT)
set tag [string index $vt 0]
if {$vt eq "SLVT"} { set tag SL }
set corner $::env(SYNTH_CORNER)
set out $::env(FLOW_BUILD)

set libs [list \
  $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
set macro_libs [list \
  $platform/lib/NLDM/fakeram7_256x32.lib \
  $platform/lib/NLDM/fakeram_256x128.lib]

# cells and macros as black boxes
foreach lib [concat $libs $macro_libs] {
  read_liberty -lib $lib
}

read_slang {*}$::env(RTL_FILES) --top handloom
hierarchy -check -top handloom

synth -top handloom -flatten -noabc
opt_clean -purge

# Flops are named after the wires they drive, before mapping, so that the
# equivalence check and the scan scripts can match them to the RTL.
splitnets
yosys rename -wire t:*DFF*

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set macro_args {}
foreach lib $macro_libs {
  lappend macro_args -liberty $lib
}

dfflibmap {*}$liberty_args {*}$dont_use
opt
abc -D $::env(SYNTH_PERIOD_PS) {*}$liberty_args {*}$dont_use
opt_clean -purge

# ties and clean-up
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
setundef -zero
opt_clean -purge
check -assert

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args {*}$macro_args
