# Run-time copies of the SRAM Liberty views without internal power (tclsh)
#
# The kit's fakeram and fakeregfile views charge a fixed energy on every clock edge
# whatever the enable, which would add about 35 mW a partition to the power and drop
# runs on top of the read powers that the sign-off configuration adds per macro.
# Timing, leakage and pins are copied unchanged.

lassign $argv out_dir
set libs [lrange $argv 1 end]
file mkdir $out_dir

foreach lib $libs {
    set in [open $lib]
    set text [read $in]
    close $in

    set kept ""
    set removed 0
    set start 0
    while {[regexp -indices -start $start {internal_power\s*\(\s*\)\s*\{} $text match]} {
        lassign $match group_start body_start
        append kept [string range $text $start [expr {$group_start - 1}]]
        set depth 1
        set index [expr {$body_start + 1}]
        while {$depth > 0} {
            switch -- [string index $text $index] {
                "\{" { incr depth }
                "\}" { incr depth -1 }
                "" { error "$lib: unbalanced internal_power group" }
            }
            incr index
        }
        set start $index
        incr removed
    }
    append kept [string range $text $start end]

    if {$removed == 0} {
        error "$lib: no internal_power group found"
    }
    set target [file join $out_dir [file tail $lib]]
    set out [open $target w]
    puts -nonewline $out $kept
    close $out
    puts "[file tail $lib]: $removed internal_power groups removed"
}
