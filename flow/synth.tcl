# Synthesis of olbia_spe
yosys -import
source [file join [file dirname [info script]] platform.tcl]
package require json

set top olbia_spe
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# Take the RTL file list from design.json
set handle [open design.json]
set rtl_files [dict get [json::json2dict [read $handle]] files]
close $handle
puts "synth: [llength $rtl_files] RTL files"

# ABC maps for delay at the core clock period (ps)
set clock_period_ps 937.5

# Read LVT cells and SRAMs as black boxes
set synth_libs [cell_libs L SS]
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Bar the platform's cells and flops without a scan twin
set dont_use_args {}
foreach pattern [concat $platform_dont_use $no_scan_twin] {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}

# Read the RTL
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $top

# Keep the accumulator banks and the lanes as modules of their own, so that floorplan can fence the
# file by name and check it against the lanes, and so that ABC maps each multiplier lane alone
setattr -mod -set keep_hierarchy 1 spe_acc_bank* spe_lane*

# Keep the synchronizers too, so that their flops carry the instance path and stay out of scan
setattr -mod -set keep_hierarchy 1 spe_sync2* spe_reset_sync*

# Remove dead logic across the kept module boundaries before any register can merge. The lane
# stamps and the cycle count feed only the RTL's latency assertion, which synthesis ignores, but
# they pass through the lanes' and banks' ports; opt_hier cuts the unused ports, so that each
# round frees one more stage of them.
yosys proc
flatten
opt_expr
opt_clean
for {set round 0} {$round < 6} {incr round} {
  opt_hier
  opt_clean
}

# Map the RTL's register arrays to flops first, so that they are kept too
memory -nordff
opt_clean

# Keep every register of the RTL as a flop of its own: equal registers (the two requantizers'
# parameter pipelines) are not merged, so that each RTL register has its partner in the netlist
setattr -set keep 1 t:$*dff* t:$*dlatch*

# Map to generic gates without ABC and without the full-adder map, whose ripple chains are slow in
# ASAP7. State machines keep the RTL's encoding (-nofsm).
synth -top $top -flatten -noabc -nofsm -extra-map +/choices/kogge-stone.v
opt -purge

# Name every flop after the register that it drives, before mapping
splitnets
yosys rename -wire {t:$_*DFF*}

dfflibmap -liberty [lindex $synth_libs 4] {*}$dont_use_args
opt

# Give ABC the platform's driver and load
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script [file join [file dirname [info script]] abc_delay.script] {*}$liberty_args {*}$dont_use_args \
  -D $clock_period_ps -constr $constraints

# Release the flops and remove those that mapping left without a load
setattr -unset keep
opt_clean -purge

# Tidy the netlist
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Check and report
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -top $top {*}$liberty_args
tee -q -o $build/reports/synth_stat.json stat -json -top $top {*}$liberty_args

# List the synchronizer instances for the scan swap
set handle [open $build/synchronizers.txt w]
foreach line [split [tee -q -s result.string select -list $top/t:spe_sync2* $top/t:spe_reset_sync*] "\n"] {
  if {[string match $top/* $line]} {
    puts $handle [string range $line [string length $top/] end]
  }
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Count cells and flops over the whole hierarchy
set handle [open $build/reports/synth_stat.json]
set text [read $handle]
close $handle
set stat [json::json2dict [string range $text [string first "\n\{" $text] end]]
set totals [dict get $stat design]
set cells [dict get $totals num_cells]
set flops 0
dict for {type count} [dict get $totals num_cells_by_type] {
  if {[string match DFF* $type]} {
    incr flops $count
  }
}
set handle [open $build/reports/synth_counts.txt w]
puts $handle "cells $cells"
puts $handle "flops $flops"
puts $handle "area_um2 [dict get $totals area]"
close $handle
puts "synth: $cells cells, $flops flops, [dict get $totals area] um2"
