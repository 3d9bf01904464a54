# Scan flop swap
source [file join [file dirname [info script]] load.tcl]

read_physical_libraries
read_slow_libraries
read_verilog $build/1_synth.v
link_design olbia_spe

set db [ord::get_db]
set block [ord::get_db_block]

# Read the synchronizer instances that synthesis kept apart
set handle [open $build/synchronizers.txt]
set synchronizers [split [string trim [read $handle]] "\n"]
close $handle
puts "scan: [llength $synchronizers] synchronizer instances stay out of the chains"

# Return 1 when an instance lies inside one of the synchronizers
proc in_synchronizer {name} {
  global synchronizers
  set plain [string map {\\ {}} $name]
  foreach prefix $synchronizers {
    if {[string first $prefix/ $plain] == 0} {
      return 1
    }
  }
  return 0
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# Collect the flops to swap in name order, so that tie groups follow register names
set swaps {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match ICG* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} {
    error "scan: [$inst getName] is a $master_name, which has no scan twin"
  }
  if {[in_synchronizer [$inst getName]]} {
    lappend kept [$inst getName]
  } else {
    lappend swaps [list [$inst getName] SDFHx${drive}_ASAP7_75t_$flavour]
  }
}
set swaps [lsort -dictionary -index 0 $swaps]

# Swap each flop for its scan twin, SE on scan_en and SI tied low until the chains are stitched.
# One tie cell serves a group of neighbours by name, which keeps the tie nets short and few.
set tie_master [$db findMaster $tie_low_cell]
set group_size 16
set count 0
foreach swap $swaps {
  lassign $swap name scan_name
  if {$count % $group_size == 0} {
    set group [expr {$count / $group_size}]
    set tie_net [odb::dbNet_create $block scan_tie_${group}_net]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$group]
    [$tie findITerm L] connect $tie_net
  }
  set inst [$block findInst $name]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  incr count
}

# Report the swap
set handle [open $build/reports/scan.txt w]
puts $handle "scan_flops $count"
puts $handle "tie_cells [expr {($count + $group_size - 1) / $group_size}]"
puts $handle "synchronizer_flops [llength $kept]"
foreach name [lsort $kept] {
  puts $handle "  $name"
}
close $handle
puts "scan: $count flops swapped, [llength $kept] synchronizer flops kept"

write_db $build/2_scan.odb
