# SPARE CELLS
# Groups of unused cells on a grid over the core, for changes made later in the
# metal layers alone. Each group stands in one row: tie-low cell first, then the
# gates, the flops and the tie-high cell. The gates' inputs and each flop's D
# are on the group's tie-low net, and the gates' outputs are left open. A spare
# flop is a scan flop on its clock port's net, so the tree builder balances it
# in as a sink and the chains take it in. Names are spare_g<NN>_<kind>_<n>.

proc spare_listed {master_name} {
    foreach pattern $::padding_patterns {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return [regexp {^(AOI|OAI)22} $master_name]
}

# Kind, master and count of a group, in row order
proc spare_group_mix {bus} {
    set mix {}
    foreach {kind master count bus_count} $::spare_mix {
        set n [expr {$bus ? $bus_count : $count}]
        if {$n > 0} {
            lappend mix [list $kind $master $n]
        }
    }
    return $mix
}

# Cells of a group in row order, each with its offset from the group's west
# edge. A listed cell gets free sites of its own on each side, since the
# placer's check pads each cell apart and two padded neighbours need two.
proc spare_group_layout {bus} {
    set pad [expr {$::padding_sites * [dbu $::site_width]}]
    set cells {}
    set x 0
    foreach item [spare_group_mix $bus] {
        lassign $item kind master_name count
        set master [find_master $master_name]
        set listed [spare_listed $master_name]
        for {set n 0} {$n < $count} {incr n} {
            if {$listed} {
                incr x $pad
            }
            lappend cells [list $kind $n $master $x]
            incr x [$master getWidth]
            if {$listed} {
                incr x $pad
            }
        }
    }
    return [list $cells $x]
}

# FREE ROW SPANS
# Per row, the stretches that no placed instance, blockage or keep-out covers.
# With fill_is_free, fillers count as free, for a database that is filled.
proc spare_free_spans {fill_is_free} {
    set covers [dict create]
    set rows {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
    }
    set boxes {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        if {$fill_is_free && [[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        lappend boxes [$inst getBBox]
    }
    foreach blockage [[block] getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    set spans {}
    foreach row $rows {
        lassign $row y x0 x1 orient y1
        set taken {}
        foreach box $boxes {
            if {[$box yMin] < $y1 && [$box yMax] > $y && [$box xMin] < $x1 && [$box xMax] > $x0} {
                lappend taken [list [$box xMin] [$box xMax]]
            }
        }
        lassign $::keepout kx0 ky0 kx1 ky1
        if {$y < [dbu $ky1] && $y1 > [dbu $ky0]} {
            lappend taken [list [dbu $kx0] [dbu $kx1]]
        }
        set cursor $x0
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span a b
            if {$a > $cursor} {
                lappend spans [list $y $cursor [expr {min($a, $x1)}] $orient $x0]
            }
            set cursor [expr {max($cursor, $b)}]
        }
        if {$cursor < $x1} {
            lappend spans [list $y $cursor $x1 $orient $x0]
        }
    }
    return $spans
}

# The free place nearest to a point, by the Manhattan distance of the group's
# centre, a site from each end of its span and on the site grid
proc spare_find_place {spans_name x y width} {
    upvar $spans_name spans
    set site [dbu $::site_width]
    set half_row [expr {[dbu $::row_height] / 2}]
    set best ""
    set best_distance 0
    set index 0
    foreach span $spans {
        lassign $span row_y a b orient origin
        set low [expr {$a + $site}]
        set high [expr {$b - $site - $width}]
        if {$high >= $low} {
            set left [expr {min(max($x - $width / 2, $low), $high)}]
            set left [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
            if {$left <= $high} {
                set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $half_row - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $index $left $row_y $orient]
                    set best_distance $distance
                }
            }
        }
        incr index
    }
    if {$best eq ""} {
        fail "spares: no free span of [microns $width] um"
    }
    lassign $best index left row_y orient
    lassign [lindex $spans $index] row_y a b orient origin
    set right [expr {$left + $width}]
    set spans [lreplace $spans $index $index \
        [list $row_y $a $left $orient $origin] [list $row_y $right $b $orient $origin]]
    return [list $left $row_y $orient $best_distance]
}

# GRID
# Points at the centres of an even grid over the core. The groups in the top
# row under the bus port's pins take the larger mix and an hclk flop.
proc spare_grid_points {} {
    lassign $::spare_grid columns rows
    set core [[block] getCoreArea]
    set pitch_x [expr {double([$core dx]) / $columns}]
    set pitch_y [expr {double([$core dy]) / $rows}]
    set bus_low ""
    set bus_high ""
    foreach bterm [[block] getBTerms] {
        if {![string match $::spare_bus_pins [$bterm getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set bus_low [expr {$bus_low eq "" ? [$box xMin] : min($bus_low, [$box xMin])}]
        set bus_high [expr {$bus_high eq "" ? [$box xMax] : max($bus_high, [$box xMax])}]
    }
    if {$bus_low eq ""} {
        fail "spares: no port matches $::spare_bus_pins"
    }
    set points {}
    set number 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
            set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
            set west [expr {[$core xMin] + $column * $pitch_x}]
            set east [expr {$west + $pitch_x}]
            set bus [expr {$row == $rows - 1 && $west < $bus_high && $east > $bus_low}]
            lappend points [list [format "g%02d" $number] $x $y $bus]
            incr number
        }
    }
    return $points
}

# PLACEMENT AND TIES
proc spare_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "spares: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
}

proc spare_place_group {spans_name group x y bus} {
    upvar $spans_name spans
    lassign [spare_group_layout $bus] cells width
    lassign [spare_find_place spans $x $y $width] left row_y orient distance
    set low [odb::dbNet_create [block] spare_${group}_low]
    set scan_enable [port_net scan_en]
    set flops {}
    foreach cell $cells {
        lassign $cell kind n master offset
        set inst [odb::dbInst_create [block] $master spare_${group}_${kind}_$n]
        $inst setOrient $orient
        $inst setLocation [expr {$left + $offset}] $row_y
        $inst setPlacementStatus FIRM
        set master_name [$master getName]
        if {[string match TIELO* $master_name]} {
            spare_connect $inst L $low
            $inst setDoNotTouch 1
        } elseif {[string match TIEHI* $master_name]} {
            $inst setDoNotTouch 1
        } elseif {[string match SDF* $master_name]} {
            spare_connect $inst D $low
            spare_connect $inst SE $scan_enable
            spare_connect $inst CLK [port_net [expr {$kind eq "hflop" ? "hclk" : "clk"}]]
            spare_connect $inst SI [output_net $inst QN]
            lappend flops $inst
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            $inst setDoNotTouch 1
        }
    }
    # Held from the repairs once connected: the database refuses new pins on a
    # held net.
    $low setDoNotTouch 1
    set ::spare_last_group [list [expr {$left + $width / 2}] [expr {$row_y + [dbu $::row_height] / 2}] [expr {$width / 2}]]
    puts [format "spares: %s%s at (%.2f %.2f), %.2f um wide, %d cells, %.1f um from its grid point" \
        $group [expr {$bus ? " (bus port)" : ""}] [microns $left] [microns $row_y] [microns $width] \
        [llength $cells] [microns $distance]]
    return $flops
}

# REACH
# Points along the rows, each with the distance to the farthest cell of the
# nearest group: Manhattan between centres plus half the group's width.
proc spare_row_samples {} {
    set step [dbu $::spare_sample_step]
    set row_step [expr {max(1, int(round($::spare_sample_step / $::row_height)))}]
    lassign [lmap value $::keepout {dbu $value}] kx0 ky0 kx1 ky1
    set samples {}
    set index 0
    foreach row [[block] getRows] {
        if {$index % $row_step == 0} {
            set box [$row getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
                if {$x < $kx0 || $x > $kx1 || $y < $ky0 || $y > $ky1} {
                    lappend samples [list $x $y]
                }
            }
        }
        incr index
    }
    return $samples
}

proc spare_worst_sample {samples groups} {
    set worst ""
    set worst_distance -1
    foreach sample $samples {
        lassign $sample x y
        set nearest ""
        foreach group $groups {
            lassign $group gx gy half
            set distance [expr {abs($gx - $x) + abs($gy - $y) + $half}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst_distance} {
            set worst $sample
            set worst_distance $nearest
        }
    }
    return [list $worst $worst_distance]
}

# All groups of the grid, and then one more group at a time on the row point
# farthest from every group until each point lies within the aim. The groups
# that the grid puts on a bank or the keep-out stand off it, which is what
# leaves points out of reach. With only, the named grid groups alone.
proc spare_insert {fill_is_free {only {}}} {
    set spans [spare_free_spans $fill_is_free]
    set flops {}
    set placed {}
    set number 0
    foreach point [spare_grid_points] {
        lassign $point group x y bus
        incr number
        if {[llength $only] > 0 && $group ni $only} {
            continue
        }
        lappend flops {*}[spare_place_group spans $group $x $y $bus]
        lappend placed $::spare_last_group
    }
    if {[llength $only] == 0} {
        set samples [spare_row_samples]
        set aim [dbu $::spare_reach_aim]
        while {1} {
            lassign [spare_worst_sample $samples $placed] sample distance
            puts [format "spares: farthest row point %.1f um from a group's farthest cell" [microns $distance]]
            if {$distance <= $aim} {
                break
            }
            lassign $sample x y
            lappend flops {*}[spare_place_group spans [format "g%02d" $number] $x $y 0]
            lappend placed $::spare_last_group
            incr number
        }
    }
    puts "spares: [llength $placed] groups, [llength $flops] spare flops"
    return $flops
}
