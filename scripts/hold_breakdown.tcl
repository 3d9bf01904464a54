# Break down the hold buffers of a stage, one database a session:
#   HOLD_DATABASE   a database with hold buffers (cells named hold*): the pins at the ends and starts
#                   of their chains
#   SLACK_DATABASE  a database before hold repair: hold slack over both corners on the scan flops' pins,
#                   on placement estimates with the scan enable free
# Run from the repository: openroad -no_init -exit scripts/hold_breakdown.tcl
source flow/load.tcl
source flow/settings.tcl
source flow/corners.tcl

proc is_hold {inst} { return [string match "hold*" [$inst getName]] }
proc pin_class {inst pin} {
  set master [[$inst getMaster] getName]
  if {[string match "fakeram*" $master]} { return "SRAM/[regsub {\[.*} $pin {}]" }
  return "[regsub {x[0-9p]+f?_ASAP7.*} $master {}]/$pin"
}

if {[info exists ::env(HOLD_DATABASE)]} {
read_db $::env(HOLD_DATABASE)
set buffers 0
array set ends {}
array set starts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_hold $inst]} continue
  incr buffers
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "" || [$iterm isOutputSignal] == [$iterm isInputSignal]} continue
    if {[$iterm isOutputSignal]} {
      # The sinks of the buffer that are not hold buffers end a chain
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![is_hold [$sink getInst]]} {
          set key [pin_class [$sink getInst] [[$sink getMTerm] getName]]
          incr ends($key)
        }
      }
    } else {
      # A driver that is not a hold buffer starts a chain
      set found 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set found 1
          if {![is_hold [$driver getInst]]} {
            incr starts([pin_class [$driver getInst] [[$driver getMTerm] getName]])
          }
        }
      }
      if {!$found} {
        foreach bterm [$net getBTerms] { incr starts(port/[regsub {\[.*} [$bterm getName] {}]) }
      }
    }
  }
}
if {$buffers == 0} { error "hold_breakdown: no hold buffer in $::env(HOLD_DATABASE)" }
puts "hold_breakdown: $buffers hold buffers in $::env(HOLD_DATABASE)"
foreach key [lsort [array names ends]] { puts [format "hold_breakdown: chain end   %-24s %6d" $key $ends($key)] }
foreach key [lsort [array names starts]] { puts [format "hold_breakdown: chain start %-24s %6d" $key $starts($key)] }

} elseif {[info exists ::env(SLACK_DATABASE)]} {
read_db $::env(SLACK_DATABASE)
read_corner_libraries
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set ::clock_tree_built 1
read_constraints func
set_tree_parasitics
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set bins {-20 -12 -8 -4 0 4 8 12 20}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  foreach pin {SI D SE} {
    set slack [get_property [get_pins [$inst getName]/$pin] slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    incr total($pin)
    foreach bin $bins { if {$slack < $bin} { incr below($pin,$bin) } }
  }
}
foreach pin {SI D SE} {
  if {![info exists total($pin)]} { error "hold_breakdown: no timed $pin pin" }
  set line "hold_breakdown: $pin pins $total($pin), hold slack under"
  foreach bin $bins { append line " ${bin}ps:[expr {[info exists below($pin,$bin)] ? $below($pin,$bin) : 0}]" }
  puts $line
}
} else {
  error "hold_breakdown: set HOLD_DATABASE or SLACK_DATABASE"
}
