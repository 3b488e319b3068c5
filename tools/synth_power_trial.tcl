# ===========================================================================
# synth_power_trial.tcl
# Trial synthesis with inferred clock gates
# ===========================================================================

# TRIAL_VARIANT sets what the common script keeps: keep (both register
# commands, as the flow), policy (set_register_policy keep alone), registers
# (set_keep_registers alone), free (neither) or base (as the flow, no gating).
set variant $env(TRIAL_VARIANT)
if {$variant ni {keep policy registers free base}} {
    error "unknown trial variant $variant"
}

if {$variant in {policy free}} {
    rename set_keep_registers {}
    proc set_keep_registers {} {}
}
if {$variant in {registers free}} {
    rename set_register_policy {}
    proc set_register_policy {args} {}
}

# Gating is switched on just before the common script synthesizes, after
# its dont_use list, which leaves sg13g2_slgcp_1 free.
rename synthesize synthesize_common
proc synthesize {args} {
    if {$::variant ne "base"} {
        set_clock_gating -cells sg13g2_slgcp_1
    }
    synthesize_common {*}$args
}

source [file join [file dirname [info script]] synth.tcl]

# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------
write_register_record -flat $out_dir/registers.tsv
report_results -power > $out_dir/results_power.rpt
