lassign $argv timing_dir summary_file layers_file
set sessions {func_SS func_FF shift_SS shift_FF}
set levels {otdr_tone otdr_combiner otdr_top}

proc read_tsv {path {columns 0}} {
  if {![file isfile $path]} { error "missing $path" }
  set file [open $path]
  set rows {}
  foreach line [split [string trimright [read $file] \n] \n] {
    set row [split $line \t]
    if {$columns && [llength $row] != $columns} { error "$path: line not understood: $line" }
    lappend rows $row
  }
  close $file
  if {![llength $rows]} { error "$path is empty" }
  return $rows
}

# an RST simple table from a header and rows
proc table {header rows} {
  set widths {}
  foreach column $header { lappend widths [string length $column] }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set format [join [lmap width $widths { string cat %- $width s }] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows { lappend lines [string trimright [format $format {*}$row]] }
  lappend lines $rule
  return [join $lines \n]
}

proc paragraph {out text {indent ""}} {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      puts $out $line
      set line $indent$word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  puts $out $line
  puts $out ""
}

# the least of the measured values, or none
proc worst {values} {
  set measured [lmap value $values { if {[string is double -strict $value]} { set value } else continue }]
  if {![llength $measured]} { return none }
  return [tcl::mathfunc::min {*}$measured]
}

proc signed {value} {
  if {![string is double -strict $value]} { return $value }
  if {$value == 0} { return 0.0 }
  return [format %+.1f $value]
}

# A session that stopped early has no verdict line.
set segment_header {segment bits expected setup_slack setup_start setup_end hold_slack hold_start hold_end}
set failed {}
foreach session $sessions {
  set facts($session) [dict create]
  set failures($session) {}
  foreach row [read_tsv $timing_dir/$session/summary.tsv 2] {
    lassign $row key value
    if {$key eq "failure"} { lappend failures($session) $value } else { dict set facts($session) $key $value }
  }
  if {![dict exists $facts($session) verdict]} { error "$session has no verdict: the session did not finish" }
  switch [dict get $facts($session) verdict] {
    pass {}
    fail { lappend failed $session }
    default { error "$session: verdict not understood: [dict get $facts($session) verdict]" }
  }
  if {([dict get $facts($session) verdict] eq "fail") != ([llength $failures($session)] > 0)} {
    error "$session: the verdict and its failures disagree"
  }
  foreach key {setup_wns setup_tns hold_wns hold_tns} {
    set value [dict get $facts($session) $key]
    if {$value ne "none" && ![string is double -strict $value]} { error "$session: $key not understood: $value" }
    if {[dict get $facts($session) verdict] eq "pass" && ($value eq "none" || $value < 0)} {
      error "$session passes with $key $value"
    }
  }
  set segment_rows [read_tsv $timing_dir/$session/segments.tsv 9]
  if {[lindex $segment_rows 0] ne $segment_header} { error "$session: segments.tsv header not understood" }
  foreach row [lrange $segment_rows 1 end] {
    set segment [lindex $row 0]
    set segments($session,$segment) $row
    if {$session eq "func_SS"} { lappend order $segment }
  }
}
set main $facts(func_SS)
set kind [dict get $main inputs]

# bus order
set grouped {}
foreach bus {sample result configuration trace status} {
  foreach segment $order { if {[string match $bus.* $segment]} { lappend grouped $segment } }
}
set order $grouped

set out [open $summary_file w]
puts $out "Flat timing"
puts $out "==========="
puts $out ""
paragraph $out "The whole hierarchy is timed flat in OpenSTA, with the netlists of the top,
  the four tone copies and the combiner linked into one design, at SS and FF in
  the functional and shift modes, one session each. The constraints are the
  top's own for the mode, with 5% derates and 10% on the SRAMs, whose view is
  typical only. Figures through the SRAMs are therefore estimates."
switch $kind {
  placed {
    paragraph $out "This run is of the placed databases (5_dpl), before the clock trees and
      routing. The clocks are ideal and the parasitics are estimated from
      placement, so the figures show the state of the design, not its sign-off."
    set target flat-timing-placed
  }
  routed {
    paragraph $out "This run is of the flow's own final databases (8_eco), with the flow's
      extraction and the clocks propagated through the built trees. The sign-off
      command extracts each level again, so its figures can differ by a few
      picoseconds."
    set target flat-timing-eco
  }
  signoff {
    paragraph $out "This run is of the routed levels as the sign-off command exported them,
      with their extracted parasitics and the clocks propagated through the
      built trees."
    set target flat-timing
  }
  default { error "unknown kind of input: $kind" }
}
paragraph $out "This file is written by ``scripts/flat_summary.tcl`` from the sessions of
  ``scripts/flat_timing.tcl`` (``make $target``), run at commit
  [dict get $main commit] on [dict get $main date]."

# inputs
puts $out "Inputs"
puts $out "------"
puts $out ""
set input [dict get $main input]
paragraph $out "Each level's netlist is ``LEVEL/layout/final.v`` and its parasitics
  ``LEVEL/parasitics/CORNER.spef`` under ``$input``."
set rows {}
foreach level $levels { lappend rows [list ``$level`` [dict get $main run_$level]] }
puts $out [table {level source} $rows]
puts $out ""
set copies [join [lmap copy [dict get $main copies] { string cat `` $copy `` }] ", "]
set physical [dict get $main physical_cells]
if {$physical} {
  set physical_text "The $physical fill, decap and tap cells have no timing view and no signal pin, and are not counted."
} else {
  set physical_text ""
}
paragraph $out "The linked design has [dict get $main leaf_cells] cells. $physical_text The
  parasitics of each partition are read onto every copy ($copies). Every loaded
  driver is annotated. [dict get $main unloaded_unannotated] drivers without
  loads have none. They are listed in ``$timing_dir/func_SS/unloaded.rpt``
  (unread input ports, the clock trees' dummy loads and buffers left without a
  load)."

# whole design
puts $out "Whole design"
puts $out "------------"
puts $out ""
set rows {}
foreach session $sessions {
  lassign [split $session _] mode corner
  set f $facts($session)
  lappend rows [list $mode $corner [signed [dict get $f setup_wns]] [signed [dict get $f setup_tns]] \
    [signed [dict get $f hold_wns]] [signed [dict get $f hold_tns]]]
}
puts $out [table {mode corner "setup WNS (ps)" "setup TNS (ps)" "hold WNS (ps)" "hold TNS (ps)"} $rows]
puts $out ""
set gates [dict get $facts(shift_SS) moved_gates]
paragraph $out "In the shift mode test_mode holds the SE pin of every clock gate at 1, and
  OpenSTA then passes no rising clock edge through the gate. SE of each of the
  $gates gates is therefore moved onto its ENA net for the shift sessions, so
  the registers behind the gates and the scan hops into and out of them are
  timed. Every session fails on negative setup or hold slack, on logic that
  check_setup finds unclocked or unconstrained, and on a register clock pin
  that a clock reaches without both edges."
if {[llength $failed]} {
  paragraph $out "Sessions that fail:"
  foreach session $failed {
    foreach failure $failures($session) { paragraph $out "- $session: $failure" "  " }
  }
} else {
  paragraph $out "Every session passes."
}
paragraph $out "The twenty worst setup and hold paths of each session are in
  ``$timing_dir/MODE_CORNER/setup.rpt`` and ``hold.rpt``."

# bus segments
puts $out "Bus segments"
puts $out "------------"
puts $out ""
paragraph $out "Each segment runs between the registers of two stations. The ends column
  gives the end registers that the segment's paths reach, against those that
  the RTL has. The named registers are those of the worst setup path at SS in
  the functional mode. Slacks are in ps."
set rows {}
set short {}
foreach segment $order {
  lassign $segments(func_SS,$segment) name bits expected setup_slack setup_start setup_end hold_slack
  if {$bits != $expected} { lappend short "``$segment`` ($bits of $expected)" }
  lappend rows [list $segment $bits/$expected [signed $setup_slack] [signed $hold_slack] \
    [signed [lindex $segments(func_FF,$segment) 6]] ``$setup_start`` ``$setup_end``]
}
puts $out [table {segment ends "setup SS" "hold SS" "hold FF" "start register" "end register"} $rows]
puts $out ""
if {[llength $short]} {
  paragraph $out "Segments whose end registers differ from the RTL's: [join $short {, }]."
}
paragraph $out "In the shift mode the same segments are timed against the 10 ns test
  clock. Their worst figures:"
set rows {}
foreach corner {SS FF} {
  set setup {}
  set hold {}
  foreach segment $order {
    lappend setup [lindex $segments(shift_$corner,$segment) 3]
    lappend hold [lindex $segments(shift_$corner,$segment) 6]
  }
  lappend rows [list shift $corner [signed [worst $setup]] [signed [worst $hold]]]
}
puts $out [table {mode corner "worst setup (ps)" "worst hold (ps)"} $rows]
puts $out ""

# layers and repeaters
puts $out "Layers, repeaters and feedthroughs"
puts $out "----------------------------------"
puts $out ""
set feedthrough_paths 0
dict for {key value} $main {
  if {[string match feedthrough_paths_* $key]} { incr feedthrough_paths $value }
}
if {$layers_file ne ""} {
  foreach row [lrange [read_tsv $layers_file] 1 end] {
    switch [lindex $row 0] {
      feedthroughs { set feedthrough_wires [lindex $row 1] }
      database { set database [lindex $row 1] }
      default { set layers([lindex $row 0]) [concat [lrange $row 0 1] [lrange $row 3 4] [lrange $row 5 13]] }
    }
  }
  set rows [lmap segment $order { set layers($segment) }]
  paragraph $out "Wire lengths (um) and repeaters of the top's nets on each segment, read
    from ``$database`` by ``scripts/bus_layers.tcl``. A repeater
    is a buffer or inverter of the top, and the depth is the most repeaters that
    one bit passes."
  puts $out [table {segment bits repeaters depth M1 M2 M3 M4 M5 M6 M7 total longest} $rows]
  puts $out ""
  paragraph $out "Partition outputs wired to partition inputs without a register of the
    top: $feedthrough_wires. Paths that enter a partition and leave it without a
    register, in flat timing: $feedthrough_paths."
} else {
  paragraph $out "Wire lengths per layer and repeaters are not measured in this run,
    because they need the top's routed database. Paths that enter a partition
    and leave it without a register, in flat timing: $feedthrough_paths."
}

# what this run leaves out
puts $out "Not checked"
puts $out "-----------"
puts $out ""
set gaps {}
switch $kind {
  placed {
    lappend gaps "Clock trees, routing and extraction: the clocks are ideal and the wires are estimated from placement."
  }
  routed {
    lappend gaps "The sign-off extraction: the parasitics are the flow's own, and the sign-off command extracts each level again."
  }
}
if {$layers_file eq ""} { lappend gaps "Wire lengths per layer and repeaters of the routed top." }
if {[llength $short]} {
  lappend gaps "The registers of the segments named above that the paths do not reach."
}
lappend gaps "Paths through the SRAMs rest on their typical view with a 10% derate and are estimates."
foreach gap $gaps {
  paragraph $out "- $gap" "  "
}
close $out

if {[llength $failed]} {
  foreach session $failed { puts "FAIL: $session: [join $failures($session) {; }]" }
  exit 1
}
puts "flat timing: every session passes"
