source [file join [file dirname [info script]] closing.tcl]

read_corner_stage 3_place
read_constraints
setup_layout_session

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers around them. Their clock pins are taken off the clock
# while the tree is built and hung on the register tree afterwards.
set sram_clocks {}
foreach sram [macros_of $sram_master *] {
    set iterm [$sram findITerm $sram_clock_pin]
    lappend sram_clocks $sram [$iterm getNet]
    $iterm disconnect
}

# CLOCK TREES
# The trunks are priced on M6 and M7, where they will be routed. Non-default
# rules are left off to keep the M6 and M7 tracks between the reserved ones
# for the trunks themselves.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

# REGISTER LEAVES
# Nets below the given one through tree buffers that drive register clock
# pins, with the driver's location and the count of inversions on the way.
proc is_tree_cell {master_name} {
    return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

proc register_leaves {root} {
    set leaves {}
    set queue [list [list $root 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inversions
        set drives_registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[is_tree_cell $master_name]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inversions + [string match *INV* $master_name]}]]
                }
            } elseif {[regexp {^(SDF|DFF)} $master_name]} {
                set drives_registers 1
            }
        }
        if {$drives_registers} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lassign [[$driver getInst] getLocation] x y
                lappend leaves [list $net $x $y $inversions]
            }
        }
    }
    return $leaves
}

# Each SRAM gets a buffer of its own beside the nearest leaf driver of its
# clock that is not inverted, fed from the same net. The SRAM is then clocked
# at the depth of the registers around it without loading their leaf.
set leaves_of [dict create]
set count 0
foreach {sram net} $sram_clocks {
    set net_name [$net getName]
    if {![dict exists $leaves_of $net_name]} {
        dict set leaves_of $net_name [register_leaves $net]
    }
    set iterm [$sram findITerm $sram_clock_pin]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves_of $net_name] {
        lassign $leaf leaf_net x y inversions
        if {$inversions % 2} {
            continue
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no register leaf of $net_name for [$sram getName]"
    }
    set driver [[$best getFirstOutput] getInst]
    set buffer [odb::dbInst_create [block] [$driver getMaster] sram_clock_buffer_$count]
    set macro_box [$sram getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - [[$driver getMaster] getWidth] - [dbu 1.0]}]
    } else {
        set x [expr {[$macro_box xMax] + [dbu 1.0]}]
    }
    $buffer setLocation $x [expr {min($pin_y, [$macro_box yMax])}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create [block] sram_clock_$count]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    incr count
    puts [format "sram clock: %s on %s beside %s, %.1f um away" [$sram getName] [$buffer getName] \
        [$driver getName] [microns $best_distance]]
}
connect_supplies

legalize
write_stage 4_1_cts
