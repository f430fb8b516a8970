source [file join [file dirname [info script]] timing_session.tcl]
set result_file [open $::env(CHECK_OUT) w]
load_design
result corner $::env(CHECK_CORNER)
result clocks [expr {$tree_built ? "propagated" : "ideal"}]

# The SDF holds early and late delays of the corner, with the derates of the SDC.
write_sdf -no_timestamp -digits 4 $::env(CHECK_SDF)
result sdf $::env(CHECK_SDF)
result done
close $result_file
