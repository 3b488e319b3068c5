# ===========================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ===========================================================================

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The first Liberty file sets the units, so the cells come before the macros.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

set_thread_count $env(SYNTH_THREADS)

# Barred: latches, which have no scan twin; the clock gate without a test
# enable; the bus holder and three-state drivers; delay cells, which only
# hold repair places; and the scan flip-flops, because layout swaps every
# flip-flop for its twin. The kit's own flow also bars sg13g2_dfrbp_2.
set_dont_use {
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate4sd*
}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
proc read_file_list {path} {
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    set files {}
    set includes {}
    set defines {}
    foreach line $lines {
        regsub {//.*$} $line {} line
        regsub {#.*$} $line {} line
        foreach word $line {
            if {[regexp {^\+incdir\+(.+)$} $word -> dirs]} {
                lappend includes {*}[split [string trimright $dirs +] +]
            } elseif {[regexp {^\+define\+(.+)$} $word -> names]} {
                lappend defines {*}[split [string trimright $names +] +]
            } elseif {[regexp {^-I(.+)$} $word -> dir]} {
                lappend includes $dir
            } else {
                lappend files $word
            }
        }
    }
    return [list $files $includes $defines]
}

lassign [read_file_list $env(SYNTH_FILE_LIST)] rtl_files include_dirs defines
set read_options [list -top $top]
foreach dir $include_dirs {
    lappend read_options -include $dir
}
foreach define $defines {
    lappend read_options -define $define
}
read_rtl {*}$read_options $rtl_files

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# Every register of the source keeps its own cell and polarity, so the
# sign-off check of the netlist against the RTL pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# The clock gates come from the wrapper and must survive even where an
# enable is constant.
set gates {}
foreach cell [get_cells -hierarchical *] {
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell ne "" && [get_name $lib_cell] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

report_results               > $out_dir/results.rpt
report_estimate              > $out_dir/estimate.rpt
report_cell_usage -flat      > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_self_check            > $out_dir/self_check.rpt

write_netlist -flat $out_dir/$top.v
