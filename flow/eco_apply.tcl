# Make the ECO's threshold swaps on the routed database and write it. This session extracts
# nothing, so the router's patch wires stay in the database.
source [file join [file dirname [info script]] load.tcl]

read_db $build/8_route.odb
set block [ord::get_db_block]
set handle [open $build/reports/eco_swaps.txt]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set count 0
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  # Split on blanks, since list parsing would drop the backslashes of escaped names
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    error "eco_apply: unparsed line in eco_swaps.txt: $line"
  }
  lassign $fields name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "eco_apply: $name is [[$inst getMaster] getName], not $from"
  }
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL"} {
    error "eco_apply: no master $to"
  }
  $inst swapMaster $master
  incr count
}
write_db $build/8_eco.odb
puts "eco_apply: $count threshold swaps made, 8_eco.odb written"
