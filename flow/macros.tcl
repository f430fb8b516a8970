set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set channel [lindex $::env(MACRO_PLACE_CHANNEL) 0]

# Macros of one master whose names match, in the order of their names (bank 0 first).
proc macros_of {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count $master macros matching $pattern, found [llength $found]"
    }
    return [lsort -dictionary $found]
}

# Manufacturing grid in x, so that macros can abut, and the M4 track grid in y, so that
# their M4 pins land on tracks.
proc snap {value step mode} {
    set steps [expr {$value / $step}]
    switch $mode {
        down { set steps [expr {floor($steps + 1e-6)}] }
        up { set steps [expr {ceil($steps - 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [format %.3f [expr {$steps * $step}]]
}

# Core coordinates in, die coordinates out.
proc put_macro {name x y orientation {x_mode near} {y_mode near}} {
    set die_x [snap [expr {$::core_x + $x}] 0.001 $x_mode]
    set die_y [snap [expr {$::core_y + $y}] 0.048 $y_mode]
    place_macro -macro_name $name -location [list $die_x $die_y] -orientation $orientation -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    return [expr {([[$inst getBBox] xMax] / double($::dbu)) - $::core_x}]
}

# GROUPS
set token_banks [macros_of fakeram_256x64 *u_token_lookup* 8]
set flow_state [concat [macros_of fakeram_256x64 *u_flow_checker*u_state_low* 1] \
    [macros_of fakeram_256x64 *u_flow_checker*u_state_high* 1]]
set eager [concat [macros_of fakeram_256x128 *u_eager_low* 1] [macros_of fakeram_256x128 *u_eager_high* 1]]
set staging [concat [macros_of fakeram7_64x256 *u_stage_low* 1] [macros_of fakeram7_64x256 *u_stage_high* 1]]
set event_queue [concat [macros_of fakeregfile_64x64 *u_queue_low* 1] [macros_of fakeregfile_64x64 *u_queue_high* 1]]
set all_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr all_macros }
}
if {$all_macros != 16} {
    error "expected 16 macros, found $all_macros"
}

set ram_height 42.0
set eager_height 84.0

# EAGER BUFFER
# West column against the north edge, both with their pins east.
set x 0.0
foreach name $eager {
    set right [put_macro $name $x [expr {$core_height - $eager_height}] MY near down]
    set x [expr {$right + $channel}]
}
set eager_right [expr {$x - $channel}]

# TOKEN BANKS
# Four pairs along the north edge, each pair facing a shared channel, with the clock root in
# a channel between the second and third pair.
set x [expr {$eager_right + $channel}]
set token_y [expr {$core_height - $ram_height}]
foreach {left right} $token_banks pair {0 1 2 3} {
    set left_edge [put_macro $left $x $token_y MY up down]
    set x [put_macro $right [expr {$left_edge + $channel}] $token_y R0 up down]
    if {$pair == 1} {
        set clock_gap_x [expr {$core_x + $x + $channel / 2.0}]
        set x [expr {$x + $channel}]
    }
}
if {$x > $core_width} {
    error "the token row ends at [format %.2f $x] um, beyond the core width of [format %.2f $core_width] um"
}

# STAGING BUFFER
# The plan's places scaled to this core. A holds bytes 0 to 31 with its pins east, B bytes 32
# to 63 with its pins west, across the gearbox channel.
set x_scale [expr {$core_width / 245.0}]
set y_scale [expr {$core_height / 153.0}]
lassign $staging stage_a stage_b
set stage_y [expr {38.0 * $y_scale}]
set a_right [put_macro $stage_a [expr {max(54.0 * $x_scale, $eager_right + $channel)}] $stage_y MY up]
set b_right [put_macro $stage_b [expr {$a_right + 28.0}] $stage_y R0 up]

# FLOW STATE
# The pair faces a channel that holds the flow checker's bypass.
lassign $flow_state flow_low flow_high
set flow_y [expr {55.0 * $y_scale}]
set left_edge [put_macro $flow_low [expr {max(160.0 * $x_scale, $b_right + $channel)}] $flow_y MY up]
put_macro $flow_high [expr {$left_edge + $channel}] $flow_y R0 up

# EVENT QUEUE
# A pair against the east edge, facing a channel like the token banks. The plan's two
# macros side by side would leave a channel narrower than the rule.
lassign $event_queue event_low event_high
set pair_width [expr {2 * 8.36 + $channel}]
set left_edge [put_macro $event_low [expr {$core_width - $pair_width - 0.1}] $stage_y MY down]
put_macro $event_high [expr {$left_edge + $channel}] $stage_y R0 up

# CHECKS
# Every macro lies in the core, on the grid, in an allowed orientation, and apart from every
# other macro by nothing or by a full channel.
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
        error "macro $name is placed [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "macro $name is not placed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {$y0 % round(0.048 * $dbu)} {
        error "macro $name is off the M4 track grid"
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
}
set least [expr {round($channel * $dbu)}]
foreach first $boxes {
    lassign $first name_a ax0 ay0 ax1 ay1
    foreach second $boxes {
        lassign $second name_b bx0 by0 bx1 by1
        if {[string compare $name_a $name_b] >= 0} continue
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$gap_x < 0 && $gap_y < 0} {
            error "macros $name_a and $name_b overlap"
        }
        if {$gap_y < 0 && $gap_x > 0 && $gap_x < $least} {
            error "macros $name_a and $name_b leave a channel of [expr {$gap_x / double($dbu)}] um"
        }
        if {$gap_x < 0 && $gap_y > 0 && $gap_y < $least} {
            error "macros $name_a and $name_b leave a channel of [expr {$gap_y / double($dbu)}] um"
        }
    }
}
puts "placed [llength $boxes] macros; clock root channel at x [format %.2f $clock_gap_x] um"
