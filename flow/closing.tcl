source [file join [file dirname [info script]] common.tcl]

# Cells that an ECO adds are named after it (ECO_NAME), so that its stages and
# checks can tell them apart.
set eco_prefix "[expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]_"

# LIBRARIES BY CORNER
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lef [concat [list $::tech_lef] $::cell_lefs] {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

proc read_corner_stage {name} {
    read_corner_libraries
    read_db [file join $::layout_dir $name.odb]
}

# Any warning while the SDC is read means a constraint that matched nothing or
# could not be applied, and stops the stage. STA-1122 is left out: the fast
# XOR and XNOR cells carry arcs that their slow twins lack, and the timer
# reports them when it first links the corners, which falls in the SDC read.
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::func_sdc
    }
    tee -variable sdc_log [list read_sdc $sdc]
    set warnings [regexp -all -line {^\[WARNING (?!STA-1122)} $sdc_log]
    if {$warnings > 0 || [regexp -line {^\[ERROR} $sdc_log]} {
        fail "$warnings warnings while reading $sdc"
    }
}

proc setup_layout_session {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $::layer_rc_m8
    set_layer_rc -layer M9 -resistance $::layer_rc_m9
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    apply_padding
}

# PADDING
# The same cells as at placement: flops and latches, full adders, XORs and
# AOI or OAI cells with four inputs. It is set again in every session because
# the padding is not kept in the database.
proc padded_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[regexp {^(AOI|OAI)} $name]} {
                set inputs 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        incr inputs
                    }
                }
                if {$inputs == 4} {
                    lappend masters $name
                }
                continue
            }
            foreach pattern $::padding_patterns {
                if {[string match $pattern $name]} {
                    lappend masters $name
                    break
                }
            }
        }
    }
    return $masters
}

proc apply_padding {} {
    set ::padded [padded_masters]
    set_placement_padding -masters $::padded -left $::padding_sites -right $::padding_sites
}

proc legalize {} {
    set_placement_padding -masters $::padded -left $::padding_sites -right $::padding_sites
    detailed_placement
    optimize_mirroring
    tee -quiet -variable placement_log check_placement
    if {[regexp -line {^\[ERROR} $placement_log]} {
        puts $placement_log
        fail "placement is not legal"
    }
}

# THRESHOLD VOLTAGE SHARE
proc check_vt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match $::slvt_pattern [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {double($slvt) / $cells}]
    puts [format "vt: %d of %d cells are SLVT (%.1f%%, limit %.0f%%)" $slvt $cells \
        [expr {100 * $share}] [expr {100 * $::slvt_share_limit}]]
    if {$share > $::slvt_share_limit} {
        fail "SLVT share over its limit"
    }
}

# SCAN-ENABLE TREE
# The tree is built by location at placement with its own fan-out bound. The
# repairs would take its buffers out on the functional netlist, where scan_en is
# a constant, so they are held from every repair after placement.
proc hold_scan_enable_tree {} {
    set buffers [get_cells -quiet scan_enable_buffer_*]
    if {[llength $buffers] == 0} {
        fail "no scan-enable buffers to hold"
    }
    set_dont_touch $buffers
    puts "scan enable: [llength $buffers] tree buffers held from repair"
}

# SCAN-INPUT HOLD
# Every hold repair before routing, on the placement estimate and on global
# routes, leaves the scan inputs to the repair on extracted wires, which adds a
# cell only where the routed design misses hold. The paths from a flop to its
# chain neighbour are short, and the estimates before routing misjudge them
# both ways: on release 1.4's final database 1,224 of the product's and 1,440 of
# the grade's scan-input hold cells came from the repair on global routes,
# where sign-off needed 122 and 336 of them.
proc leave_scan_input_hold {} {
    set pins [get_pins -quiet */SI]
    if {[llength $pins] == 0} {
        fail "no scan inputs to leave to the routed repair"
    }
    set_false_path -hold -to $pins
    puts "scan inputs: hold on [llength $pins] pins left to the repair on extracted wires"
}

# REPORTS
proc report_stage {stage} {
    puts "$stage:"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    foreach corner {slow fast} {
        puts "$stage, $corner corner, setup:"
        report_check_types -max_delay -scenes $corner -digits 1
        puts "$stage, $corner corner, hold:"
        report_check_types -min_delay -scenes $corner -digits 1
    }
    report_design_area
    check_vt_share
}

# CLOCK TRUNKS
# Nets of the clocks from their ports down to the last buffer level: every
# clock net that drives no register or macro clock pin. Clock gates belong to
# the trunk, so the nets into and out of them are trunk nets too.
proc clock_trunk_nets {ports} {
    set trunks {}
    foreach port $ports {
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
                if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
                    set next [[$inst findITerm Y] getNet]
                } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set next [[$inst findITerm GCLK] getNet]
                } else {
                    set registers 1
                    continue
                }
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
            if {!$registers} {
                lappend trunks $net
            }
        }
    }
    return $trunks
}

# The -clock range of set_routing_layers covers only the nets that reach no
# clock pin, and the router counts a clock gate's pin as one, so the nets
# around the gates would route below M6. The router's own per-net layer
# command, which stands in the tool folder, holds every trunk net to M6 and M7.
proc hold_trunks_to_layers {} {
    set ::trunk_nets [clock_trunk_nets $::clock_ports]
    if {![info exists ::env(TRUNK_LAYER_HOOK)] || ![file exists $::env(TRUNK_LAYER_HOOK)]} {
        fail "no hook that holds the clock trunks to $::clock_layers (TRUNK_LAYER_HOOK)"
    }
    source $::env(TRUNK_LAYER_HOOK)
    puts "clock trunks: [llength $::trunk_nets] nets held to $::clock_layers"
}
