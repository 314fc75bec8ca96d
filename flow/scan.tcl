# SCAN FLOPS
# The kit's scan flop SDFH has only QN, like the DFFHQN it replaces, so the
# function is kept. Along a chain every flop inverts, so the shifted pattern
# alternates in polarity from one flop to the next.

proc scan_twin {master_name} {
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} $master_name -> base suffix]} {
        return ""
    }
    if {![dict exists $::scan_twin_map $base]} {
        return ""
    }
    return "[dict get $::scan_twin_map $base]$suffix"
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        fail "no library cell $name"
    }
    return $master
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [[block] makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# swapMaster refuses a master with more pins, so the flop is rebuilt under
# its own name with the same connections.
proc replace_master {inst master} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set twin [odb::dbInst_create [block] $master ${name}_scan]
    odb::dbInst_destroy $inst
    $twin rename $name
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    return $twin
}

# Each flop's SI takes its own QN until the chains are stitched. A single tie
# net to every SI would pull all flops together in global placement.
proc scan_swap_flops {} {
    set scan_enable [port_net scan_en]
    set swapped 0
    foreach inst [[block] getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set flop [replace_master $inst [find_master $twin]]
        connect_pin $flop SE $scan_enable
        connect_pin $flop SI [output_net $flop QN]
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
}

# CLOCK DOMAINS
# A flop's domain is the port found by walking back from its clock pin
# through clock gates, buffers and inverters.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set iterm [$cell findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# CHAIN ORDER
# Flops go in columns from west to east, up one column and down the next,
# so that a chain enters on the west edge and leaves on the east.
proc serpentine {insts column_width} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

proc chain_sizes {total chains} {
    set sizes {}
    for {set k 0} {$k < $chains} {incr k} {
        lappend sizes [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
    }
    return $sizes
}

proc new_cell {master_name name x y} {
    set inst [odb::dbInst_create [block] [find_master $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The RTL ties every scan_out low. The tie, and a buffer that synthesis may
# have put after it, are removed once they drive nothing, and the port is
# driven from the chain's last flop through a buffer of its own.
proc remove_if_unused {cell} {
    set inputs {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $cell
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            remove_if_unused [$driver getInst]
        }
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

proc drive_scan_out {index tail} {
    set port scan_out\[$index\]
    set net [port_net $port]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set cell [$iterm getInst]
            $iterm disconnect
            remove_if_unused $cell
        }
    }
    lassign [$tail getLocation] x y
    set buffer [new_cell $::scan_out_buffer scan_out_buffer_$index $x $y]
    connect_pin $buffer A [output_net $tail QN]
    connect_pin $buffer Y $net
}

proc scan_stitch_chains {} {
    set clk_flops {}
    set hclk_flops {}
    foreach inst [[block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        switch -- [clock_root $inst] {
            clk     { lappend clk_flops $inst }
            hclk    { lappend hclk_flops $inst }
            default { fail "scan flop [$inst getName] has no clock from a port" }
        }
    }
    set total [expr {[llength $clk_flops] + [llength $hclk_flops]}]
    set sizes [chain_sizes $total $::scan_chains]
    set last [expr {$::scan_chains - 1}]
    if {[llength $hclk_flops] >= [lindex $sizes $last]} {
        fail "hclk flops do not fit in one chain"
    }

    # Bands by height, south to north. The north chain starts with the hclk
    # flops of the bus port, which lies under the north pins.
    set by_height {}
    foreach inst $clk_flops {
        lappend by_height [list [lindex [$inst getLocation] 1] $inst]
    }
    set by_height [lmap item [lsort -integer -index 0 $by_height] {lindex $item 1}]
    set column_width [dbu $::scan_column_width]
    set start 0
    for {set k 0} {$k < $::scan_chains} {incr k} {
        set count [lindex $sizes $k]
        if {$k == $last} {
            set count [expr {$count - [llength $hclk_flops]}]
        }
        set band [lrange $by_height $start [expr {$start + $count - 1}]]
        incr start $count
        set chain($k) [serpentine $band $column_width]
    }
    set head_order [serpentine $hclk_flops $column_width]

    for {set k 0} {$k < $::scan_chains} {incr k} {
        set order $chain($k)

        # No chain may end on the first flop of a synchronizer.
        set tail [expr {[llength $order] - 1}]
        while {$tail > 0 && [string match $::sync_first_stage [[lindex $order $tail] getName]]} {
            incr tail -1
        }
        set moved [lindex $order $tail]
        set order [lreplace $order $tail $tail]
        lappend order $moved

        set previous [port_net scan_in\[$k\]]
        if {$k == $last && [llength $head_order] > 0} {
            foreach inst $head_order {
                connect_pin $inst SI $previous
                set previous [output_net $inst QN]
            }
            # The lockup latch is transparent while hclk is low, so the first
            # clk flop samples the last hclk flop's value of the previous edge.
            set head_tail [lindex $head_order end]
            lassign [$head_tail getLocation] x y
            set lockup [new_cell $::lockup_master scan_lockup_$k $x $y]
            connect_pin $lockup CLK [[$head_tail findITerm CLK] getNet]
            connect_pin $lockup D $previous
            set previous [output_net $lockup Q]
        }
        foreach inst $order {
            connect_pin $inst SI $previous
            set previous [output_net $inst QN]
        }
        drive_scan_out $k [lindex $order end]
        set length [llength $order]
        if {$k == $last} {
            incr length [llength $head_order]
        }
        puts "scan: chain $k has $length flops"
        set ::scan_chain_length($k) $length
    }
    puts "scan: [llength $hclk_flops] hclk flops at the head of chain $last, lockup latch scan_lockup_$last"
}

# SCAN ENABLE TREE
# Sinks are split by location into groups of at most scan_enable_fanout, each
# driven by a buffer at its centre, level by level up to the port.
proc split_by_location {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_by_location [lrange $sorted $half end] $limit]]
}

proc scan_buffer_enable {} {
    set root [port_net scan_en]
    set sinks {}
    foreach iterm [$root getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set level 0
    set count 0
    while {[llength $sinks] > $::scan_enable_fanout} {
        set drivers {}
        foreach group [split_by_location $sinks $::scan_enable_fanout] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
            set buffer [new_cell $::scan_buffer scan_enable_buffer_${level}_$count $x $y]
            set net [odb::dbNet_create [block] scan_enable_${level}_$count]
            connect_pin $buffer Y $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            connect_pin $buffer A $root
            lappend drivers [list [$buffer findITerm A] $x $y]
            incr count
        }
        set sinks $drivers
        incr level
    }
    puts "scan: scan_en tree of $count buffers in $level levels"
}
