# Make the ECO's threshold swaps on the routed database and write it. This session extracts
# nothing, so the router's patch wires stay in the database.
source [file join [file dirname [info script]] load.tcl]

# The first pass swaps on the routed block, the second (ECO_PASS=2) on the block that
# eco_hold.tcl routed again
set input $build/8_route.odb
set swaps_file eco_swaps.txt
if {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) == 2} {
  set input $build/8_eco.odb
  set swaps_file eco_swaps_trim.txt
}
read_db $input
set block [ord::get_db_block]
set handle [open $build/reports/$swaps_file]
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
    error "eco_apply: unparsed line in $swaps_file: $line"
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
puts "eco_apply: $count threshold swaps from $swaps_file made on [file tail $input], 8_eco.odb written"
