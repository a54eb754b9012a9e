# Band partition parasitics for the ECO

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract.tcl]
file mkdir $build/eco
read_db $build/6_final.odb
write_corner_parasitics $timing_corners $build/eco/6_final
