# Yosys synthesis of one level, run as: yosys -c flow/synth.tcl
yosys -import

set level $::env(LEVEL)
set kit $::env(KIT_LIBS)
set out build/$level
set period $::env(PERIOD_PS)
file mkdir $out/reports

# kit cells and macros as black boxes
set seq_libs {}
set logic_libs {}
foreach vt {LVT RVT SLVT} {
  lappend seq_libs $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend logic_libs [lindex [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib] 0]
  }
}
foreach lib [concat $seq_libs $logic_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $::env(MACROS) {
  read_liberty -overwrite -setattr liberty_cell -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

# a hardened level below this one is a black box with its RTL's ports
if {$::env(BLACKBOX_RTL) ne ""} {
  read_slang {*}$::env(BLACKBOX_RTL) --top $::env(BLACKBOX_TOP)
  blackbox $::env(BLACKBOX_TOP)
}

read_slang {*}$::env(RTL) --top $level
hierarchy -check -top $level

# generic synthesis, flat within the level
synth -top $level -flatten -run :fine
memory_map
opt -purge
techmap
opt -fast -purge

# Registers keep their RTL names, so the SDC and the equivalence proof can find them.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Every flop maps to DFFHQNx1, the only plain flop family with a scan twin (SDFHx1).
set no_flops {DFFHQx4_* DFFLQx4_* DFFLQN* DFFHQNx2_* DFFHQNx3_* DFFASRHQNx1_* DHL* DLL* ICG* SDF*}
set dont_use_flops {}
foreach pattern $no_flops { lappend dont_use_flops -dont_use $pattern }
dfflibmap -liberty [lindex $seq_libs 0] {*}$dont_use_flops
opt

# Delay-driven mapping over three Vt flavours, with no full or half adder cells.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* FAx1* HAxp5* DFF* DHL* DLL* TIE*} {
  lappend dont_use -dont_use $pattern
}
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib $logic_libs { lappend liberty_args -liberty $lib }
abc -D $period -constr $constraints {*}$liberty_args {*}$dont_use
opt_clean -purge

# ties and buffers for the netlist writer
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

set stat_args $liberty_args
foreach lib $seq_libs { lappend stat_args -liberty $lib }
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
