source [file join [file dirname [info script]] read.tcl]
set corner $::env(LIB_CORNER)

read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# Functional mode, without the driving cells of the inputs: the model would otherwise carry the
# clock port's driver in every arc, and the top adds its own.
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# MODEL
# Only this corner's libraries are loaded, so that every arc is this corner's own.
write_timing_model -library_name erx_$corner -cell_name erx $::env(HANDOFF_DIR)/erx_$corner.raw.lib
