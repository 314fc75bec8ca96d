# Environment: DB_FILE, LIB_FILES, SDC_FILE, PLATFORM_DIR, REPORT_FILE, CLOCK_NAME, and
# SPEF_FILE where extracted parasitics exist.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format %.4f [expr {double($value) / $::dbu}]]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set corners {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend corners [microns $x] [microns $y]
}
puts $report "die_polygon $corners"
puts $report "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
puts $report "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
set site [[lindex [$block getRows] 0] getSite]
puts $report "site [microns [$site getWidth]] [microns [$site getHeight]]"

# MASTERS
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[info exists used($name)]} {
        incr used($name)
    } else {
        set used($name) 1
    }
}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                incr inputs
            }
        }
        set count [expr {[info exists used($name)] ? $used($name) : 0}]
        puts $report "master $name [$master getType] [microns [$master getWidth]] [microns [$master getHeight]] $inputs $count"
    }
}

# CELL CENTRES AND SPARE CELLS
# Every standard cell but fill and taps, by its centre. Spare cells also list
# their signal pins: the net, whether a tie cell or a supply holds it, how many
# other terminals it has, and which of those sit on spare cells.
proc centre {inst} {
    set box [$inst getBBox]
    return "[microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]"
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(BLOCK|CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
        continue
    }
    set name [$inst getName]
    if {![string match spare_* $name]} {
        puts $report "cell $name [$master getName] [centre $inst]"
        continue
    }
    puts $report "spare $name [$master getName] [centre $inst]"
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts $report "spare_pin $name [$mterm getName] [$mterm getIoType] - 0 0"
            continue
        }
        set tied [expr {[$net getSigType] in {POWER GROUND}}]
        set terminals [llength [$net getBTerms]]
        set spares {}
        foreach other [$net getITerms] {
            if {[$other getId] == [$iterm getId]} {
                continue
            }
            incr terminals
            set other_inst [$other getInst]
            set other_master [$other_inst getMaster]
            if {[$other_master getType] in {CORE_TIEHIGH CORE_TIELOW} && [[$other getMTerm] getIoType] eq "OUTPUT"} {
                set tied 1
            }
            if {[string match spare_* [$other_inst getName]]} {
                lappend spares [$other_inst getName]
            }
        }
        puts $report "spare_pin $name [$mterm getName] [$mterm getIoType] [$net getName] $tied $terminals [join $spares]"
    }
}

# CLOCK TREE
# Without a tree the clock port's own net reaches the registers and clock gates.
set clock_name $::env(CLOCK_NAME)
set clock_net [[$block findBTerm $clock_name] getNet]
set direct 0
set loads 0
foreach iterm [$clock_net getITerms] {
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master getType] eq "BLOCK"} {
        incr direct
    }
}
puts $report "clock_port_loads $loads $direct"

# CLOCK ARRIVALS
# Slow corner, clocks propagated, without the derates of the SDC: skew and insertion
# delay are judged on the nominal tree, and the derates are left to the timing sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The constraints as the timer read them, for the crossing bounds
set constraints_file [file normalize [file rootname $::env(REPORT_FILE)].sdc]
write_sdc $constraints_file
puts $report "constraints $constraints_file"
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl

proc latest_sink_arrival {clock_name} {
    set latest 0.0
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

# Extracted parasitics reach the timing only through a SPEF file, so they are
# written and read back. A tree timed without its wires reads about a third
# short, so the arrivals must move once the parasitics are in.
set bare_arrival [latest_sink_arrival $clock_name]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    puts $report "parasitics spef"
} else {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        set spef_file [file rootname $::env(REPORT_FILE)].spef
        write_spef $spef_file
        read_spef $spef_file
        puts $report "parasitics extracted"
    } else {
        estimate_parasitics -placement
        puts $report "parasitics placement_estimate"
    }
}
set wired_arrival [latest_sink_arrival $clock_name]
if {abs($wired_arrival - $bare_arrival) < 1e-3} {
    puts "targets: the clock arrivals are the same with and without parasitics ($wired_arrival), so the wires did not reach the timing"
    exit 1
}
puts $report "time_unit [sta::unit_scale time]"
foreach pin [all_registers -clock $clock_name -clock_pins] {
    puts $report "sink [get_full_name $pin] [get_property $pin arrival_max_rise]"
}
puts $report "end"
close $report
