source flow/common.tcl
load_libraries
read_db $build/$::env(ODB)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves every register
# behind a gate unclocked in shift mode. In this session only, SE is moved onto the ENA net, so
# the gate passes the clock and its gating check stays timed.
if {$::env(MODE) eq "shift"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [[$inst findITerm ENA] getNet]
    [$inst findITerm SE] disconnect
    if {$enable ne "NULL"} { [$inst findITerm SE] connect $enable }
  }
}

read_constraints $::env(MODE)
check_constraints $::env(MODE)
