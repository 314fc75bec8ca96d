source [file join [file dirname [info script]] closing.tcl]

read_corner_stage 3_place
read_constraints
setup_layout_session

# SRAM CLOCK GATES
# Each SRAM is clocked through the gate of its wrapper. The tree builder would
# give the gates a macro tree of their own, clocked well before the registers
# around them, so their clock pins are taken off the clock while the tree is
# built and hung on the register tree afterwards.
set sram_gates {}
foreach sram [macros_of $sram_master *] {
    set gate_net [[$sram findITerm $sram_clock_pin] getNet]
    set driver [$gate_net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        fail "the clock pin of [$sram getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend sram_gates $sram $gate [$gate_clock getNet]
    $gate_clock disconnect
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

# Each gate is fed from a net above the nearest leaf driver of its clock that
# is not inverted, so that the gate and a buffer after it take the place of
# the tree levels below that net. Gate and buffer stand beside the SRAM's clock pin, so the
# buffer drives only the pin, within the slew bound that the gate alone would
# miss.
set leaves_of [dict create]
set count 0
set rail_ends {}
set rail_end_span [dbu [lindex $strap_pitch 1]]
foreach {sram gate net} $sram_gates {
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
    set feed $best
    for {set level 0} {$level < $sram_gate_level} {incr level} {
        set driver [[$feed getFirstOutput] getInst]
        if {![is_tree_cell [[$driver getMaster] getName]]} {
            fail "the tree has fewer than $sram_gate_level levels above $net_name for [$sram getName]"
        }
        set feed [[$driver findITerm A] getNet]
    }
    [$gate findITerm CLK] connect $feed

    set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
    set buffer [odb::dbInst_create [block] $buffer_master sram_clock_buffer_$count]
    set leaf [odb::dbNet_create [block] sram_clock_$count]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf

    set macro_box [$sram getBBox]
    set gate_width [[$gate getMaster] getWidth]
    set buffer_width [$buffer_master getWidth]
    set gap [dbu 1.0]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - $buffer_width - $gap}]
        set gate_x [expr {$buffer_x - $gate_width - $gap}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $gap}]
        set gate_x [expr {$buffer_x + $buffer_width + $gap}]
    }
    set y [expr {min($pin_y, [$macro_box yMax])}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    if {$buffer_x < [$macro_box xMin]} {
        lappend rail_ends [list [expr {[$macro_box xMin] - $rail_end_span}] [$macro_box xMin] $y -1]
    } else {
        lappend rail_ends [list [$macro_box xMax] [expr {[$macro_box xMax] + $rail_end_span}] $y 1]
    }
    incr count
    puts [format "sram clock: %s through %s and %s, fed from %s, %.1f um from leaf %s" [$sram getName] [$gate getName] \
        [$buffer getName] [$feed getName] [microns $best_distance] [$best getName]]
}

# RAIL ENDS
# A rail piece that starts at an SRAM's side is fed only from the first stack of
# each net beyond it, up to a strap pitch away, and the SRAM clock buffer stands
# at that end. A tree buffer on the rows that share its rails there adds its
# current to the same stretch, so it is moved a strap pitch out from the side.
# The buffer's row is taken before legalizing, so two rows either way count.
set row [dbu $row_height]
set moved 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact [concat $clock_buffers $clock_root_buffer] [$master getName]] < 0
        || [string match sram_clock_buffer_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    foreach end $rail_ends {
        lassign $end low high end_y outward
        if {abs($y - $end_y) >= 2 * $row || $x + $width <= $low || $x >= $high} {
            continue
        }
        if {$outward > 0} {
            $inst setLocation $high $y
        } else {
            $inst setLocation [expr {$low - $width}] $y
        }
        incr moved
        puts [format "rail end: %s moved to %.3f um, off the rails of the SRAM clock buffer at %.3f um" \
            [$inst getName] [microns [lindex [$inst getLocation] 0]] [microns $end_y]]
        break
    }
}
puts "rail end: $moved tree buffers moved"

connect_supplies

legalize
write_stage 4_1_cts
