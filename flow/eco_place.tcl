source [file join [file dirname [info script]] closing.tcl]

# The start is release 1.0's final database, read from its own layout folder.
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
setup_layout_session
hold_trunks_to_layers

set start_cells [dict create]
foreach inst [[block] getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# PATCH COMMANDS
proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        fail "patch: no net $name"
    }
    return $net
}

proc eco_new_net {name} {
    if {[[block] findNet $name] ne "NULL"} {
        fail "patch: net $name exists already"
    }
    odb::dbNet_create [block] $name
}

proc eco_new_cell {name master_name connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "patch: no cell $master_name"
    }
    set inst [odb::dbInst_create [block] $master $name]
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "patch: $master_name has no pin $pin"
        }
        $iterm connect [find_net $net_name]
    }
    lappend ::eco_new_cells $inst
}

# The port's net is made where the start left the port open.
proc eco_input_buffer {port net_name name master_name} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "patch: no port $port"
    }
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create [block] $port]
        $bterm connect $port_net
    }
    foreach iterm [$port_net getITerms] {
        fail "patch: port $port drives [[$iterm getInst] getName] already"
    }
    eco_new_net $net_name
    eco_new_cell $name $master_name [list A $port Y $net_name]
}

proc eco_move_pin {inst_name pin net_name} {
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "patch: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net_name]
}

proc eco_remove_cell {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        fail "patch: no cell $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
            fail "patch: $name still drives [$net getName]"
        }
    }
    lappend ::eco_removed_cells $name
    odb::dbInst_destroy $inst
}

# PATCH
# The fillers are listed before they go, so that the finish can put back each
# one whose sites stay free under its own name.
set filler_list [open [file join $layout_dir 7_1_eco_fillers.txt] w]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        puts $filler_list [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
}
close $filler_list
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)
connect_supplies

# Nets that the removal left with no pin go too.
set empty_nets 0
foreach net [[block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr empty_nets
    }
}
puts "patch: [llength $eco_new_cells] cells added, [llength $eco_removed_cells] removed, $empty_nets empty nets removed"

# NEW CELLS
# Each new cell starts at the mean of the placed pins it connects to, in a few
# passes so that cells that connect only to new cells follow their neighbours.
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $eco_new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $start_cells [$other_inst getName]] || [dict exists $placed [$other_inst getName]]} {
                    set box [$other_inst getBBox]
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $eco_new_cells {
    if {![dict exists $placed [$inst getName]]} {
        fail "patch: [$inst getName] connects to no placed cell"
    }
}

# Cells of the start are locked while the patch is placed and repaired, so
# that only new cells move. The repair moves cells too, dont_touch or not.
# Mirroring is left out, since it would turn cells of the start.
proc lock_start_cells {} {
    set ::locked {}
    foreach inst [[block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}

proc unlock_start_cells {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
}

proc legalize_new_cells {} {
    set_placement_padding -masters $::padded -left $::padding_sites -right $::padding_sites
    detailed_placement
    tee -quiet -variable placement_log check_placement
    if {[regexp -line {^\[ERROR} $placement_log]} {
        puts $placement_log
        fail "placement is not legal"
    }
}
lock_start_cells
legalize_new_cells

# ROUTES OF THE TOUCHED NETS
foreach name $eco_touched_nets {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [file join $layout_dir 7_1_eco_congestion.rpt]

# TIMING REPAIR
# Only the patch may change: every cell and net of the start is held.
estimate_parasitics -global_routing
report_stage "7_1_eco before repair"
set touched [dict create]
foreach name $eco_touched_nets {
    dict set touched $name 1
}
set held_cells [lmap inst [[block] getInsts] {
    expr {[dict exists $start_cells [$inst getName]] ? [$inst getName] : [continue]}
}]
set held_nets [lmap net [[block] getNets] {
    expr {[$net isSpecial] || [dict exists $touched [$net getName]] ? [continue] : [$net getName]}
}]
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize_new_cells
global_route -end_incremental -congestion_report_file [file join $layout_dir 7_1_eco_congestion.rpt]
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
unlock_start_cells

estimate_parasitics -global_routing
report_stage "7_1_eco"
report_checks -path_delay max -digits 1 -through [get_pins ${eco_prefix}*/*] -group_path_count 3
report_checks -path_delay min -digits 1 -scenes fast -through [get_pins ${eco_prefix}*/*] -group_path_count 3

# Cells that the repair added take the patch's prefix too.
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![string match ${eco_prefix}* $name]} {
        $inst rename ${eco_prefix}$name
    }
}

# CHANGE COUNT
set added 0
set resized 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
        puts "resized: $name"
    } elseif {[lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
        fail "$name moved from [lindex [dict get $start_cells $name] 1] to [$inst getLocation]"
    }
}
puts "eco: $added cells added, [llength $eco_removed_cells] removed, $resized resized"
write_stage 7_1_eco
