source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

# SPARE TRIAL
# A few spare groups put into a copy of a released final database, so that
# the sign-off checks can be read on spares before the layout depends on them.
# The groups go where only fill stands. The tree and the chains exist already,
# so each spare flop hangs on the nearest leaf of its clock that passes no clock
# gate, joins a chain after the nearest chain flop, and takes the nearest
# scan-enable leaf. The new nets alone are routed, and the fill is put back.
read_corner_libraries
read_db $::env(TRIAL_START)
set ::clock_tree_built 1
read_constraints
setup_layout_session
hold_trunks_to_layers

set start_cells [dict create]
foreach inst [[block] getInsts] {
    dict set start_cells [$inst getName] 1
}

# FILL
set fillers {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
}
set spans [spare_free_spans 1]
remove_fillers
global_route -start_incremental

# GROUPS
set flops {}
foreach point [spare_grid_points] {
    lassign $point group x y bus
    if {$group in $::env(TRIAL_GROUPS)} {
        lappend flops {*}[spare_place_group spans $group $x $y $bus]
    }
}

# CLOCK LEAVES THAT PASS NO GATE
proc ungated_leaves {port} {
    set leaves {}
    set queue [list [[[block] findBTerm $port] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKBUF|HB)} $master_name]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master_name]} {
                set registers 1
            }
        }
        if {$registers && [$net getFirstOutput] ne "NULL"} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc nearest {inst candidates} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach item $candidates {
        lassign $item object cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $object
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc driver_places {nets} {
    return [lmap net $nets {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        list $net $x $y
    }]
}

set leaves(clk) [driver_places [ungated_leaves clk]]
set leaves(hclk) [driver_places [ungated_leaves hclk]]
set enable_leaves [driver_places [lmap inst [get_cells scan_enable_buffer_0_*] {
    [[[block] findInst [get_full_name $inst]] findITerm Y] getNet
}]]

# Chain flops whose QN drives the next flop's SI with no cell between
set links {}
set roots [dict create]
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match $::sync_first_stage [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend links [list [list $inst $iterm] $x $y]
            dict set roots $inst [clock_root $inst]
            break
        }
    }
}

set touched {}
foreach flop $flops {
    set port [expr {[string match *_hflop_* [$flop getName]] ? "hclk" : "clk"}]
    lassign [nearest $flop $leaves($port)] leaf distance
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $leaf
    lappend touched $leaf
    puts [format "trial: %s clocked from %s, %.1f um" [$flop getName] [$leaf getName] [microns $distance]]

    set open_leaves [lmap leaf $enable_leaves {
        expr {[[lindex $leaf 0] getITermCount] <= $::scan_enable_fanout ? $leaf : [continue]}
    }]
    lassign [nearest $flop $open_leaves] enable distance
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $enable
    lappend touched $enable

    set candidates [lmap link $links {
        expr {[dict get $roots [lindex $link 0 0]] eq $port ? $link : [continue]}
    }]
    lassign [nearest $flop $candidates] pair distance
    lassign $pair previous next_si
    set links [lmap link $links {expr {[lindex $link 0 0] eq $previous ? [continue] : $link}}]
    set chain_net [[$previous findITerm QN] getNet]
    set own [[$flop findITerm QN] getNet]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $chain_net
    $next_si disconnect
    $next_si connect $own
    lappend touched $chain_net
    puts [format "trial: %s joins the chain after %s, before %s" [$flop getName] [$previous getName] \
        [[$next_si getInst] getName]]
}
connect_supplies

foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [file join $layout_dir trial_congestion.rpt]

# DETAILED ROUTE
set drc_report [file join $layout_dir trial_route_drc.rpt]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_report -droute_end_iter $detail_route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
tee -variable check_log [list detailed_route -check_only -output_drc $drc_report -verbose 1]
if {![regexp {Number of violations = (\d+)} $check_log -> violations]} {
    fail "the router's check gave no count of violations"
}
puts "router: $violations violations"

# FILL BACK
set taken [dict create]
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span left box_right
            if {$x < $box_right && $right > $left} {
                set free 0
                break
            }
        }
    }
    if {$free} {
        set inst [odb::dbInst_create [block] $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}
filler_placement -prefix spare_trial_FILLER_ $filler_masters
connect_supplies
check_supplies
tee -quiet -variable placement_log {check_placement -verbose}
if {[regexp -line {^\[ERROR} $placement_log]} {
    puts $placement_log
    fail "placement is not legal after fill"
}
puts "fill: $restored fillers restored"
if {$violations > 0} {
    write_db [file join $layout_dir trial_unclean.odb]
    fail "$violations routing violations, see $drc_report"
}
write_stage trial
write_verilog [file join $layout_dir trial.v]
