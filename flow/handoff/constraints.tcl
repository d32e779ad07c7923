# Tile constraints for the parent, each mode at one corner, with the port budgets set
# against the clock pin
#   with TILE_DIR, PART_VIEWS, CORNER and OUT_DIR in the environment

source flow/tile/settings.tcl
source flow/common/design.tcl
source flow/handoff/port_slack.tcl

set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set corner $::env(CORNER)
file mkdir $out_dir

read_asap7_liberty $platform_dir $vt_flavours {} $corner
read_liberty $::env(PART_VIEWS)/${partition_master}_$corner.lib
read_db $tile_dir/6_final.odb
set_asap7_rc $platform_dir
read_spef $tile_dir/6_final.spef

# The functional constraints as the tile's own timing reads them, with the data ports'
# drivers and the clock pins as ideal edges (port_slack.tcl says why)
set ::clock_tree_built 1
read_sdc_ideal_clock_pins constraints/rt_tile/func.sdc $out_dir $clock_pin_slew_ps
set_propagated_clock [all_clocks]

# Reference arrivals
# Each port budget counts from the clock arrival at one register of the tile, the one
# nearest the mean arrival of its clock. The parent reads no pin inside the tile, so the
# exported constraints carry that arrival as a number, early and late at this corner.
proc reference_arrival {clock} {
    set words [at_mean_arrival $clock]
    set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return [list [get_full_name $pin] $early $late]
}
set arrivals [dict create]
set out [open $out_dir/${design_top}_${corner}_arrivals.tsv w]
puts $out "clock\treference_pin\tearly_ps\tlate_ps"
foreach clock {clk hclk} {
    lassign [reference_arrival $clock] pin early late
    dict set arrivals $clock [list $early $late]
    puts $out "$clock\t$pin\t$early\t$late"
}
close $out

# Constraints for the parent, each mode at this corner
# The project's sourced files are written in, and the sign-off command's SDC procedures,
# which only find the reference register, are left out. Every delay set against a
# reference register is set against the clock pin instead: input delays add the
# register's arrival (late for max, early for min), output delays take it off (early
# for max, late for min).
proc inline_sdc {path} {
    set in [open $path]
    set lines {}
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
            if {[string match constraints/* $file]} {
                lappend lines {*}[inline_sdc $file]
            }
            continue
        }
        lappend lines $line
    }
    close $in
    return $lines
}

# Statements on pins, cells or nets inside the tile are the tile's own business (case
# analysis on its clamps, say) and are left out, with a count in the header.
proc parent_sdc {mode corner arrivals path} {
    set references {}
    set lines {}
    set inside 0
    foreach line [inline_sdc constraints/rt_tile/$mode.sdc] {
        if {[regexp {\\\s*$} $line]} {
            error "$mode: a statement continued over lines, which the export cannot read: $line"
        }
        if {![string match #* [string trim $line]] && [regexp {get_pins|get_cells|get_nets|all_registers} $line]} {
            incr inside
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
            dict set references $variable $clock
            lappend lines "set $variable {-clock $clock}"
            continue
        }
        if {[regexp {^(\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+)(\S+)(.*)$} $line -> head kind variable side value tail]
            && [dict exists $references $variable]} {
            lassign [dict get $arrivals [dict get $references $variable]] early late
            set delay [switch $kind,$side {
                input,max {expr {$value + $late}}
                input,min {expr {$value + $early}}
                output,max {expr {$value - $early}}
                output,min {expr {$value - $late}}
            }]
            lappend lines [format "%s%.1f%s" $head $delay $tail]
            continue
        }
        if {[string match *at_mean_arrival* $line]
            || [regexp {\{\*\}\$(\w+)} $line -> variable] && [dict exists $references $variable]} {
            error "$mode: a reference arrival that the export cannot rewrite: $line"
        }
        lappend lines $line
    }
    set text [drivers_without_clocks [string trim [join $lines \n]] "$mode constraints"]
    set out [open $path w]
    puts $out "# rt_tile, $mode mode, $corner corner: tile ports only"
    puts $out "# Port delays count from the clock edge at the tile's clock pins. The registers that the"
    puts $out "# tile's own budgets count from sit [join [lmap {clock times} $arrivals {format "%s %.1f to %.1f ps" $clock {*}$times}] {, }]"
    puts $out "# after it, early to late, with an edge of $::clock_pin_slew_ps ps at the pins. The clock pins"
    puts $out "# are the parent's clock tree's to drive, so the driver of the budgets skips them."
    if {$inside} {
        puts $out "# $inside statements on objects inside the tile are left out."
    }
    puts $out $text
    close $out
}
foreach mode {func shift off} {
    parent_sdc $mode $corner $arrivals $out_dir/${design_top}_${mode}_$corner.sdc
}
