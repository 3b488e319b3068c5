# ===========================================================================
# signoff.mk
# Sign-off run, own sign-off checks and hand-off views
# ===========================================================================

CHECKS        ?= build/checks
PYTHON_EXE    ?= python3

# The own checks read the frozen partition and RTL by default; after the
# ECO they are run again on the ECO partition and the patched RTL.
CHECK_CHAN    ?= $(CHAN_FINAL)
CHECK_RTL     ?= .
CHECK_TOP_GDS ?= $(TOP_GDS)
TOP_FINAL     ?= $(TOP_BUILD)/final
TOP_GDS       ?= $(TOP_FINAL)/$(TOP).gds
TOP_LAYOUT    ?= layout-$(TOP)

# ---------------------------------------------------------------------------
# Views of the top
# ---------------------------------------------------------------------------
# The checks read the views that exist and never start the flow, because
# make signoff builds every level first. The top is checked on its final
# views once its back end has written them, and on its placed database until
# then. The placed database has no clock tree and no extraction, so its wires
# are estimated and its clocks stay ideal.
ifneq ($(wildcard $(TOP_FINAL)/$(TOP).odb),)
TOP_STAGE       := final
TOP_CHECK_DB    := $(TOP_FINAL)/$(TOP).odb
TOP_CHECK_V     := $(TOP_FINAL)/$(TOP).v
TOP_CHECK_SPEF   = $(TOP_FINAL)/$(TOP)_$(1).spef
TOP_CLOCK_TREE  := 1
TOP_ESTIMATE    :=
else
TOP_STAGE       := placed
TOP_CHECK_DB    := $(TOP_BUILD)/detail_place.odb
TOP_CHECK_V     := $(TOP_BUILD)/detail_place.v
TOP_CHECK_SPEF   = $(TOP_ESTIMATE)
TOP_CLOCK_TREE  := 0
TOP_ESTIMATE    := $(CHECKS)/$(TOP)_placed.spef
endif

# Wires of the placed top by estimate
estimate_top = $(call run_logged,$(CHECKS)/placed_parasitics.log,\
                   KIT_LIBS="$(CELL_LIB_slow) $(call ram_lib,$(TABLE_RAM),slow) $(CHAN_BUILD)/abstract/$(CHAN)_slow.lib" \
                   KIT_RC=$(KIT_RC) STAGE_INPUT=$(TOP_CHECK_DB) STAGE_OUTPUT=$(TOP_ESTIMATE) \
                   $(call layout,scripts/placed_parasitics.tcl))

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
FLAT_CORNERS := slow fast
flat_libs     = $(CELL_LIB_$(1)) $(call ram_lib,$(TABLE_RAM),$(1)) $(call ram_lib,$(QUEUE_RAM),$(1))

FLAT_ENV = THREADS=$(THREADS) FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_CLOCK_TREE=$(TOP_CLOCK_TREE) \
           FLAT_TOP_NETLIST=$(TOP_CHECK_V) FLAT_CHAN_NETLIST=$(CHECK_CHAN)/$(CHAN).v \
           $(foreach corner,$(FLAT_CORNERS),FLAT_LIBS_$(corner)="$(call flat_libs,$(corner))" \
               FLAT_TOP_SPEF_$(corner)=$(call TOP_CHECK_SPEF,$(corner)) \
               FLAT_CHAN_SPEF_$(corner)=$(CHECK_CHAN)/$(CHAN)_$(corner).spef)

# $(call flat_timing,MODE,SDC,EXCERPT)
flat_timing = $(FLAT_ENV) FLAT_MODE=$(1) FLAT_SDC=$(2) FLAT_EXCERPT=$(3) \
              $(call layout,scripts/flat_timing.tcl)

.PHONY: check-flat-timing check-flat-timing-test
check-flat-timing:
	@echo "flat timing of $(TOP) ($(TOP_STAGE)) and four $(CHAN) partitions"
	@mkdir -p $(CHECKS)
	@$(if $(TOP_ESTIMATE),$(estimate_top))
	@failed=0; \
	for mode in func shift; do \
	    $(call flat_timing,$$mode,constraints/$(TOP).$$mode.sdc,$(CHECKS)/flat_timing_$$mode.rpt) \
	        > $(CHECKS)/flat_timing_$$mode.log 2>&1 || failed=1; \
	    grep '^flat:' $(CHECKS)/flat_timing_$$mode.log || tail -5 $(CHECKS)/flat_timing_$$mode.log; \
	done; \
	exit $$failed

# Flat timing must fail where the setup uncertainty exceeds the period
check-flat-timing-test:
	@echo "flat timing on tests/cases/flat_timing_late_clock.sdc"
	@mkdir -p $(CHECKS)
	@$(if $(TOP_ESTIMATE),$(estimate_top))
	@if $(call flat_timing,func,tests/cases/flat_timing_late_clock.sdc,$(CHECKS)/flat_timing_bad.rpt) \
	    > $(CHECKS)/flat_timing_bad.log 2>&1; then \
	    echo "flat timing passed a clock with 8 ns of uncertainty"; exit 1; fi
	@grep '^flat: FAIL' $(CHECKS)/flat_timing_bad.log
	@echo "check: flat timing fails on the late clock, as it must"

# ---------------------------------------------------------------------------
# Clock-path slew
# ---------------------------------------------------------------------------
# The top alone sees its partitions through the timing views beside the
# partition's final folder, and flat it reads their netlist and parasitics.
SLEW_CORNERS    := slow fast
SLEW_MODES      := func shift
CHECK_CHAN_VIEW  = $(dir $(CHECK_CHAN))abstract/$(CHAN)_$(1).lib

SLEW_LIBS_$(CHAN) = $(CHAN_LIBS_$(1))
SLEW_LIBS_$(TOP)  = $(CELL_LIB_$(1)) $(call ram_lib,$(TABLE_RAM),$(1)) $(call CHECK_CHAN_VIEW,$(1))
SLEW_LIBS_flat    = $(call flat_libs,$(1))

SLEW_ENV_$(CHAN) = SLEW_TOP=$(CHAN) SLEW_NETLISTS=$(CHECK_CHAN)/$(CHAN).v SLEW_SPEF=$(CHECK_CHAN)/$(CHAN)_$(1).spef
SLEW_ENV_$(TOP)  = SLEW_TOP=$(TOP) SLEW_NETLISTS=$(TOP_CHECK_V) SLEW_SPEF=$(call TOP_CHECK_SPEF,$(1))
SLEW_ENV_flat    = SLEW_TOP=$(TOP) SLEW_NETLISTS="$(TOP_CHECK_V) $(CHECK_CHAN)/$(CHAN).v" \
                   SLEW_SPEF=$(call TOP_CHECK_SPEF,$(1)) SLEW_PARTITION=$(CHAN) SLEW_PARTITION_COUNT=4 \
                   SLEW_PARTITION_SPEF=$(CHECK_CHAN)/$(CHAN)_$(1).spef

# $(call clock_slew,LEVEL,MODE,CORNER,SDC)
clock_slew = THREADS=$(THREADS) SLEW_LEVEL=$(1) SLEW_MODE=$(2) SLEW_CORNER=$(3) SLEW_SDC=$(4) \
             SLEW_LIBS="$(call SLEW_LIBS_$(1),$(3))" $(call SLEW_ENV_$(1),$(3)) \
             $(call layout,scripts/check_clock_slew.tcl)

# A run passes only with its own verdict line.
# $(call clock_slew_logged,LEVEL,MODE,CORNER,SDC,LOG)
clock_slew_logged = { $(call clock_slew,$(1),$(2),$(3),$(4)) > $(5) 2>&1 && grep -q '^slew: pass ' $(5); } || \
                    { grep '^slew: FAIL' $(5) || { tail -5 $(5); echo "slew: FAIL  $(1) $(2) $(3) ended without a verdict"; }; false; }

.PHONY: check-clock-slew check-clock-slew-test
check-clock-slew:
	@mkdir -p $(CHECKS)/clock_slew
	@if [ "$(TOP_CLOCK_TREE)" != 1 ]; then \
	    echo "slew: FAIL  $(TOP) has no clock tree yet ($(TOP_STAGE) database)"; exit 1; fi
	@failed=0; \
	$(foreach level,$(CHAN) $(TOP) flat,$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),\
	    log=$(CHECKS)/clock_slew/$(level).$(mode).$(corner).log; \
	    sdc=constraints/$(if $(filter $(CHAN),$(level)),$(CHAN),$(TOP)).$(mode).sdc; \
	    if $(call clock_slew_logged,$(level),$(mode),$(corner),$$sdc,$$log); then \
	        grep '^slew:' $$log; else failed=1; fi;))) \
	exit $$failed

# The check must fail on a limit below the partition's tree slews and on
# constraints without a limit
SLEW_TIGHT_CASE    := tests/cases/clock_slew_tight.sdc
SLEW_NO_LIMIT_CASE := tests/cases/clock_slew_no_limit.sdc

check-clock-slew-test:
	@echo "clock-path slew on $(SLEW_TIGHT_CASE) and $(SLEW_NO_LIMIT_CASE)"
	@mkdir -p $(CHECKS)
	@if $(call clock_slew,$(CHAN),func,slow,$(SLEW_TIGHT_CASE)) > $(CHECKS)/clock_slew_tight.log 2>&1; then \
	    echo "the slew check passed a limit of 0.100 ns on the partition's tree"; exit 1; fi
	@grep '^slew: FAIL .*pins over the limit' $(CHECKS)/clock_slew_tight.log
	@grep -m 3 '^slew: .*over the limit of 0.100 ns at' $(CHECKS)/clock_slew_tight.log
	@if $(call clock_slew,$(CHAN),func,slow,$(SLEW_NO_LIMIT_CASE)) > $(CHECKS)/clock_slew_no_limit.log 2>&1; then \
	    echo "the slew check passed constraints without a clock-path limit"; exit 1; fi
	@grep '^slew: FAIL .*no set_max_transition -clock_path' $(CHECKS)/clock_slew_no_limit.log
	@echo "check: the slew check fails on the tight limit and on the missing one, as it must"

# ---------------------------------------------------------------------------
# Leaf load
# ---------------------------------------------------------------------------
# Slew of every ungated clock leaf at the slow corner with one more
# flip-flop, the spares' own, hung at the end of a clock wire, and of every
# gated leaf as extracted. Each level is read alone, as in the slew check, in
# the functional mode.
LEAF_CELL := sg13g2_dfrbp_1
LEAF_WIRE ?= 200

# $(call leaf_load,LEVEL,SDC,DIR)
leaf_load = THREADS=$(THREADS) SLEW_LEVEL=$(1) SLEW_SDC=$(2) SLEW_LIBS="$(call SLEW_LIBS_$(1),slow)" \
            $(call SLEW_ENV_$(1),slow) KIT_RC=$(KIT_RC) LEAF_CELL=$(LEAF_CELL) LEAF_WIRE=$(LEAF_WIRE) \
            LEAF_OUT=$(3) $(call layout,scripts/check_leaf_load.tcl)

.PHONY: check-leaf-load check-leaf-load-test
check-leaf-load:
	@mkdir -p $(CHECKS)/leaf_load
	@if [ "$(TOP_CLOCK_TREE)" != 1 ]; then \
	    echo "leaf: FAIL  $(TOP) has no clock tree yet ($(TOP_STAGE) database)"; exit 1; fi
	@failed=0; \
	$(foreach level,$(CHAN) $(TOP),\
	    log=$(CHECKS)/leaf_load/$(level).log; \
	    if $(call leaf_load,$(level),constraints/$(level).func.sdc,$(CHECKS)/leaf_load) > $$log 2>&1 && grep -q '^leaf: pass ' $$log; then \
	        grep '^leaf:' $$log; \
	    else \
	        grep '^leaf:' $$log || { tail -5 $$log; echo "leaf: FAIL  $(level) ended without a verdict"; }; failed=1; \
	    fi;) \
	exit $$failed

# The check must fail on a limit that the extracted leaves, gated or not,
# meet and the loaded ones do not, on a limit below the extracted gated
# leaves, and on constraints that are missing
LEAF_TIGHT_CASE   := tests/cases/leaf_load_tight.sdc
LEAF_GATED_CASE   := $(SLEW_TIGHT_CASE)
LEAF_MISSING_CASE := $(CHECKS)/leaf_load_test/missing.sdc

check-leaf-load-test:
	@echo "leaf load on $(LEAF_TIGHT_CASE), $(LEAF_GATED_CASE) and the missing $(LEAF_MISSING_CASE)"
	@mkdir -p $(CHECKS)/leaf_load_test && rm -f $(LEAF_MISSING_CASE)
	@if $(call leaf_load,$(CHAN),$(LEAF_TIGHT_CASE),$(CHECKS)/leaf_load_test) > $(CHECKS)/leaf_load_tight.log 2>&1; then \
	    echo "the leaf-load check passed a limit of 0.200 ns"; exit 1; fi
	@grep '^leaf: FAIL .*limit 0.200 ns, [1-9][0-9]* ungated leaf nets loaded and 0 gated leaf nets at or over it' \
	    $(CHECKS)/leaf_load_tight.log
	@awk '/worst ungated leaf .* extracted/ { found = 1 } /worst (un)?gated leaf .* extracted/ { if ($$7 + 0 >= 0.200) bad = 1 } \
	     END { if (!found || bad) { print "the extracted leaves already miss 0.200 ns"; exit 1 } }' \
	    $(CHECKS)/leaf_load_tight.log
	@if $(call leaf_load,$(CHAN),$(LEAF_GATED_CASE),$(CHECKS)/leaf_load_test) > $(CHECKS)/leaf_load_gated.log 2>&1; then \
	    echo "the leaf-load check passed a limit of 0.100 ns"; exit 1; fi
	@grep '^leaf: FAIL .*limit 0.100 ns, [0-9]* ungated leaf nets loaded and [1-9][0-9]* gated leaf nets at or over it' \
	    $(CHECKS)/leaf_load_gated.log
	@if $(call leaf_load,$(CHAN),$(LEAF_MISSING_CASE),$(CHECKS)/leaf_load_test) > $(CHECKS)/leaf_load_missing.log 2>&1; then \
	    echo "the leaf-load check passed without constraints"; exit 1; fi
	@grep '^leaf: FAIL .*cannot read $(LEAF_MISSING_CASE)' $(CHECKS)/leaf_load_missing.log
	@echo "check: the leaf-load check fails on both tight limits and on the missing constraints, as it must"

# ---------------------------------------------------------------------------
# Simulations
# ---------------------------------------------------------------------------
SRAM_MODELS := $(foreach model,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                   RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist,\
                   $(SRAM_DIR)/verilog/$(model).v)
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# A run passes when the simulator ends well and the bench's last line says so.
# $(call run_bench,DIR,BENCH,PREFIX)
run_bench = status=0; \
            timeout 1200 $(call simulate4,$(1)/files.f,$(2),$$(cat $(1)/plusargs 2> /dev/null)) \
                > $(1)/sim.log 2>&1 || status=$$?; \
            grep '^$(3):' $(1)/sim.log || true; \
            if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(1)/sim.log)" != "BENCH PASS" ]; then \
                echo "$(3): FAIL  $(2) did not pass, see $(1)/sim.log"; exit 1; fi

# $(call scan_shift,DIR,NETLIST,PARTITION_NETLIST)
scan_shift = scripts/scan_files.sh $(1) $(2) $(3) && $(call run_bench,$(1),scan_shift_tb,scan)

.PHONY: check-scan check-scan-test
check-scan:
	@echo "scan shift through the chains of $(CHAN)"
	@$(call scan_shift,$(CHECKS)/scan_$(CHAN),$(CHECK_CHAN)/$(CHAN).v)
	@echo "scan shift through the chains of $(TOP) ($(TOP_STAGE)) and its partitions"
	@$(call scan_shift,$(CHECKS)/scan_$(TOP),$(TOP_CHECK_V),$(CHECK_CHAN)/$(CHAN).v)

# The scan test must fail on a partition with one scan input tied low
check-scan-test:
	@echo "scan shift on tests/cases/scan_chain_cut.sed"
	@mkdir -p $(CHECKS)/scan_cut
	@sed -f tests/cases/scan_chain_cut.sed $(CHAN_FINAL)/$(CHAN).v > $(CHECKS)/scan_cut/$(CHAN).v
	@if cmp -s $(CHAN_FINAL)/$(CHAN).v $(CHECKS)/scan_cut/$(CHAN).v; then \
	    echo "the case changed nothing in $(CHAN_FINAL)/$(CHAN).v"; exit 1; fi
	@if ($(call scan_shift,$(CHECKS)/scan_cut,$(CHECKS)/scan_cut/$(CHAN).v)) > $(CHECKS)/scan_cut.log 2>&1; then \
	    echo "the scan test passed a cut chain"; exit 1; fi
	@grep 'scan: FAIL  chain' $(CHECKS)/scan_cut.log
	@echo "check: the scan test fails on the cut chain, as it must"

# The RTL once, the kit's memory and cell models, then the bench
# $(call reset_files,RTL_ROOT,DIR)
reset_files = mkdir -p $(2) && \
              { cat $(1)/rtl/$(CHAN).f $(1)/rtl/$(TOP).f | awk 'NF && !seen[$$0]++' | sed 's|^|$(1)/|'; \
                printf '%s\n' $(SRAM_MODELS) $(CELL_MODELS) tests/reset/reset_x_tb.sv; } > $(2)/files.f

RESET_CASE := tests/cases/ring_output_without_reset.patch

.PHONY: check-reset check-reset-test
check-reset:
	@echo "control outputs of $(TOP) after reset, four-state"
	@$(call reset_files,$(CHECK_RTL),$(CHECKS)/reset)
	@$(call run_bench,$(CHECKS)/reset,reset_x_tb,reset)

# The reset check must fail on an RTL copy whose ring output flag has no reset
check-reset-test: $(RESET_CASE)
	@echo "four-state reset check on $(RESET_CASE)"
	@rm -rf $(CHECKS)/reset_bad && mkdir -p $(CHECKS)/reset_bad
	@cp -r rtl $(CHECKS)/reset_bad/
	@patch -p1 -s -d $(CHECKS)/reset_bad < $(RESET_CASE) || { echo "$(RESET_CASE) no longer applies to rtl/"; exit 1; }
	@$(call reset_files,$(CHECKS)/reset_bad,$(CHECKS)/reset_bad)
	@if ($(call run_bench,$(CHECKS)/reset_bad,reset_x_tb,reset)) > $(CHECKS)/reset_bad.log 2>&1; then \
	    echo "the reset check passed a register without reset"; exit 1; fi
	@grep -m 3 'reset: FAIL  ring_out_first' $(CHECKS)/reset_bad.log
	@echo "check: the reset check fails on the register without reset, as it must"

# The ring node and port alone, with the behavioural model of the clock-gate cell
# $(call ring_reset_files,RTL_ROOT,DIR)
RING_RESET_RTL   := mcs_sync mcs_reset_sync mcs_clock_gate mcs_ring_node mcs_ring_port
ring_reset_files  = mkdir -p $(2) && \
                    printf '%s\n' $(foreach module,$(RING_RESET_RTL),$(1)/rtl/$(module).sv) \
                        tb/models/sg13g2_slgcp_1.v tests/reset/ring_reset_fields_tb.sv > $(2)/files.f

RING_RESET_CASE  := tests/cases/ring_fields_with_reset.patch
RING_HEADER_CASE := tests/cases/ring_header_during_reset.patch

.PHONY: check-ring-reset check-ring-reset-test
check-ring-reset:
	@echo "ring reset alone around the core's capture of a ring access, four-state"
	@$(call ring_reset_files,$(CHECK_RTL),$(CHECKS)/ring_reset)
	@$(call run_bench,$(CHECKS)/ring_reset,ring_reset_fields_tb,ring_reset)

# The ring reset check must fail on an RTL copy whose access fields clear on
# the ring reset, and on one whose node takes a header while the ring reset
# is low
check-ring-reset-test: $(RING_RESET_CASE) $(RING_HEADER_CASE)
	@echo "ring reset check on $(RING_RESET_CASE)"
	@rm -rf $(CHECKS)/ring_reset_bad && mkdir -p $(CHECKS)/ring_reset_bad
	@cp -r rtl $(CHECKS)/ring_reset_bad/
	@patch -p1 -s -d $(CHECKS)/ring_reset_bad < $(RING_RESET_CASE) || \
	    { echo "$(RING_RESET_CASE) no longer applies to rtl/"; exit 1; }
	@$(call ring_reset_files,$(CHECKS)/ring_reset_bad,$(CHECKS)/ring_reset_bad)
	@if ($(call run_bench,$(CHECKS)/ring_reset_bad,ring_reset_fields_tb,ring_reset)) \
	    > $(CHECKS)/ring_reset_bad.log 2>&1; then \
	    echo "the ring reset check passed access fields that clear on the ring reset"; exit 1; fi
	@grep -m 3 'ring_reset: FAIL  .*ring reset 1.50 ns before C3: access write' $(CHECKS)/ring_reset_bad.log
	@echo "check: the ring reset check fails on the access fields with a ring reset, as it must"
	@echo "ring reset check on $(RING_HEADER_CASE)"
	@rm -rf $(CHECKS)/ring_header_bad && mkdir -p $(CHECKS)/ring_header_bad
	@cp -r rtl $(CHECKS)/ring_header_bad/
	@patch -p1 -s -d $(CHECKS)/ring_header_bad < $(RING_HEADER_CASE) || \
	    { echo "$(RING_HEADER_CASE) no longer applies to rtl/"; exit 1; }
	@$(call ring_reset_files,$(CHECKS)/ring_header_bad,$(CHECKS)/ring_header_bad)
	@if ($(call run_bench,$(CHECKS)/ring_header_bad,ring_reset_fields_tb,ring_reset)) \
	    > $(CHECKS)/ring_header_bad.log 2>&1; then \
	    echo "the ring reset check passed a node that takes a header during the ring reset"; exit 1; fi
	@grep -m 3 'ring_reset: FAIL  ignored header, .*header on R1, C3 [0-9.]* ns after R1, .*: access write 1 target 2 register 0x00 data 0x00000000 for frame write 0 target 1 register 0x06' \
	    $(CHECKS)/ring_header_bad.log
	@echo "check: the ring reset check fails on the header taken during the ring reset, as it must"

# ---------------------------------------------------------------------------
# Layout checks
# ---------------------------------------------------------------------------
# $(call check_layout,INPUT,LEFS)
check_layout = KIT_LEFS="$(2)" CHECK_INPUT=$(1) $(call layout,scripts/check_layout.tcl)

.PHONY: check-layout check-layout-test
check-layout:
	@mkdir -p $(CHECKS)
	@failed=0; \
	for input in $(CHECK_CHAN)/$(CHAN).odb $(TOP_CHECK_DB); do \
	    name=$$(basename $$input .odb); \
	    $(call check_layout,$$input) > $(CHECKS)/layout_$$name.log 2>&1 || failed=1; \
	    grep -A20 '^layout:' $(CHECKS)/layout_$$name.log || tail -5 $(CHECKS)/layout_$$name.log; \
	done; \
	exit $$failed

# The layout check must fail on a sparse partition and on the bad top floorplan
check-layout-test:
	@echo "layout check on tests/cases/mcs_chan_sparse.def and mcs_top_bad_floorplan.def"
	@mkdir -p $(CHECKS)
	@if $(call check_layout,tests/cases/mcs_chan_sparse.def,$(CHAN_LEFS)) > $(CHECKS)/layout_bad_chan.log 2>&1; then \
	    echo "the layout check passed a partition at 17% utilization"; exit 1; fi
	@grep -A1 'layout: FAIL' $(CHECKS)/layout_bad_chan.log
	@if $(call check_layout,tests/cases/mcs_top_bad_floorplan.def,$(TECH_LEF) $(CELL_LEF) tests/cases/mcs_top_bad_floorplan.lef) \
	    > $(CHECKS)/layout_bad_top.log 2>&1; then \
	    echo "the layout check passed 67 um channels and cells in the keep-out"; exit 1; fi
	@grep -A2 'layout: FAIL' $(CHECKS)/layout_bad_top.log
	@echo "check: the layout check fails on both bad layouts, as it must"

.PHONY: check-tm2 check-tm2-test
check-tm2:
	@test -f $(CHECK_TOP_GDS) || { echo "tm2: FAIL  no final GDS $(CHECK_TOP_GDS)"; exit 1; }
	@$(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECK_TOP_GDS)

# The spacing check must fail on two wide lines 4 um apart
check-tm2-test:
	@echo "TopMetal2 spacing on tests/cases/tm2_close_lines.py"
	@mkdir -p $(CHECKS)
	@$(PYTHON_EXE) tests/cases/tm2_close_lines.py $(CHECKS)/tm2_close_lines.gds
	@if $(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECKS)/tm2_close_lines.gds > $(CHECKS)/tm2_bad.log 2>&1; then \
	    echo "the spacing check passed wide lines 4 um apart"; exit 1; fi
	@grep 'tm2: FAIL' $(CHECKS)/tm2_bad.log
	@echo "check: the spacing check fails on the close lines, as it must"

# ---------------------------------------------------------------------------
# Stricter antenna deck
# ---------------------------------------------------------------------------
# The kit's antenna deck, rewritten at run time so that a layer's area
# counts until diffusion joins the gate's net at that layer. KLayout exits 0
# after an error in a deck, so its log is read too.
KIT_DRC_DECKS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KIT_DRC_RULES  := -rd drc_json_default=$(KIT_DRC_DECKS)/sg13g2_tech_default.json \
                  -rd drc_json=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
ANTENNA_GDS    ?= $(ECO_TOP_GDS)
ANTENNA_CELL   ?= $(TOP)
ANTENNA_CASE   := tests/cases/antenna_long_wire.py

# $(call antenna_strict,GDS,CELL,DIR)
antenna_strict = test -f $(1) || { echo "antenna: FAIL  no GDS $(1)"; exit 1; }; \
                 rm -rf $(3) && mkdir -p $(3) || exit 1; \
                 $(PYTHON_EXE) scripts/antenna_strict_deck.py $(KIT_DRC_DECKS)/antenna.drc $(abspath $(3))/antenna_strict.drc || exit 1; \
                 start=$$SECONDS; \
                 klayout -b -r $(abspath $(3))/antenna_strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
                     -rd report=$(abspath $(3))/antenna.lyrdb -rd log=$(abspath $(3))/deck.log -rd threads=$(THREADS) \
                     $(KIT_DRC_RULES) > $(3)/klayout.log 2>&1 || true; \
                 echo "antenna: deck ran for $$((SECONDS - start)) s on $(1)"; \
                 if grep -m 5 '^ERROR' $(3)/klayout.log; then echo "antenna: FAIL  KLayout stopped, see $(3)/klayout.log"; exit 1; fi; \
                 $(PYTHON_EXE) scripts/check_antenna.py $(3)/antenna.lyrdb --deck $(abspath $(3))/antenna_strict.drc

.PHONY: check-antenna-strict check-antenna-strict-test
check-antenna-strict:
	@$(call antenna_strict,$(ANTENNA_GDS),$(ANTENNA_CELL),$(CHECKS)/antenna_strict)

# The stricter deck must fail gates on long Metal1 wires, also one whose
# driver only Metal2 joins, and the report reader must fail on a report
# that is missing
check-antenna-strict-test:
	@echo "stricter antenna deck on $(ANTENNA_CASE)"
	@mkdir -p $(CHECKS)
	@$(PYTHON_EXE) $(ANTENNA_CASE) $(CHECKS)/antenna_long_wire.gds
	@if ($(call antenna_strict,$(CHECKS)/antenna_long_wire.gds,antenna_long_wire,$(CHECKS)/antenna_case)) \
	    > $(CHECKS)/antenna_case.log 2>&1; then \
	    cat $(CHECKS)/antenna_case.log; echo "the antenna check passed gates on long wires"; exit 1; fi
	@grep 'antenna: FAIL  14 violations .* on 2 gates, 7 notes .* on 1 gates' $(CHECKS)/antenna_case.log || \
	    { echo "the antenna check failed for another reason"; tail -20 $(CHECKS)/antenna_case.log; exit 1; }
	@grep 'antenna: fail  Ant.b_Metal1 .*ratio 300.0 ' $(CHECKS)/antenna_case.log
	@if $(PYTHON_EXE) scripts/check_antenna.py $(CHECKS)/antenna_case/missing.lyrdb > $(CHECKS)/antenna_missing.log 2>&1; then \
	    echo "the antenna check passed a missing report"; exit 1; fi
	@grep 'antenna: FAIL  cannot read' $(CHECKS)/antenna_missing.log
	@echo "check: the antenna check fails on the long wires and on the missing report, as it must"

# ---------------------------------------------------------------------------
# Supply feed points
# ---------------------------------------------------------------------------
# The feed points in signoff/ are generated from the final top. They are
# written again from the current layout and must come out the same.
SUPPLY_TABLES := $(foreach level,$(TOP) $(CHAN),signoff/$(level).supply.toml)

.PHONY: check-supply
check-supply:
	@mkdir -p $(CHECKS)/supply
	@$(PYTHON_EXE) scripts/supply_sources.py $(TOP_FINAL)/$(TOP).def $(CHAN_LEF) \
	    $(CHECKS)/supply/$(TOP).supply.toml $(CHECKS)/supply/$(CHAN).supply.toml
	@for table in $(SUPPLY_TABLES); do \
	    cmp -s $$table $(CHECKS)/supply/$$(basename $$table) || \
	        { echo "supply: FAIL  $$table differs from the final layout's feed points"; exit 1; }; \
	done
	@echo "supply: pass  feed points of both levels match the final layout"

# ---------------------------------------------------------------------------
# Own checks together
# ---------------------------------------------------------------------------
.PHONY: signoff-checks signoff-checks-test signoff-checks-eco
signoff-checks: check-flat-timing check-clock-slew check-leaf-load check-scan check-reset check-ring-reset check-layout \
                check-tm2 check-supply
signoff-checks-test: check-flat-timing-test check-clock-slew-test check-leaf-load-test check-scan-test check-reset-test \
                     check-ring-reset-test check-layout-test check-tm2-test check-handoff-test

# The same checks with the ECO partition in all four places: its netlist and
# parasitics in flat timing, clock slew and scan, its database in the layout
# check, the patched RTL in the reset checks and the top's GDS merged with its
# layout
signoff-checks-eco:
	@$(MAKE) --no-print-directory -k signoff-checks CHECKS=build/checks_eco CHECK_CHAN=$(ECO_FINAL) \
	    CHECK_RTL=$(ECO_SRC) CHECK_TOP_GDS=$(ECO_TOP_GDS)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Both levels are built to GDS, then the ECO on the routed partition, the
# top's GDS with it and the hand-off views. The sign-off command judges each
# level whole before and after the ECO, the own checks follow on both, and
# the hand-off constraints are timed against the runs. The judging steps all
# run even after a failure, so one run lists all that is missing. The
# command exits 0 on OPEN too, so its verdicts are read from the last line
# of each run.
SIGNOFF_CONFIGS := $(CHAN) $(TOP) $(ECO) $(TOP)_eco

.PHONY: signoff signoff-levels signoff-eco
signoff:
	@$(MAKE) --no-print-directory layout-$(CHAN)
	@if $(MAKE) -n $(TOP_LAYOUT) > /dev/null 2>&1; then \
	    $(MAKE) --no-print-directory $(TOP_LAYOUT); \
	else \
	    echo "signoff: $(TOP) has no $(TOP_LAYOUT) yet and is checked on its placed database"; \
	    $(MAKE) --no-print-directory place-$(TOP); \
	fi
	@$(MAKE) --no-print-directory signoff-eco handoff
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-levels signoff-checks signoff-checks-eco || status=1; \
	$(MAKE) --no-print-directory check-handoff || status=1; \
	if [ $$status -ne 0 ]; then \
	    echo "signoff: open, the misses stand in signoff/pending"; exit 1; \
	fi; \
	echo "signoff: every level passes before and after the ECO, and every own check passes"

# The ECO's layout, the top's GDS with it, the descriptions of the patched
# design and the proof of the ECO netlist against the patched RTL
signoff-eco:
	@$(MAKE) --no-print-directory eco-layout eco-top
	@$(PYTHON_EXE) scripts/design_json.py --check --eco
	@$(MAKE) --no-print-directory equiv-$(ECO)

# The top's run reads its partition's run, so each level runs after its
# partition: the frozen chain and the ECO chain go side by side. A failed
# partition run does not stop its chain, because the verdicts are read from
# the logs.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. Each chain gets half the
# machine's cores.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 7
SIGNOFF_CHAINS := "$(CHAN) $(TOP)" "$(ECO) $(TOP)_eco"

signoff-levels:
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/verdicts.txt
	@for chain in $(SIGNOFF_CHAINS); do \
	    ( for level in $$chain; do \
	          start=$$SECONDS; \
	          signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(CHECKS)/signoff_$$level.log 2>&1 || true; \
	          echo "signoff: $$level: $$(tail -n 1 $(CHECKS)/signoff_$$level.log) in $$((SECONDS - start)) s"; \
	      done ) & \
	done; \
	wait
	@for level in $(SIGNOFF_CONFIGS); do \
	    tail -n 1 $(CHECKS)/signoff_$$level.log >> $(CHECKS)/verdicts.txt 2> /dev/null || \
	        echo "no verdict of $$level" >> $(CHECKS)/verdicts.txt; \
	done
	@passed=$$(grep -c '^SIGNOFF PASS ' $(CHECKS)/verdicts.txt); \
	if [ $$passed -ne $(words $(SIGNOFF_CONFIGS)) ]; then \
	    echo "signoff: $$passed of $(words $(SIGNOFF_CONFIGS)) levels pass"; exit 1; fi

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
HANDOFF        := build/handoff
HANDOFF_BUDGETS := doc/budgets.rst
HANDOFF_MODES  := func shift
HANDOFF_SDC    := build/handoff_sdc

# Constraints by mode and corner, in which the port budgets count from the
# register that the budget procedure chooses on the final layout, so that
# they read in any timer
HANDOFF_SDC_$(CHAN) := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
                           $(HANDOFF_SDC)/$(CHAN)/$(CHAN).$(mode).$(corner).sdc))
HANDOFF_SDC_$(TOP)  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
                           $(HANDOFF_SDC)/$(TOP)/$(TOP).$(mode).$(corner).sdc))

sdc_mode   = $(word 2,$(subst ., ,$(basename $(notdir $(1)))))
sdc_corner = $(word 3,$(subst ., ,$(basename $(notdir $(1)))))

chan_handoff_libs = $(CHAN_LIBS_$(1))

# $(call handoff_sdc_rule,LEVEL,DATABASE,FINAL_FOLDER,LIBS_FUNCTION,MORE_INPUTS)
define handoff_sdc_rule
$(HANDOFF_SDC)/$(1)/%.sdc: $(2) $(foreach corner,$(CORNERS),$(3)/$(1)_$(corner).spef) $(5) scripts/handoff_sdc.tcl \
                           constraints/$(1).func.sdc constraints/$(1).shift.sdc
	@mkdir -p $$(@D)
	@$$(call run_logged,$$(basename $$@).log,KIT_LIBS="$$(call $(4),$$(call sdc_corner,$$@))" KIT_RC=$(KIT_RC) \
	    STAGE_INPUT=$$< HANDOFF_SPEF=$(3)/$(1)_$$(call sdc_corner,$$@).spef \
	    HANDOFF_SDC=constraints/$(1).$$(call sdc_mode,$$@).sdc HANDOFF_CORNER=$$(call sdc_corner,$$@) HANDOFF_OUT=$$@ \
	    $$(call layout,scripts/handoff_sdc.tcl))
endef

$(eval $(call handoff_sdc_rule,$(CHAN),$(ECO_FINAL)/$(CHAN).odb,$(ECO_FINAL),chan_handoff_libs))
$(eval $(call handoff_sdc_rule,$(TOP),$(TOP_FINAL)/$(TOP).odb,$(TOP_FINAL),eco_top_libs,$(ECO_VIEW_LIBS)))

# The release is the ECO database: the partition's views come from the ECO
# and the top's GDS holds it in all four places. The top's own layout and
# parasitics are the frozen ones.
HANDOFF_$(CHAN) = $(ECO_GDS) $(ECO_LEF) $(ECO_VIEW_LIBS) $(ECO_FINAL_V) $(ECO_POWER_V) $(ECO_FINAL_SPEF) \
                  $(HANDOFF_SDC_$(CHAN)) $(HANDOFF_BUDGETS)
HANDOFF_$(TOP)  = $(ECO_TOP_GDS) $(ECO_TOP_LEF) $(ECO_TOP_LIBS) $(TOP_FINAL)/$(TOP).v $(ECO_TOP_POWER_V) \
                  $(TOP_FINAL_SPEF) $(HANDOFF_SDC_$(TOP)) $(HANDOFF_BUDGETS)

# Each hand-off constraint file, read in a plain timer with the final
# netlist of its level and either parasitics, must give the worst slack of
# the level's sign-off run by mode and corner
HANDOFF_CHECKS := build/checks_handoff
corner_lib_options = $(foreach corner,$(CORNERS),--libs "$(corner):$(call $(1),$(corner))")

# $(call handoff_check,LEVEL,CONFIGURATION,NETLIST,FINAL_FOLDER,LIBS_FUNCTION[,SDC,OUT])
handoff_check = $(PYTHON_EXE) scripts/handoff_check.py --level $(1) --out $(or $(strip $(7)),$(HANDOFF_CHECKS)/$(1)) \
                    --report build/signoff/$(2)/report.json --netlist $(3) $(call corner_lib_options,$(5)) \
                    --spef '$(4)/$(1)_{corner}.spef' --signoff-spef 'build/signoff/$(2)/parasitics/{corner_name}.spef' \
                    --sdc '$(or $(strip $(6)),$(HANDOFF_SDC)/$(1)/$(1).{mode}.{corner}.sdc)'

.PHONY: check-handoff
check-handoff: $(HANDOFF_SDC_$(CHAN)) $(HANDOFF_SDC_$(TOP))
	@$(call handoff_check,$(CHAN),$(ECO),$(ECO_FINAL_V),$(ECO_FINAL),chan_handoff_libs)
	@$(call handoff_check,$(TOP),$(TOP)_eco,$(TOP_FINAL)/$(TOP).v,$(TOP_FINAL),eco_top_libs)

# The check must fail on the signed-off constraints themselves, which read
# the sign-off command's installation
.PHONY: check-handoff-test
check-handoff-test:
	@echo "hand-off check on constraints/$(CHAN).{mode}.sdc"
	@mkdir -p $(CHECKS)
	@if $(call handoff_check,$(CHAN),$(ECO),$(ECO_FINAL_V),$(ECO_FINAL),chan_handoff_libs,\
	        constraints/$(CHAN).{mode}.sdc,$(HANDOFF_CHECKS)/bad) > $(CHECKS)/handoff_bad.log 2>&1; then \
	    echo "the hand-off check passed constraints that source the sign-off procedures"; exit 1; fi
	@grep -m 2 'handoff: FAIL .*timer failed' $(CHECKS)/handoff_bad.log
	@grep -q 'sdc.tcl' $(HANDOFF_CHECKS)/bad/func.slow.signoff.log || \
	    { echo "the hand-off check failed for another reason"; exit 1; }
	@echo "check: the hand-off check fails on the source constraints, as it must"

.PHONY: handoff
handoff: $(HANDOFF_$(CHAN)) $(HANDOFF_$(TOP))
	@rm -rf $(HANDOFF)
	@missing=0; \
	$(foreach level,$(CHAN) $(TOP),mkdir -p $(HANDOFF)/$(level); \
	    for view in $(HANDOFF_$(level)); do \
	        if [ -f $$view ]; then cp $$view $(HANDOFF)/$(level)/; \
	        else echo "handoff: missing $$view"; missing=$$((missing + 1)); fi; \
	    done;) \
	if [ $$missing -ne 0 ]; then echo "handoff: $$missing views missing"; exit 1; fi
	@$(foreach level,$(CHAN) $(TOP),(cd $(HANDOFF)/$(level) && sha256sum * > SHA256SUMS) &&) true
	@echo "handoff: views of $(CHAN) and $(TOP) in $(HANDOFF)"
