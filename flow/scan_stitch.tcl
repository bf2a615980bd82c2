# Chains are stitched by location on the globally placed design. Each scan flop's SI takes the
# previous element's QN, so every flop inverts the chain. A DLLx1 lockup latch, transparent while
# its clock is low, ends every chain and every change of clock root, which gives the next element
# half a period of hold against clock skew. Partitions' chains join the top's through their
# scan_in and scan_out pins. The chains are written to scan_chains.json for the shift simulation.

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

proc scan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_net "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock root of a register: its CLK net, followed back through clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm CLK] getNet]
  }
  return [$net getName]
}

# Serpentine order inside a stripe: bands of rows from south to north, alternately west to east
# and east to west.
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Flops split into stripes of equal count from west to east.
proc stripes {flops count} {
  set keyed [lmap flop $flops {list [lindex [center $flop] 0] $flop}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set result {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

proc lockup_latch {name after} {
  set block [ord::get_db_block]
  regexp {_ASAP7_75t_(\w+)$} [[$after getMaster] getName] -> vt
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt] $name]
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $after QN]
  lassign [center $after] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

proc move_to_port {inst port} {
  set block [ord::get_db_block]
  set pins [[$block findBTerm $port] getBPins]
  if {[llength $pins] == 0} { error "$port has no pin to place [$inst getName] by" }
  set pin [[lindex $pins 0] getBBox]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  puts "[$inst getName] placed by $port at [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] um"
}

# Loads left without a driver's purpose are removed, back to the tie cell.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} return
    set input "NULL"
    if {[string match BUF* $master]} { set input [[$driver findITerm A] getNet] }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} { remove_dead_drivers $old }
}

# Names are written as the Verilog netlist spells them, without the database's escapes.
proc json_name {inst} {
  return [string map {\\ {} \" \\\"} [$inst getName]]
}

# chain elements
# An element is a list: kind, instance, and for a partition its chain and flop count.
proc stitch_chain {index elements} {
  global chain_report
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set records {}
  set previous ""
  foreach element $elements {
    lassign $element kind inst partition_chain partition_flops
    switch $kind {
      flop {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $inst QN]
        incr flops
        lappend records "{\"instance\": \"[json_name $inst]\", \"kind\": \"flop\"}"
      }
      latch {
        # the latch sits at the flop before it
        set latch [lockup_latch "scan_lockup_${index}_[llength $records]" $previous]
        set net [scan_net "[$latch getName]_q"]
        [$latch findITerm Q] connect $net
        lappend records "{\"instance\": \"[json_name $latch]\", \"kind\": \"latch\"}"
      }
      partition {
        set input [$inst findITerm "scan_in\[$partition_chain\]"]
        $input disconnect
        $input connect $net
        set net [output_net $inst "scan_out\[$partition_chain\]"]
        incr flops $partition_flops
        lappend records "{\"instance\": \"[json_name $inst]\", \"kind\": \"partition\", \"chain\": $partition_chain, \"flops\": $partition_flops}"
      }
    }
    set previous $inst
  }
  # Where SCAN_LATCH_AT_PORT is 1, a latch that ends the chain goes to the scan_out pin: the
  # half period ahead of it takes the wire across the block, and the path from it to the port
  # keeps only the pin's buffer. Elsewhere it stays by the chain's last flop.
  global setting
  if {$kind eq "latch" && [info exists setting(SCAN_LATCH_AT_PORT)] && $setting(SCAN_LATCH_AT_PORT)} {
    move_to_port $latch "scan_out\[$index\]"
  }
  drive_port "scan_out\[$index\]" $net
  lappend chain_report "    {\"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"flops\": $flops,\n     \"elements\": \[\n      [join $records ",\n      "]\]}"
  puts "scan chain $index: $flops flops, [llength $records] elements"
  return $flops
}

# the design's own flops by clock root
set own_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} { error "[$inst getName]: falling-edge scan flops have no chain plan" }
  if {[string match SDFH* $master]} { lappend own_flops $inst }
}
set roots [dict create]
foreach flop $own_flops { dict lappend roots [clock_root $flop] $flop }
dict for {root flops} $roots { puts "clock root $root: [llength $flops] scan flops" }

set chain_count $setting(SCAN_CHAINS)
set band [expr {round($setting(SCAN_BAND) * $unit)}]
set chain_report {}
set chain_elements [lrepeat $chain_count {}]

# partitions' chains, and the share of own flops that evens the chains out
set partition_flops [lrepeat $chain_count 0]
if {[info exists setting(SCAN_PARTITION_CHAINS)]} {
  package require json
  set partition_chain_flops [dict create]
  foreach partition $setting(PARTITIONS) {
    set file [open $partition_build/$partition/scan_chains.json]
    set chains [dict get [json::json2dict [read $file]] chains]
    close $file
    foreach chain $chains {
      regexp {\[(\d+)\]} [dict get $chain scan_in] -> index
      dict set partition_chain_flops $partition $index [dict get $chain flops]
    }
  }
  foreach {instance partition_chain chain} $setting(SCAN_PARTITION_CHAINS) {
    set inst [$block findInst $instance]
    set master [[$inst getMaster] getName]
    set flops [dict get $partition_chain_flops $master $partition_chain]
    lset chain_elements $chain [concat [lindex $chain_elements $chain] [list [list partition $inst $partition_chain $flops]]]
    lset partition_flops $chain [expr {[lindex $partition_flops $chain] + $flops}]
  }
}
set total [expr {[llength $own_flops] + [tcl::mathop::+ {*}$partition_flops]}]
set quota {}
set spare 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [expr {max(0, $total / $chain_count - [lindex $partition_flops $chain])}]
  lappend quota $share
  incr spare $share
}

# own flops, one clock root after another, in stripes; a latch closes each root's run
set ordered {}
dict for {root flops} $roots {
  foreach stripe [stripes $flops $chain_count] { lappend ordered {*}[serpentine $stripe $band] }
  lappend ordered "root_end"
}
set own_count [llength $own_flops]
set position 0
set own_elements [lrepeat $chain_count {}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set take [expr {$spare ? round(double([lindex $quota $chain]) * $own_count / $spare) : $own_count / $chain_count}]
  if {$chain == $chain_count - 1} { set take $own_count }
  set elements {}
  set last_kind ""
  while {$take > 0 && $position < [llength $ordered]} {
    set item [lindex $ordered $position]
    incr position
    if {$item eq "root_end"} {
      if {$last_kind eq "flop"} { lappend elements [list latch ""] ; set last_kind latch }
      continue
    }
    lappend elements [list flop $item]
    set last_kind flop
    incr take -1
    incr own_count -1
  }
  if {$last_kind eq "flop"} { lappend elements [list latch ""] }
  if {$spare} { set spare [expr {$spare - [lindex $quota $chain]}] }
  lset own_elements $chain $elements
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  stitch_chain $chain [concat [lindex $own_elements $chain] [lindex $chain_elements $chain]]
}

set file [open $build/scan_chains.json w]
puts $file "{\"design\": \"$setting(DESIGN)\", \"chains\": \[\n[join $chain_report ",\n"]\n\]}"
close $file
