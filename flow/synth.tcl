yosys -import
source flow/settings.tcl

set design $setting(DESIGN)
set corner_libs [liberty_files SS]
set flop_lib [lindex [liberty_files SS] 4]

# cell and macro views
foreach lib [concat $corner_libs [macro_liberty_files]] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

set sources {}
foreach pattern $setting(RTL) { lappend sources {*}[lsort [glob -nocomplain $pattern]] }
read_slang --top $design {*}$sources
hierarchy -check -top $design

# generic synthesis, flattened below the partition
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# register names that equivalence can match
splitnets
yosys rename -wire {t:$_*DFF*}

set dont_use {}
foreach pattern [dont_use_cells] { lappend dont_use -dont_use $pattern }
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# technology mapping at the slow corner
set liberty_args {}
foreach lib $corner_libs { lappend liberty_args -liberty $lib }
set constraints $build/1_synth.abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file
abc -D 1000 -constr $constraints {*}$liberty_args {*}$dont_use

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[vt_tag [lindex $setting(SYNTH_VT) 0]] H \
  -locell TIELOx1_ASAP7_75t_[vt_tag [lindex $setting(SYNTH_VT) 0]] L
insbuf -buf BUFx2_ASAP7_75t_[vt_tag [lindex $setting(SYNTH_VT) 0]] A Y

# reports and netlist
tee -o $build/1_synth_check.rpt check -assert -mapped
tee -o $build/1_synth_cells.rpt stat {*}$liberty_args {*}[concat {*}[lmap lib [macro_liberty_files] {list -liberty $lib}]]
tee -q -o $build/1_synth_cells.json stat -json {*}$liberty_args {*}[concat {*}[lmap lib [macro_liberty_files] {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

set report [open $build/1_synth_cells.rpt a]
puts $report "\nplanned cells: $setting(SYNTH_PLANNED_CELLS)"
close $report
