# Scan: flop swap and chain stitching by location, on the database

# Every DFFHQN flop takes its scan twin (SDFH, same drive and flavour), with SE on the
# scan enable. The twin has two more pins, which swapMaster refuses, so the flop is made
# anew under its own name with its nets. SI stays open until the chains are stitched.
proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
            continue
        }
        set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "scan_swap: no scan twin for $name"
        }
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $inst_name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    puts "scan_swap: $swapped flops swapped"
    return $swapped
}

# The clock port that reaches a register's clock pin, through clock gates and buffers
proc scan_clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set iterm [$cell findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$cell findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc scan_output_net {block inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $qn connect $net
    }
    return $net
}

proc scan_port_net {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_net"]
        $bterm connect $net
    }
    return $net
}

# A chain runs north along the west half of its band and back south along the east half,
# so that it starts and ends near the south edge where the scan pins are.
proc scan_order {insts} {
    set located {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 1 $located]
    set half [expr {[llength $located] / 2}]
    set up [lsort -integer -index 2 [lrange $located 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $located $half end]]
    return [lmap item [concat $up $down] {lindex $item 0}]
}

# chains: a dict from clock port to the chain numbers on that clock. Each clock's flops are
# cut into vertical bands of equal count, one per chain, west to east.
proc scan_stitch {chains} {
    set block [ord::get_db_block]
    set by_clock [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
            continue
        }
        dict lappend by_clock [scan_clock_root $inst] $inst
    }
    foreach clock [dict keys $by_clock] {
        if {![dict exists $chains $clock]} {
            error "scan_stitch: [llength [dict get $by_clock $clock]] scan flops on clock '$clock', which has no chain"
        }
    }

    set report {}
    dict for {clock numbers} $chains {
        set flops [dict get $by_clock $clock]
        set flops [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]]
        set flops [lmap item $flops {lindex $item 0}]
        set count [llength $numbers]
        set total [llength $flops]
        for {set band 0} {$band < $count} {incr band} {
            set first [expr {$band * $total / $count}]
            set last [expr {($band + 1) * $total / $count - 1}]
            set chain [lindex $numbers $band]
            set ordered [scan_order [lrange $flops $first $last]]

            set previous [scan_port_net $block "scan_in\[$chain\]"]
            foreach inst $ordered {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $previous
                set previous [scan_output_net $block $inst]
            }

            # The scan output joins the last flop's output net. A tie that drove only scan
            # outputs goes with its net.
            set out [$block findBTerm "scan_out\[$chain\]"]
            set old [$out getNet]
            $out disconnect
            $out connect $previous
            if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
                set loads 0
                foreach iterm [$old getITerms] {
                    if {![$iterm isOutputSignal]} {
                        incr loads
                    }
                }
                if {$loads == 0} {
                    foreach iterm [$old getITerms] {
                        set cell [$iterm getInst]
                        $iterm disconnect
                        if {[regexp {^TIE} [[$cell getMaster] getName]]} {
                            odb::dbInst_destroy $cell
                        }
                    }
                    odb::dbNet_destroy $old
                }
            }
            lappend report [list $chain $clock [llength $ordered]]
        }
    }
    foreach row $report {
        puts "scan_stitch: chain [lindex $row 0] on [lindex $row 1], [lindex $row 2] flops"
    }
    return $report
}
