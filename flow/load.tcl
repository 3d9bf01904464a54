# OpenROAD stage setup
source [file join [file dirname [info script]] platform.tcl]

set build $::env(FLOW_BUILD)
file mkdir $build/reports
set_thread_count 8

# Read the slow-corner Liberty: LVT and SLVT cells and the typical-only SRAM views
proc read_slow_libraries {} {
  global macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs L SS] [cell_libs SL SS] $macro_libs] {
    read_liberty $lib
  }
}

# Read the technology, both cell flavours and the SRAM abstracts
proc read_physical_libraries {} {
  global tech_lef lvt_lef slvt_lef macro_lefs
  read_lef $tech_lef
  read_lef $lvt_lef
  read_lef $slvt_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Keep the platform's barred cells out of repair, and SLVT out unless asked for
proc set_repair_dont_use {allow_slvt} {
  global platform_dont_use
  set_dont_use $platform_dont_use
  if {$allow_slvt} {
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $platform_dont_use
  } else {
    set_dont_use *_ASAP7_75t_SL
  }
}

# Read a mode's constraints and stop on any name that matches nothing
proc read_constraints {mode} {
  utl::teeStringBegin
  set failed [catch {read_sdc constraints/olbia_spe_$mode.sdc} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $mode: $message"
  }
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $output]
  if {$warnings > 0} {
    error "constraints: $mode: $warnings STA warnings while reading, each is a name that matches nothing or an ignored constraint"
  }
  puts "constraints: $mode read cleanly"
}

# Wire parasitics estimated from the platform's layer values
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Convert microns to database units and back
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
proc microns {units} {
  return [expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Add to each fence the cells that repair created under its instances, and every other unfenced
# cell that lies inside it, such as a buffer on a wire that crosses it. Detailed placement keeps
# unfenced cells out of a fence and would otherwise move them tens of microns.
proc join_fences {} {
  global fences
  set block [ord::get_db_block]
  set by_name 0
  set by_place 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set joined ""
    dict for {fence pattern} $fences {
      if {[string match $pattern $name]} {
        set joined $fence
        incr by_name
        break
      }
    }
    if {$joined eq ""} {
      # Clamp to the core first: a port buffer starts on its pin, outside the rows
      lassign [$inst getLocation] x y
      set core [$block getCoreArea]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
      dict for {fence pattern} $fences {
        set box [lindex [[$block findRegion $fence] getBoundaries] 0]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set joined $fence
          incr by_place
          break
        }
      }
    }
    if {$joined ne ""} {
      [$block findGroup $joined] addInst $inst
    }
  }
  puts "region: $by_name new cells joined their fences by name and $by_place by place"
}
