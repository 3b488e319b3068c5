# ===========================================================================
# list_clock_gates.tcl
# Clock gates of a database with their sinks' distances
# ===========================================================================

foreach name {KIT_LIBS GATE_INPUT GATE_OUTPUT} {
    if {![info exists env($name)]} {
        puts "gate: FAIL  $name is not set"
        exit 1
    }
}
foreach file [concat $env(KIT_LIBS) $env(GATE_INPUT)] {
    if {![file readable $file]} {
        puts "gate: FAIL  cannot read $file"
        exit 1
    }
}

foreach lib $env(KIT_LIBS) {
    read_liberty $lib
}
read_db $env(GATE_INPUT)
source flow/common/clock_gates.tcl

report_clock_gates $env(GATE_OUTPUT)
