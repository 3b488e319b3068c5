# ===========================================================================
# synth_parameters.tcl
# Synthesis of one module with its parameters given
# ===========================================================================

# The read_rtl calls add up, so the parameters given here hold for the
# sources that the common script reads next.
foreach parameter $env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}

source [file join [file dirname [info script]] synth.tcl]
