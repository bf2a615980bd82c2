set mode $::env(MODE)
set corner $::env(CORNER)
set input $::env(FLAT_INPUT)
set output $::env(FLAT_OUTPUT)/${mode}_$corner
set clocks propagated
if {[info exists ::env(FLAT_CLOCKS)]} { set clocks $::env(FLAT_CLOCKS) }
set levels {otdr_tone otdr_combiner otdr_top}
set partitions {otdr_tone otdr_combiner}
file mkdir $output
suppress_msg 1212

proc existing {path} {
  if {![file isfile $path]} { error "missing input $path" }
  return $path
}

# source of each level's inputs
# A sign-off run leaves its report beside its export. Inputs staged from the flow's own
# databases carry a line that starts with their kind (placed or routed).
foreach level $levels {
  set report $input/$level/report.json
  set source $input/$level/source.txt
  if {[file isfile $report]} {
    set file [open $report]
    set verdict unknown
    regexp {"verdict": "(\w+)"} [read $file] -> verdict
    close $file
    set kind signoff
    set run "SIGNOFF $verdict, [clock format [file mtime $report] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]"
  } elseif {[file isfile $source]} {
    set file [open $source]
    set run [string trim [read $file]]
    close $file
    set kind [lindex $run 0]
    if {$kind ni {placed routed}} { error "$source names no kind of input: $run" }
  } else {
    error "neither $report nor $source tells where the inputs of $level come from"
  }
  dict set runs $level $run
  dict set kinds $kind 1
}
if {[dict size $kinds] != 1} { error "levels come from different kinds of input: [dict keys $kinds]" }

# libraries
# Every Vt family is read, so a level that brings in SLVT still links. The SRAMs have a
# typical view only, which serves both corners.
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform_dir $::env(PLATFORM_DIR) }
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [existing $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib.gz]
  }
  read_liberty [existing $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
read_liberty [existing $lib_dir/fakeram_256x128.lib]
read_liberty [existing $lib_dir/fakeram7_256x32.lib]

# netlists
# The top is read first. A later module definition replaces an earlier one, so an empty
# stub of a partition in the top's netlist cannot hide the partition's own netlist.
foreach level [lreverse $levels] {
  read_verilog [existing $input/$level/layout/final.v]
}
link_design otdr_top

# Fill, decap and tap cells have no Liberty view and no signal pin. Any other cell without
# a view would leave its paths untimed.
set unlinked {}
set physical 0
set leaf_cells 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ne "NULL"} {
    incr leaf_cells
  } elseif {[llength [get_pins -quiet -of_objects $cell]]} {
    lappend unlinked [get_full_name $cell]
  } else {
    incr physical
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances are not linked: [lrange $unlinked 0 9]"
}

set copies {}
foreach partition $partitions {
  set found [get_cells -quiet -filter "ref_name == $partition" *]
  if {![llength $found]} { error "otdr_top holds no instance of $partition" }
  foreach cell $found {
    set instance [get_full_name $cell]
    if {![llength [get_cells -quiet $instance/*]]} { error "$instance is empty" }
    lappend copies $instance $partition
  }
}

# parasitics
# The divider is taken from each file, as the extraction writes it.
proc read_parasitics {path args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  set status [read_spef {*}$args $path]
  sta::set_path_divider /
  if {$status ne "" && !$status} { error "read_spef refused $path" }
}
read_parasitics [existing $input/otdr_top/parasitics/$corner.spef]
foreach {instance partition} $copies {
  read_parasitics [existing $input/$partition/parasitics/$corner.spef] -path $instance
}

# A driver without loads, such as an unread input port or a partition output that the top
# leaves open, has nothing to time and is left out of the count.
proc loaded {name} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set edges [$vertex out_edge_iterator]
  set loads [$edges has_next]
  $edges finish
  return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded {}
set section ""
# A partially annotated driver is followed by its unannotated loads, indented further.
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} continue
  if {[string match "  *" $line]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq ""} { error "parasitic annotation report not understood: $line" }
  if {[loaded $name]} { lappend unannotated "$name ($section)" } else { lappend unloaded $name }
}
if {![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  error "parasitic annotation report not understood: $annotation"
}
set report [open $output/unloaded.rpt w]
puts $report [join $unloaded \n]
close $report
if {[llength $unannotated]} {
  set report [open $output/unannotated.rpt w]
  puts $report [join $unannotated \n]
  close $report
  error "[llength $unannotated] loaded drivers lack parasitics, listed in $output/unannotated.rpt"
}

# clock gates in shift mode
# OpenSTA passes no rising clock edge through an ICG whose SE is held at 1, as test_mode holds
# it in shift mode, so the registers behind the gates would go untimed. SE is moved onto the
# ENA net, as in the flow's own constraint check. The move follows the annotation check,
# because the SPEF has SE as a load of its old net.
set moved_gates 0
if {$mode eq "shift"} {
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set test_pin [get_pins $name/SE]
    set test_net [get_nets -quiet -of_objects $test_pin]
    if {[llength $test_net]} { disconnect_pin $test_net $test_pin }
    set enable_net [get_nets -quiet -of_objects [get_pins $name/ENA]]
    if {[llength $enable_net]} { connect_pin $enable_net $test_pin }
    incr moved_gates
  }
}

# constraints
# The top's SDC is read as sign-off reads it. Before the tree is built the clocks stay
# ideal, and the mean arrival that the port delays refer to is then zero.
source /opt/signoff/sdc.tcl
set ::clock_tree_built [expr {$clocks eq "propagated"}]
# An exception that names a point which is no start or end of the flat design is dropped by
# OpenSTA with a warning alone, and its paths are then timed; that fails here.
set constraints constraints/otdr_top.$mode.sdc
if {[info exists ::env(FLAT_SDC)]} { set constraints $::env(FLAT_SDC) }
log_begin $output/constraints.log
source [existing $constraints]
log_end
set file [open $output/constraints.log]
set constraint_log [read $file]
close $file
if {[regexp {Warning[^\n]*is not a valid (start|end)point[^\n]*} $constraint_log dropped]} {
  error "an exception of $constraints was dropped in the flat design: $dropped"
}
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# unclocked and unconstrained logic
# Both resets enter their synchronizers under a max delay with no input delay, and axi_aclk
# leaves as a generated clock, so check_setup lists these pins. Any other finding fails.
sta::redirect_file_begin $output/check_setup.rpt
check_setup -verbose
sta::redirect_file_end
set expected_findings {
  axi_aresetn rst_n axi_aclk
  u_reset.u_axi_sync.u_first/D u_reset.u_block_sync.u_first/D
}
set findings {}
set report [open $output/check_setup.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^Warning: There (is|are) [0-9]+ (input ports? missing set_input_delay|output ports? missing set_output_delay|unconstrained endpoints?)\.$} $line]} continue
  if {[regexp {^  (\S+)$} $line -> pin] && $pin in $expected_findings} continue
  if {[string trim $line] ne ""} { lappend findings $line }
}
close $report
set constrained [expr {![llength $findings]}]

# A clock that reaches a register with one edge alone, as through a gate whose SE is held at 1,
# times none of the register's paths, and check_setup does not report it.
set blocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} continue
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e29} {
      lappend blocked [get_full_name $pin]
      break
    }
  }
}
set report [open $output/blocked_clocks.rpt w]
puts -nonewline $report [join $blocked \n]
close $report

# The SRAMs have a typical view only, so their delays carry 10% in place of the 5% above.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# whole design
proc slack_or_none {value} {
  if {$value > 1e29 || $value < -1e29} { return none }
  return [format %.1f $value]
}

set summary [open $output/summary.tsv w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "input\t$input"
puts $summary "date\t[clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]"
set commit [exec git rev-parse --short HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} { append commit " with local changes" }
puts $summary "commit\t$commit"

dict for {level run} $runs { puts $summary "run_$level\t$run" }
puts $summary "inputs\t[dict keys $kinds]"
puts $summary "clocks\t$clocks"
puts $summary "leaf_cells\t$leaf_cells"
puts $summary "physical_cells\t$physical"
puts $summary "unloaded_unannotated\t[llength $unloaded]"
puts $summary "copies\t[dict keys $copies]"
puts $summary "moved_gates\t$moved_gates"
puts $summary "setup_wns\t[slack_or_none [worst_slack -max]]"
puts $summary "setup_tns\t[format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns\t[slack_or_none [worst_slack -min]]"
puts $summary "hold_tns\t[format %.1f [total_negative_slack -min]]"

foreach {side name} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 20 -endpoint_path_count 1]
  set worst_end($name) none
  if {[llength $ends]} { set worst_end($name) [get_full_name [get_property [lindex $ends 0] endpoint]] }
  sta::redirect_file_begin $output/$name.rpt
  sta::report_path_ends [lrange $ends 0 19]
  sta::redirect_file_end
}

# feedthroughs
# A path that enters a partition and leaves it again without a register between is a
# feedthrough, which the bus plan excludes.
foreach {instance partition} $copies {
  set inputs [get_pins -quiet -filter "direction == input" $instance/*]
  set outputs [get_pins -quiet -filter "direction == output" $instance/*]
  set through [find_timing_paths -path_delay max -through $inputs -through $outputs -group_path_count 1]
  puts $summary "feedthrough_paths_$instance\t[llength $through]"
  if {[llength $through]} { lappend feedthroughs $instance }
}

# bus segments
# Each segment runs from the registers of one station to those of the next. The partition
# side is found through its port pins, the top side by the register names that synthesis
# gives (the name of the register's output net).
proc objects {patterns} {
  set found {}
  foreach pattern $patterns { lappend found {*}[get_ports -quiet $pattern] {*}[get_cells -quiet $pattern] }
  return $found
}

proc station_range {first count} {
  set patterns {}
  for {set bit $first} {$bit < $first + $count} {incr bit} { lappend patterns "station_data\[$bit\]*" }
  return $patterns
}

set segments {
  sample.pins {adc_x[*] adc_y[*] adc_marker} {} {sample_x* sample_y* marker$*} 41
  sample.station {sample_x* sample_y*} {} {near_x* near_y* far_x* far_y*} 80
  configuration.combiner {cfg_window* cfg_mean_shift* cfg_noise_recip* cfg_trace_pair*} {u_combiner/cfg_*} {u_combiner/*} 155
  trace.request {trace_addr* trace_req$*} {u_combiner/trace_addr* u_combiner/trace_req} {u_combiner/*} 12
  trace.answer {u_combiner/*} {u_combiner/trace_data* u_combiner/trace_valid} {trace_word* u_trace_bridge.valid*} 34
  status.shots {u_combiner/*} {u_combiner/acq_shots*} {status_shot_count* u_sequencer.shots_match*} 18
}
for {set tone 0} {$tone < 4} {incr tone} {
  set station [concat [station_range [expr {80 * $tone}] 80] u_result_station$tone.out_*]
  lappend segments \
    sample.tone$tone {near_* far_*} "u_tone$tone/smp_*" "u_tone$tone/*" 41 \
    configuration.tone$tone {cfg_nco_step* cfg_code* cfg_shift*} "u_tone$tone/cfg_*" "u_tone$tone/*" 60 \
    result.tone$tone "u_tone$tone/*" "u_tone$tone/res_*" $station 82 \
    result.combiner$tone $station "u_combiner/res${tone}_*" {u_combiner/*} 82
}

proc register {pin} {
  if {[$pin is_top_level_port]} { return [get_full_name $pin] }
  return [get_full_name [$pin instance]]
}

set table [open $output/segments.tsv w]
puts $table [join {segment bits expected setup_slack setup_start setup_end hold_slack hold_start hold_end} \t]
foreach {segment from through to expected} $segments {
  set options [list -from [objects $from] -to [objects $to]]
  if {[llength $through]} { lappend options -through [get_pins -quiet $through] }
  set endpoints {}
  set sides {}
  foreach side {max min} {
    # a station that matches nothing
    if {[lsearch -exact $options {}] >= 0} {
      lappend sides none - -
      continue
    }
    set ends [find_timing_paths -path_delay $side {*}$options -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends { dict set endpoints [register [get_property $end endpoint]] 1 }
    if {[llength $ends]} {
      set worst [lindex $ends 0]
      lappend sides [format %.1f [get_property $worst slack]] \
        [register [get_property $worst startpoint]] [register [get_property $worst endpoint]]
    } else {
      lappend sides none - -
    }
  }
  puts $table [join [list $segment [dict size $endpoints] $expected {*}$sides] \t]
  if {![dict size $endpoints]} { lappend empty $segment }
}
close $table

# verdict
# With scan_en held at 1 a segment can have no functional path, so only the functional
# mode must time every segment.
set failures {}
foreach {side name} {max setup min hold} {
  set slack [worst_slack -$side]
  if {$slack > 1e29 || $slack < -1e29} {
    lappend failures "no $name path is timed"
  } elseif {$slack < 0} {
    lappend failures [format "%s slack %.1f ps at %s" $name $slack $worst_end($name)]
  }
}
if {!$constrained} {
  lappend failures "check_setup found [llength $findings] unexpected lines, such as '[lindex $findings 0]', in $output/check_setup.rpt"
}
if {[llength $blocked]} {
  lappend failures "[llength $blocked] register clock pins receive a clock without both edges, listed in $output/blocked_clocks.rpt"
}
if {[info exists empty] && $mode eq "func"} { lappend failures "no timed path in segments $empty" }
if {[info exists feedthroughs]} { lappend failures "feedthrough paths through $feedthroughs" }
foreach failure $failures { puts $summary "failure\t$failure" }
puts $summary "verdict\t[expr {[llength $failures] ? "fail" : "pass"}]"
close $summary
if {[llength $failures]} { error "flat timing $mode $corner fails: [join $failures {; }]" }
puts "flat timing $mode $corner: written to $output"
