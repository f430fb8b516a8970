# EXTRACTION FOR THE HAND-OFF
# The routed DEF is read into a fresh database, as the sign-off run reads it, and extracted with
# the platform's extraction rules and its via resistances. The one RC rule set serves every
# corner, so the slow, typical and fast parasitics are the same file.
source [file join [file dirname [info script]] read.tcl]

read_def $::env(EXTRACT_DEF)

# The platform gives each via's resistance in kilohm in setRC.tcl; the extraction takes the cut
# layer's own resistance in ohm. V9 joins only the supply straps on M8 and M9, and the platform
# gives it none: it takes V8's.
set cuts {}
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        dict set cuts $via [expr {$kohm * 1000.0}]
    }
}
close $rc
if {[dict size $cuts] != 8} {
    error "expected the resistances of V1 to V8 in setRC.tcl, found: $cuts"
}
dict set cuts V9 [dict get $cuts V8]
set tech [ord::get_db_tech]
dict for {via ohm} $cuts {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
        error "no cut layer $via in the technology"
    }
    $layer setResistance $ohm
    puts "cut $via: $ohm ohm"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
