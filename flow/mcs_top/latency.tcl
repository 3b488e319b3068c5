# ===========================================================================
# latency.tcl
# Clock latency of the top with partition insertion delay
# ===========================================================================

# Earliest and latest rising-edge latency of each clock at each corner,
# printed and added to the stage's record. The partitions' clock pins count
# with the insertion delay of their timing views, so the skew is that
# between the top's registers and the partitions' own.
proc report_top_latency {stage record} {
    set channel [open $record a]
    foreach corner $::env(TIMING_CORNERS) {
        with_output_to_variable text {report_clock_latency -include_internal_latency -corner $corner -digits 3}
        set clock ""
        foreach text_line [split $text "\n"] {
            if {[regexp {^Clock (\S+)$} $text_line -> name]} {
                set clock $name
            } elseif {$clock ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $text_line -> early late]} {
                set line [format "%-16s latency %-5s %-8s %6.3f to %6.3f  skew %6.3f" $stage $corner $clock \
                              $early $late [expr {$late - $early}]]
                puts "timing: $line"
                puts $channel $line
                set clock ""
            }
        }
    }
    close $channel
}
