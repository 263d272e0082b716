# Yosys synthesis of pge at the slow corner
yosys -import

set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)

# Libraries at the slow corner. The first flavour gives the flip-flops, ties and buffers.
set cell_libs {}
foreach vt $::env(VT_LIST) {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
set first_vt [lindex $::env(VT_LIST) 0]
set tag [string map {VT ""} $first_vt]
set seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_${first_vt}_SS_nldm_220123.lib
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# DFFHQx4 has no scan twin, and the others are kept out of mapping as in the platform
set dont_use {}
foreach pattern [concat $::env(DONT_USE_CELLS) {*DFFHQx4* *DFFLQx4* SDF* ICG* *DFFHQNV* *DFFHQNH2V*}] {
  lappend dont_use -dont_use $pattern
}
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

# Elaboration
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --threads $::env(THREADS) --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# Units stay apart until the cell count, everything else dissolves into them. Slang names each
# instance's module after its path, as NAME$PATH.
foreach module [split [tee -q -s result.string select -list-mod A:blackbox %n] "\n"] {
  if {[lindex [split $module $] 0] in $::env(SYNTH_UNITS)} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
flatten
synth -top $::env(DESIGN) -noabc -run :check

# Clock gates on enables of at least CLOCK_GATE_MIN_FLOPS registers. The staging's own gates are
# instances already, one for each nozzle row of a block. Registers
# whose reset overrides the enable keep the enable as logic.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
opt -purge

# Register names follow their RTL wires, for equivalence
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

dfflibmap -liberty $seq_lib {*}$dont_use
opt

# Mapping, no adder map
setundef -zero
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $channel "set_load 3.898"
close $channel
abc -D $period_ps -script $::env(ABC_SCRIPT) -constr $constraints {*}$lib_args {*}$dont_use
opt_clean -purge

# Cell count by unit
set stat_args $lib_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args

# Flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets

# Inferred gates take their test enable from scan_en, the staging's own gates have it already
foreach gate [split [tee -q -s result.string select -list $::env(DESIGN)/t:ICGx1_ASAP7_75t_R] "\n"] {
  set cell [string range $gate [expr {[string first / $gate] + 1}] end]
  if {[string match {*clockgate*} $cell]} {
    connect -port $cell SE scan_en
  }
}

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat_flat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
