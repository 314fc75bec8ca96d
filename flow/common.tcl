source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}

set_thread_count $thread_count

proc read_libraries {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs] {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_stage {name} {
    read_libraries
    read_db [file join $::layout_dir $name.odb]
}

proc write_stage {name} {
    file mkdir $::layout_dir
    write_db [file join $::layout_dir $name.odb]
    write_def [file join $::layout_dir $name.def]
}

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc block {} {
    return [ord::get_db_block]
}

proc tech_layer {name} {
    return [[ord::get_db_tech] findLayer $name]
}

proc macros_of {master pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Every fifth track of a layer, counted from its first track
proc reserved_tracks {layer_name} {
    set layer [tech_layer $layer_name]
    set grid [[block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    set reserved {}
    for {set i 0} {$i < [llength $positions]} {incr i $::reserved_track_step} {
        lappend reserved [lindex $positions $i]
    }
    return $reserved
}

# Centre of the first VDD strap on M9, in microns from the core's west edge.
# It lies midway between two reserved M7 tracks, and the strap pitch and the
# VSS shift are multiples of the reserved pitch, so every strap does.
proc vdd_strap_offset {} {
    lassign [reserved_tracks M7] first second
    set pitch [expr {$second - $first}]
    set core_x [[[block] getCoreArea] xMin]
    set phase [expr {(($first + $pitch / 2 - $core_x) % $pitch + $pitch) % $pitch}]
    return [microns [expr {$phase + 3 * $pitch}]]
}

# Supply pins of every instance, taps and new buffers included
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}

proc check_supplies {} {
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open > 0} {
        fail "$open supply pins are not on a supply net"
    }
    puts "supply pins: all connected"
}
