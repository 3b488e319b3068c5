# ===========================================================================
# enable_slack.tcl
# Slow-corner slack of inferred clock-gate enables
# ===========================================================================

foreach name {SLACK_NETLIST SLACK_RECORD SLACK_TOP SLACK_SDC SLACK_OUT} {
    if {![info exists env($name)] || ($name ni {SLACK_OUT SLACK_TOP} && ![file readable $env($name)])} {
        puts "enable slack: FAIL $name is not set or cannot be read"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
foreach lib $env(SLACK_LIBS) {
    read_liberty $lib
}
read_verilog $env(SLACK_NETLIST)
link_design $env(SLACK_TOP)
read_sdc $env(SLACK_SDC)

# ---------------------------------------------------------------------------
# Gates of each register
# ---------------------------------------------------------------------------
# The record names the gate in front of every gated bit. Bits behind the
# RTL's own gates are listed too, so that their enables are timed alike.
set channel [open $env(SLACK_RECORD) r]
set gates_of [dict create]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line "\t"] source fate instance pin polarity detail
    if {![regexp {behind the clock gate (\S+)} $detail -> gate]} {
        continue
    }
    regsub {\[[0-9]+\]$} $source {} register
    dict lappend gates_of $register $gate
}
close $channel
if {[dict size $gates_of] == 0} {
    puts "enable slack: FAIL $env(SLACK_RECORD) names no clock gate"
    exit 1
}

# ---------------------------------------------------------------------------
# Slack at each gate's enable
# ---------------------------------------------------------------------------
set out [open $env(SLACK_OUT) w]
puts $out "register\tgates\tworst_gate\tslack_ns\tstartpoint"
foreach register [lsort [dict keys $gates_of]] {
    set worst ""
    set worst_gate ""
    set start ""
    foreach gate [lsort -unique [dict get $gates_of $register]] {
        set pin [get_pins -quiet "$gate/GATE"]
        if {$pin eq ""} {
            set pin [get_pins -quiet "[string map {. /} $gate]/GATE"]
        }
        if {$pin eq ""} {
            puts "enable slack: FAIL no pin GATE on $gate"
            exit 1
        }
        set paths [find_timing_paths -to $pin -path_delay max]
        if {[llength $paths] == 0} {
            puts "enable slack: FAIL no timed path to $gate/GATE"
            exit 1
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_gate $gate
            set start [get_full_name [get_property $path startpoint]]
        }
    }
    set gate_count [llength [lsort -unique [dict get $gates_of $register]]]
    puts $out [format "%s\t%d\t%s\t%.3f\t%s" $register $gate_count $worst_gate $worst $start]
}
close $out
puts "enable slack: [dict size $gates_of] registers timed, written to $env(SLACK_OUT)"
