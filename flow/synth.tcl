# Synthesis of one level to the ASAP7 SS libraries
yosys -import

set level $::env(LEVEL)
set out build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out build/lib

# Run-time copies of the compressed kit libraries, since ABC reads no gzip
set stdcell_libs {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    set name asap7sc7p5t_[format $group $flavour].lib
    if {![file exists build/lib/$name]} {
      # a part file of this process's own, since both levels may start at once
      exec gzip -dc $platform/lib/NLDM/$name.gz > build/lib/$name.[pid].part
      file rename -force build/lib/$name.[pid].part build/lib/$name
    }
    lappend stdcell_libs build/lib/$name
  }
  lappend stdcell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

# Kit cells and macros as black boxes
foreach lib [concat $stdcell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL
set sources [list rtl/rce_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
set slang_args [list -D SYNTHESIS --ignore-assertions --top $level]
if {$level eq "rce_top"} {
  # The bank is a hardened block, so the top sees only its ports
  lappend slang_args --blackboxed-module rce_bank
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $level

# The clock gates are kit cells in the RTL and stay as they are
setattr -set keep 1 t:ICG*

# Registers declared keep in the RTL are deliberate copies. The attribute
# moves to the flops themselves, since opt_merge joins identical flops
# unless the cells carry it.
attrmvcp -copy -attr keep

# Generic synthesis
synth -top $level -flatten -noabc
opt -purge

# The top's root gate and its unit gates clock well ahead of the registers
# that make their enables, so each enable must stay a shallow decode of
# flops. Their cones are mapped as a module of their own, where no other
# logic can share their gates.
if {$level eq "rce_top"} {
  # The dispatch enables go by their gates' port names, since flattening
  # keeps those for the bits of dispatch_enable.
  select -set gate_enables w:root_enable w:stream_enable w:g_dispatch_gate?*.u_dispatch_gate.enable
  select -assert-count 6 @gate_enables
  select -set root_cone @gate_enables \
    {%ci*:+$_AND_,$_OR_,$_XOR_,$_XNOR_,$_NOT_,$_NAND_,$_NOR_,$_ANDNOT_,$_ORNOT_,$_MUX_,$_BUF_} c:* %i
  setattr -set submod "\"root_enable_logic\"" @root_cone
  submod
  select -clear
}

# Register names follow their output nets
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops map to types that have an SDFH twin, so the scan swap is one for one
set no_scan_twin {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DHL* DLL* SDF* ICG*}
set flop_dont_use {}
foreach pattern $no_scan_twin {
  lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt

# Logic mapping
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set lib_args {}
foreach lib [concat $stdcell_libs $macro_libs] {
  lappend lib_args -liberty $lib
}
set logic_dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* TIEHI* TIELO*} {
  lappend logic_dont_use -dont_use $pattern
}

# Delay-oriented mapping: five rounds of structural choices and LUT-based
# restructuring, then buffering and sizing against the SS libraries.
set abc_script {&get -n; &st; &dch; &nf}
for {set round 0} {$round < 5} {incr round} {
  append abc_script {; &st; &syn2; &if -g -K 6; &synch2; &nf}
}
append abc_script {; &put; buffer -c; topo; stime -c; upsize -c; dnsize -c}
abc -script +$abc_script -constr $constraint_file {*}$lib_args {*}$logic_dont_use
setundef -zero
if {$level eq "rce_top"} {
  flatten
  hierarchy -top $level
}
splitnets
opt_clean -purge

# Constants from tie cells
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# The hardened bank's parameters keep their defaults, and a netlist reader
# takes no parameters on a block instance, so they are dropped.
if {$level eq "rce_top"} {
  set bank_cells [tee -q -s result.string dump t:rce_bank]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $bank_cells] {
    setparam -unset $name t:rce_bank
  }
}

# Reports and netlist
tee -o $out/synth_check.rpt check -assert -mapped
tee -o $out/synth_stat.rpt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
