# Shift-mode hold ECO

# Repair hold in the shift mode on the database of the functional ECO
set eco_mode shift
source [file join [file dirname [info script]] eco.tcl]
