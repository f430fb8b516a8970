source [file join [file dirname [info script]] read.tcl]
set out $::env(HANDOFF_DIR)

read_def $::env(HANDOFF_DEF)

# NETLIST
# Fill and tap cells have no function and no timing view, so the netlist leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/erx.v

# SUPPLY PINS
# The supply pins of the layout are its M9 straps. The M8 straps of the same mesh join them as
# further pin shapes, so that the abstract shows the whole mesh above M7 as supply.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set count 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m8} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            $pin setPlacementStatus FIRM
            incr count
        }
    }
    if {!$count} {
        error "$name has no M8 strap"
    }
    puts "$name: $count M8 straps added to its pin"
}

# ABSTRACT
# Every layer that carries shapes is blocked over the whole die. The M8 and M9 blockages and
# those of the implant layers are taken out afterwards, since those layers hold only the supply.
write_abstract_lef -bloat_occupied_layers $out/erx.raw.lef
