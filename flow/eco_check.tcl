# Post-route timing check
# Extract the database that the ECO wrote and report one mode on it. Nothing is written.
set eco_mode $::env(ECO_MODE)
set eco_check 1
source [file join [file dirname [info script]] eco.tcl]
