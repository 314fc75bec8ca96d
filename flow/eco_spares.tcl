source [file join [file dirname [info script]] closing.tcl]

# METAL-ONLY CHANGE ON SPARE CELLS
# The change's gates (ECO_GATES) are mapped onto the nearest free spares of
# their kinds, which are connected by metal alone: no cell is added, removed,
# moved or resized, and the fill stays. Only the nets that the change touches
# lose their wires and are routed again.
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
setup_layout_session
hold_trunks_to_layers

set start_cells [dict create]
foreach inst [[block] getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FREE SPARES
# A spare is free while every input is on its group's tie-low net and its
# output drives nothing.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] > 1} {
            return 0
        }
    }
    return 1
}

proc free_spares {kind} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[regexp "^spare_g\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]] && [spare_is_free $inst]} {
            lappend found $inst
        }
    }
    return $found
}

# NETS
# A port is taken after its input buffer, where it has one, so that the port
# keeps a single load.
proc eco_net {name} {
    if {[dict exists $::eco_outputs $name]} {
        return [dict get $::eco_outputs $name]
    }
    set bterm [[block] findBTerm $name]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        return $net
    }
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        fail "eco: no net or port $name"
    }
    return $net
}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# The place a gate should sit: the mean of its inputs' drivers, and of the
# loads that it will take over
proc anchor {nets {loads {}}} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [centre [$driver getInst]] x y
        } else {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc take_spare {kind x y} {
    set best ""
    set best_distance 0
    foreach inst [free_spares $kind] {
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "eco: no free spare of kind $kind"
    }
    return [list $best $best_distance]
}

# CHANGE COMMANDS
# eco_gate NAME KIND INPUTS: the gate's output net is NAME, and INPUTS go to
# the spare's inputs in pin order.
set eco_outputs [dict create]
set touched [dict create]
set used {}

proc eco_gate {name kind inputs {loads {}}} {
    set nets [lmap input $inputs {eco_net $input}]
    lassign [anchor $nets $loads] x y
    lassign [take_spare $kind $x $y] inst distance
    set tie ""
    $inst setDoNotTouch 0
    set pins [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $pins] != [llength $nets]} {
        fail "eco: $kind has [llength $pins] inputs, $name gives [llength $nets]"
    }
    foreach iterm $pins net $nets {
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
    $tie setDoNotTouch 1
    touch $tie
    set output [odb::dbNet_create [block] ${::eco_prefix}$name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    touch $output
    dict set ::eco_outputs $name $output
    $inst setDoNotTouch 1
    lappend ::used [list $name $inst $distance]
    puts [format "eco: %s on %s (%s), %.1f um from the mean of its connections" $name [$inst getName] \
        [[$inst getMaster] getName] [microns $distance]]
    return $inst
}

# eco_move_loads FROM TO: every load of FROM's net (after its port buffer)
# moves to the net of gate TO.
proc eco_move_loads {from to} {
    set net [eco_net $from]
    set target [dict get $::eco_outputs $to]
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
            $iterm disconnect
            $iterm connect $target
            incr moved
        }
    }
    touch $net
    puts "eco: $moved loads of [$net getName] moved to [$target getName]"
}

proc eco_loads {from} {
    set net [eco_net $from]
    return [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]
}

# CHANGE
global_route -start_incremental
source $::env(ECO_GATES)

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [file join $layout_dir 7_1_eco_congestion.rpt]

# RECORD
set cells_file [open [file join $layout_dir 7_1_eco_cells.txt] w]
foreach item $used {
    lassign $item name inst distance
    puts $cells_file [format "%s %s %s %.2f" $name [$inst getName] [[$inst getMaster] getName] [microns $distance]]
}
close $cells_file
set nets_file [open [file join $layout_dir 7_1_eco_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
    puts $nets_file $name
}
close $nets_file
close [open [file join $layout_dir 7_1_eco_fillers.txt] w]

# No cell of the start may have changed.
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        fail "eco: $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        fail "eco: $name changed from [dict get $start_cells $name]"
    }
}
if {[llength [[block] getInsts]] != [dict size $start_cells]} {
    fail "eco: cells were removed"
}
puts "eco: [llength $used] spares used, [dict size $touched] nets touched, no cell added, removed, moved or resized"

estimate_parasitics -global_routing
report_stage "7_1_eco"
set eco_pins [concat {*}[lmap item $used {get_pins -of_objects [get_cells [[lindex $item 1] getName]]}]]
report_checks -path_delay max -digits 1 -through $eco_pins -group_path_count 3
report_checks -path_delay min -digits 1 -scenes fast -through $eco_pins -group_path_count 3
write_stage 7_1_eco
