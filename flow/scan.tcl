proc scan_twin {master_name} {
    set twins {
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
        sg13g2_dfrbp_1 sg13g2_sdfrbp_1
        sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    }
    if {[dict exists $twins $master_name]} {
        return [dict get $twins $master_name]
    }
    return ""
}

# each flip-flop becomes its scan twin under the same name, with the scan enable on SCE
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped for their scan twins"
}

# the port that clocks a pin, through clock gates and buffers
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inputs {}
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        set clock [[$driver getInst] findITerm CLK]
        if {$clock ne "NULL"} {
            set inputs [list $clock]
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Chains are stitched by location: the flip-flops of each clock run in a serpentine over rows of
# stripe_height and are cut into that clock's chains of equal length. A synchroniser's first stage
# feeds only its second stage, which follows it in the chain, so no chain ends on a first stage.
proc scan_stitch {clock_chains stripe_height chain_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bottom [[$block getCoreArea] yMin]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set followers {}
    set units {}
    foreach inst $flops {
        set unit [list $inst]
        if {[string match *sync_meta* [$inst getName]]} {
            set second {}
            foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                    lappend second [$iterm getInst]
                }
            }
            if {[llength $second] != 1} {
                error "scan: synchroniser [$inst getName] drives [llength $second] second stages"
            }
            lappend unit [lindex $second 0]
            dict set followers [[lindex $second 0] getName] 1
        }
        lappend units $unit
    }

    set by_clock {}
    foreach unit $units {
        if {[dict exists $followers [[lindex $unit 0] getName]]} {
            continue
        }
        set clocks {}
        foreach inst $unit {
            lappend clocks [scan_clock_root [$inst findITerm CLK]]
        }
        set clock [lindex $clocks 0]
        if {![dict exists $clock_chains $clock] || [llength [lsort -unique $clocks]] != 1} {
            error "scan: [[lindex $unit 0] getName] is clocked by '$clocks', which has no chain"
        }
        lassign [[lindex $unit 0] getLocation] x y
        set stripe [expr {int(($y - $bottom) / ($stripe_height * $dbu))}]
        set along [expr {$stripe % 2 ? -$x : $x}]
        dict lappend by_clock $clock [list $stripe $along $unit]
    }

    set report [open $chain_file w]
    dict for {clock indexes} $clock_chains {
        set order {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_clock $clock]]] {
            lappend order [lindex $entry 2]
        }
        set total 0
        foreach unit $order {
            incr total [llength $unit]
        }
        set count [llength $indexes]
        set done 0
        set position 0
        foreach index $indexes {
            incr position
            set share [expr {($total * $position + $count - 1) / $count}]
            set chain {}
            while {[llength $order] && ($done < $share || $position == $count)} {
                foreach inst [lindex $order 0] {
                    lappend chain $inst
                    incr done
                }
                set order [lrange $order 1 end]
            }
            scan_connect $chain scan_in\[$index\] scan_out\[$index\]
            puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $chain]"
            foreach inst $chain {
                puts $report [$inst getName]
            }
            puts "scan: chain $index on $clock, [llength $chain] flip-flops"
        }
    }
    close $report
}

# one chain from its scan-in port through the flip-flops to its scan-out port
proc scan_connect {chain in_port out_port} {
    set block [ord::get_db_block]
    set in_bterm [$block findBTerm $in_port]
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $in_port]
        $in_bterm connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName].scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }

    # the scan output is tied low until stitched: its tie cell goes once nothing else uses it
    set out_bterm [$block findBTerm $out_port]
    set tied [$out_bterm getNet]
    $out_bterm disconnect
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tie [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads && [info exists tie]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    $out_bterm connect $previous
}
