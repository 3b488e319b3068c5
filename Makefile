# ===========================================================================
# Makefile
# Build of the scheduler by level and stage
# ===========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL       ?= mcs_chan
THREADS     := 4

.DEFAULT_GOAL := handoff

include tools/tools.mk

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
PLATFORM     := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
QUEUE_RAM    := RM_IHPSG13_2P_256x32_c2_bm_bist
TABLE_RAM    := RM_IHPSG13_1P_256x32_c2_bm_bist

TECH_LEF     := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM)/lef/sg13g2_stdcell.lef
KIT_RC       := $(PLATFORM)/setRC.tcl

# Liberty by corner: cells, then each memory
CORNERS      := slow typ fast
CELL_LIB_slow := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ  := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
RAM_CORNER_slow := slow_1p08V_125C
RAM_CORNER_typ  := typ_1p20V_25C
RAM_CORNER_fast := fast_1p32V_m55C
ram_lib = $(SRAM_DIR)/lib/$(1)_$(RAM_CORNER_$(2)).lib
ram_lef = $(SRAM_DIR)/lef/$(1).lef

# Extraction: the kit's nominal rules, scaled for each corner
KIT_RCX        := $(PLATFORM)/IHP_rcx_patterns.rules
RCX_INPUTS     := $(KIT_RCX) flow/common/extract.tcl flow/common/extraction.tcl
RCX_ENV        := EXTRACTION_CORNERS="$(CORNERS)" KIT_RCX=$(KIT_RCX)

# A stamp file is rewritten only when the content of its inputs changes, so
# a stage is redone for a changed input and never for a newer date.
# $(call hash_inputs,FILES)
hash_inputs = mkdir -p $(@D) && sha256sum $(1) > $@.new && \
              { if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi; }

# The tools' versions count as an input of every stage
TOOL_STAMP := build/tool_versions.txt
$(TOOL_STAMP): FORCE
	@mkdir -p $(@D)
	@{ $(TOOL_VERSIONS); } > $@.$$$$ 2>&1; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# $(call run_logged,LOG,COMMAND): the log stays, its key lines are shown
run_logged = mkdir -p $(dir $(1)) && \
             { $(2) > $(1) 2>&1 || { tail -40 $(1); echo "failed, see $(1)"; exit 1; }; } && \
             { grep -E '^(outline|scan|timing|check):' $(1) || true; }

# ---------------------------------------------------------------------------
# Channel partition
# ---------------------------------------------------------------------------
CHAN          := mcs_chan
CHAN_BUILD    := build/$(CHAN)
CHAN_FLOW     := flow/$(CHAN)
CHAN_RTL_LIST ?= rtl/$(CHAN).f
CHAN_SDC      := constraints/$(CHAN).func.sdc
CHAN_LOGS     := $(CHAN_BUILD)/logs
CHAN_REPORTS  := $(CHAN_BUILD)/reports
CHAN_STAMPS   := $(CHAN_BUILD)/stamps

CHAN_RTL      := $(if $(wildcard $(CHAN_RTL_LIST)),$(filter %.sv %.v %.svh %.vh,$(shell cat $(CHAN_RTL_LIST))))
CHAN_LEFS     := $(TECH_LEF) $(CELL_LEF) $(call ram_lef,$(QUEUE_RAM))
CHAN_LIBS_slow := $(CELL_LIB_slow) $(call ram_lib,$(QUEUE_RAM),slow)
CHAN_LIBS_typ  := $(CELL_LIB_typ)  $(call ram_lib,$(QUEUE_RAM),typ)
CHAN_LIBS_fast := $(CELL_LIB_fast) $(call ram_lib,$(QUEUE_RAM),fast)
CHAN_NETLIST  := $(CHAN_BUILD)/1_synth/$(CHAN).v
CHAN_COMMON   := flow/common/open.tcl $(CHAN_FLOW)/settings.tcl $(CHAN_SDC) tools/tools.mk $(TOOL_STAMP)

# Placed views for the top level and sign-off
CHAN_PLACED_DEF := $(CHAN_BUILD)/3_2_stitch.def
CHAN_DETAIL_DEF := $(CHAN_BUILD)/3_3_detail.def
CHAN_LEF        := $(CHAN_BUILD)/abstract/$(CHAN).lef
CHAN_VIEW_LIBS  := $(foreach corner,$(CORNERS),$(CHAN_BUILD)/abstract/$(CHAN)_$(corner).lib)

CHAN_ENV = KIT_LEFS="$(CHAN_LEFS)" KIT_LIBS="$(CHAN_LIBS_slow)" KIT_RC=$(KIT_RC) \
           FUNC_SDC=$(CHAN_SDC) THREADS=$(THREADS)

# Synthesis
$(CHAN_STAMPS)/1_synth: $(CHAN_RTL_LIST) $(TOOL_STAMP) FORCE
	@$(call hash_inputs,$(CHAN_RTL_LIST) $(CHAN_RTL) $(CHAN_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TOOL_STAMP) \
	    $(CHAN_LIBS_slow) $(call ram_lib,$(TABLE_RAM),slow))

$(CHAN_NETLIST): $(CHAN_STAMPS)/1_synth
	@echo "synthesis of $(CHAN)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call run_logged,$(CHAN_LOGS)/1_synth.log,$(call synthesize,$(CHAN),$(CHAN_RTL_LIST),$(CHAN_SDC),$(@D),\
	    $(CHAN_LIBS_slow) $(call ram_lib,$(TABLE_RAM),slow),$(CHAN_LEFS),rst_n))
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt

# Layout stages: name, script, input, output, further inputs, more environment
define chan_stage
$(CHAN_STAMPS)/$(1): $(3) $(TOOL_STAMP) FORCE
	@$$(call hash_inputs,$(3) $(2) $(CHAN_COMMON) $(5))

$(4): $(CHAN_STAMPS)/$(1)
	@echo "$(1) of $(CHAN)"
	@rm -f $(CHAN_REPORTS)/$(1).txt
	@$$(call run_logged,$(CHAN_LOGS)/$(1).log,$(CHAN_ENV) $(6) STAGE_INPUT=$(3) STAGE_OUTPUT=$(4) \
	    STAGE_RECORD=$(CHAN_REPORTS)/$(1).txt $$(call layout,$(2)))
	@test -s $(4) || { echo "$(1) ended without writing $(4)"; exit 1; }
endef

$(eval $(call chan_stage,2_1_floorplan,$(CHAN_FLOW)/floorplan.tcl,$(CHAN_NETLIST),$(CHAN_BUILD)/2_1_floorplan.odb))
$(eval $(call chan_stage,2_2_scan,$(CHAN_FLOW)/scan_swap.tcl,$(CHAN_BUILD)/2_1_floorplan.odb,$(CHAN_BUILD)/2_2_scan.odb,flow/common/scan.tcl))
$(eval $(call chan_stage,2_3_grid,$(CHAN_FLOW)/grid.tcl,$(CHAN_BUILD)/2_2_scan.odb,$(CHAN_BUILD)/2_3_grid.odb))
$(eval $(call chan_stage,3_1_global,$(CHAN_FLOW)/global_place.tcl,$(CHAN_BUILD)/2_3_grid.odb,$(CHAN_BUILD)/3_1_global.odb,flow/common/spares.tcl))
$(eval $(call chan_stage,3_2_stitch,$(CHAN_FLOW)/scan_stitch.tcl,$(CHAN_BUILD)/3_1_global.odb,$(CHAN_BUILD)/3_2_stitch.odb,flow/common/scan.tcl))
$(eval $(call chan_stage,3_3_detail,$(CHAN_FLOW)/detail_place.tcl,$(CHAN_BUILD)/3_2_stitch.odb,$(CHAN_BUILD)/3_3_detail.odb))

# From the clock tree on, the stages time the slow and fast corners together
# and repair hold in shift mode too
CHAN_SHIFT_SDC  := constraints/$(CHAN).shift.sdc
CHAN_CORNER_ENV := TIMING_CORNERS="slow fast" KIT_LIBS_slow="$(CHAN_LIBS_slow)" KIT_LIBS_fast="$(CHAN_LIBS_fast)" \
                   SHIFT_SDC=$(CHAN_SHIFT_SDC)
CHAN_CORNER_INPUTS := $(CHAN_SHIFT_SDC) $(CHAN_LIBS_fast)
CHAN_FINAL      := $(CHAN_BUILD)/final

$(eval $(call chan_stage,4_1_cts,$(CHAN_FLOW)/clock_tree.tcl,$(CHAN_BUILD)/3_3_detail.odb,$(CHAN_BUILD)/4_1_cts.odb,\
    flow/common/fanout_tree.tcl flow/common/clock_gates.tcl $(CHAN_CORNER_INPUTS),$(CHAN_CORNER_ENV)))
$(eval $(call chan_stage,5_1_grt,$(CHAN_FLOW)/global_route.tcl,$(CHAN_BUILD)/4_1_cts.odb,$(CHAN_BUILD)/5_1_grt.odb,\
    $(CHAN_CORNER_INPUTS),$(CHAN_CORNER_ENV)))
$(eval $(call chan_stage,5_2_drt,$(CHAN_FLOW)/detail_route.tcl,$(CHAN_BUILD)/5_1_grt.odb,$(CHAN_BUILD)/5_2_drt.odb,\
    $(CHAN_CORNER_INPUTS),$(CHAN_CORNER_ENV)))
$(eval $(call chan_stage,6_final,$(CHAN_FLOW)/final.tcl,$(CHAN_BUILD)/5_2_drt.odb,$(CHAN_FINAL)/$(CHAN).odb,\
    $(CHAN_CORNER_INPUTS) $(RCX_INPUTS),$(CHAN_CORNER_ENV) $(RCX_ENV)))

# The stage that writes a database writes its DEF beside it
$(CHAN_PLACED_DEF): $(CHAN_BUILD)/3_2_stitch.odb
	@test -f $@ || { echo "$@ is missing: remove $< to rebuild both"; exit 1; }
$(CHAN_DETAIL_DEF): $(CHAN_BUILD)/3_3_detail.odb
	@test -f $@ || { echo "$@ is missing: remove $< to rebuild both"; exit 1; }

# Final views beside the final database
CHAN_FINAL_DEF  := $(CHAN_FINAL)/$(CHAN).def
CHAN_FINAL_SPEF := $(foreach corner,$(CORNERS),$(CHAN_FINAL)/$(CHAN)_$(corner).spef)
$(CHAN_FINAL_DEF) $(CHAN_FINAL)/$(CHAN).v $(CHAN_FINAL_SPEF): $(CHAN_FINAL)/$(CHAN).odb
	@test -f $@ || { echo "$@ is missing: remove $< to rebuild the final views"; exit 1; }

# GDS: the routed DEF streamed with the cells' and the memory's layouts. The
# layer properties are a run-time copy of the kit's, given the LEFs' full
# paths, because KLayout reads them from the DEF's folder and drops the vias
# with only a warning where it finds none.
CHAN_GDS       := $(CHAN_FINAL)/$(CHAN).gds
CHAN_LAYOUTS   := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(QUEUE_RAM).gds
KIT_LAYERS     := $(PLATFORM)/sg13g2.lyt
KIT_LAYER_MAP  := $(PLATFORM)/sg13g2.map
# Bit-cell corners and edges of the memories have no layout of their own
EMPTY_CELLS    := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(CHAN_GDS): $(CHAN_FINAL_DEF)
	@echo "GDS of $(CHAN)"
	@sed -e 's#<lef-files></lef-files>#$(foreach lef,$(CHAN_LEFS),<lef-files>$(abspath $(lef))</lef-files>)#' \
	     -e 's#<map-file>[^<]*</map-file>#<map-file>$(KIT_LAYER_MAP)</map-file>#' \
	     $(KIT_LAYERS) > $(CHAN_FINAL)/$(CHAN).lyt
	@$(call run_logged,$(CHAN_LOGS)/6_gds.log,GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz \
	    -rd design_name=$(CHAN) -rd in_def=$(abspath $<) -rd in_files="$(CHAN_LAYOUTS)" -rd seal_file= \
	    -rd tech_file=$(abspath $(CHAN_FINAL)/$(CHAN).lyt) -rd layer_map= -rd out_file=$(abspath $@) \
	    -r $(FLOW_HOME)/util/def2stream.py)
	@if grep -q '^\[ERROR\]' $(CHAN_LOGS)/6_gds.log; then grep '^\[ERROR\]' $(CHAN_LOGS)/6_gds.log; rm -f $@; exit 1; fi

# Abstract: LEF and one timing view a corner, each in a session of its own,
# from constraints without the port drivers that name the slow library
$(CHAN_STAMPS)/4_abstract: $(CHAN_FINAL)/$(CHAN).odb $(TOOL_STAMP) FORCE
	@$(call hash_inputs,$< $(CHAN_FINAL_SPEF) flow/common/abstract.tcl $(CHAN_COMMON) $(CHAN_LIBS_typ) $(CHAN_LIBS_fast))

$(CHAN_LEF) $(CHAN_VIEW_LIBS) &: $(CHAN_STAMPS)/4_abstract
	@echo "abstract of $(CHAN)"
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $(CHAN_SDC) > $(@D)/$(CHAN).views.sdc
	@$(foreach corner,$(CORNERS),\
	    $(call run_logged,$(CHAN_LOGS)/4_abstract_$(corner).log,$(CHAN_ENV) KIT_LIBS="$(CHAN_LIBS_$(corner))" \
	        VIEW_CORNER=$(corner) VIEW_SDC=$(@D)/$(CHAN).views.sdc VIEW_SPEF=$(CHAN_FINAL)/$(CHAN)_$(corner).spef \
	        LEVEL_SETTINGS=$(CHAN_FLOW)/settings.tcl STAGE_INPUT=$(CHAN_FINAL)/$(CHAN).odb STAGE_OUTPUT=$(@D) $(call layout,flow/common/abstract.tcl)) &&) true

# Checks of the placed partition, run every time
.PHONY: checks-$(CHAN)
checks-$(CHAN): $(CHAN_BUILD)/3_2_stitch.odb
	@echo "constraint and supply checks of $(CHAN)"
	@$(call run_logged,$(CHAN_LOGS)/checks.log,$(CHAN_ENV) STAGE_INPUT=$< STAGE_RECORD=$(CHAN_REPORTS)/checks.txt \
	    $(call layout,$(CHAN_FLOW)/checks.tcl))

# The constraint check must fail on a register whose clock is tied low as
# the spare flip-flops' clocks are
.PHONY: checks-spares-test
checks-spares-test: $(CHAN_BUILD)/3_2_stitch.odb
	@echo "constraint check on a register with its clock tied low"
	@mkdir -p $(CHAN_BUILD)/tests
	@$(call run_logged,$(CHAN_LOGS)/register_clock_tied.log,CASE_INPUT=$< \
	    CASE_OUTPUT=$(CHAN_BUILD)/tests/register_clock_tied.odb $(call layout,tests/cases/register_clock_tied.tcl))
	@if $(CHAN_ENV) STAGE_INPUT=$(CHAN_BUILD)/tests/register_clock_tied.odb \
	    STAGE_RECORD=$(CHAN_BUILD)/tests/checks_bad.txt $(call layout,$(CHAN_FLOW)/checks.tcl) \
	    > $(CHAN_LOGS)/checks_bad.log 2>&1; then \
	    echo "the constraint check passed a register with its clock tied low"; exit 1; fi
	@grep -q 'FAIL constraints' $(CHAN_LOGS)/checks_bad.log && grep -q 'u_window.entry_fill.*8.*/CLK' $(CHAN_LOGS)/checks_bad.log || \
	    { echo "the constraint check failed for another reason"; tail -20 $(CHAN_LOGS)/checks_bad.log; exit 1; }
	@echo "check: the constraint check fails on the register with its clock tied low, as it must"

CHAN_SDC_LOGS := $(foreach stage,1_synth 2_1_floorplan 2_2_scan 2_3_grid 3_1_global 3_2_stitch,$(CHAN_LOGS)/$(stage).log)

.PHONY: sdc-logs-$(CHAN)
sdc-logs-$(CHAN): $(CHAN_BUILD)/3_2_stitch.odb
	@echo "constraints that match nothing, in the logs of $(CHAN)"
	@ls $(CHAN_SDC_LOGS) > /dev/null
	@if grep -HE '$(SDC_UNMATCHED)' $(CHAN_SDC_LOGS); then \
	    echo "constraints of $(CHAN) name objects that do not exist"; exit 1; fi

.PHONY: equiv-$(CHAN)
equiv-$(CHAN): $(CHAN_BUILD)/3_2_stitch.odb
	@echo "equivalence of the placed $(CHAN) netlist with its RTL"
	@$(call run_logged,$(CHAN_LOGS)/equiv.log,$(call prove_equal,$(CHAN_BUILD)/equiv,$(CHAN_RTL_LIST),\
	    $(CHAN_BUILD)/3_2_stitch.v,$(CHAN_BUILD)/1_synth/stages,$(CELL_LIB_slow),$(call ram_lib,$(QUEUE_RAM),slow)))
	@grep -E 'Verdict' $(CHAN_LOGS)/equiv.log

CHECK_DEF ?= $(CHAN_DETAIL_DEF)
check_floorplan = $(CHAN_ENV) CHECK_SETTINGS=$(CHAN_FLOW)/settings.tcl CHECK_PENDING=signoff/pending CHECK_DEF=$(1) \
                  $(call layout,scripts/check_floorplan.tcl)

.PHONY: check-floorplan-$(CHAN) ci-floorplan-$(CHAN) check-floorplan-test check-floorplan-spares-test
check-floorplan-$(CHAN): $(CHECK_DEF)
	@$(call run_logged,$(CHAN_LOGS)/check_floorplan.log,$(call check_floorplan,$<))

ci-floorplan-$(CHAN): $(CHAN_PLACED_DEF)
	@$(call run_logged,$(CHAN_LOGS)/check_floorplan_placed.log,$(call check_floorplan,$<))

# The floorplan check must fail on a DFI pin moved to the north edge
check-floorplan-test: $(CHAN_PLACED_DEF)
	@echo "floorplan check on a pin moved to the wrong edge"
	@mkdir -p $(CHAN_BUILD)/tests
	@$(call run_logged,$(CHAN_LOGS)/pin_on_wrong_edge.log,$(CHAN_ENV) CASE_INPUT=$< \
	    CASE_OUTPUT=$(CHAN_BUILD)/tests/pin_on_wrong_edge.def $(call layout,tests/cases/pin_on_wrong_edge.tcl))
	@if $(call check_floorplan,$(CHAN_BUILD)/tests/pin_on_wrong_edge.def) > $(CHAN_LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "the floorplan check passed a DFI pin on the north edge"; exit 1; fi
	@grep -q 'FAIL  pin_sides .*dfi_cke_p0' $(CHAN_LOGS)/check_floorplan_bad.log || \
	    { echo "the floorplan check failed for another reason"; tail -20 $(CHAN_LOGS)/check_floorplan_bad.log; exit 1; }
	@echo "check: the floorplan check fails on the moved pin, as it must"

# The floorplan check must fail on spare cells beyond their budget
check-floorplan-spares-test: $(CHAN_PLACED_DEF)
	@echo "floorplan check on spare cells beyond the budget"
	@mkdir -p $(CHAN_BUILD)/tests
	@$(call run_logged,$(CHAN_LOGS)/spares_over_budget.log,$(CHAN_ENV) CASE_INPUT=$< \
	    CASE_OUTPUT=$(CHAN_BUILD)/tests/spares_over_budget.def $(call layout,tests/cases/spares_over_budget.tcl))
	@if $(call check_floorplan,$(CHAN_BUILD)/tests/spares_over_budget.def) > $(CHAN_LOGS)/check_floorplan_spares.log 2>&1; then \
	    echo "the floorplan check passed spare cells beyond the budget"; exit 1; fi
	@grep -q 'FAIL  spare_budget' $(CHAN_LOGS)/check_floorplan_spares.log || \
	    { echo "the floorplan check failed for another reason"; tail -20 $(CHAN_LOGS)/check_floorplan_spares.log; exit 1; }
	@$(call check_floorplan,$<) 2>&1 | grep -o 'utilization .*um2 (cells [0-9]*' > $(CHAN_LOGS)/utilization_base.txt
	@grep -q -F -f $(CHAN_LOGS)/utilization_base.txt $(CHAN_LOGS)/check_floorplan_spares.log || \
	    { echo "the spare cells reached the design's own utilization"; exit 1; }
	@echo "check: the floorplan check fails on the spare cells beyond the budget, as it must"

# Picture of the placed partition
.PHONY: picture-$(CHAN)
picture-$(CHAN): $(CHAN_DETAIL_DEF)
	@$(call run_logged,$(CHAN_LOGS)/picture.log,KIT_LEFS="$(CHAN_LEFS)" PICTURE_DEF=$< \
	    PICTURE=$(CHAN_BUILD)/3_3_detail.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash $(CHAN_FLOW)/picture.tcl)
	@echo "picture: $(CHAN_BUILD)/3_3_detail.png"

# Picture of the routed partition
CHAN_PICTURE := $(CHAN_FINAL)/$(CHAN).png
$(CHAN_PICTURE): $(CHAN_FINAL_DEF) $(CHAN_FLOW)/picture.tcl
	@$(call run_logged,$(CHAN_LOGS)/picture_final.log,KIT_LEFS="$(CHAN_LEFS)" PICTURE_DEF=$< \
	    PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) $(CHAN_FLOW)/picture.tcl)
	@echo "picture: $@"

# Level targets
.PHONY: synth-$(CHAN) floorplan-$(CHAN) place-$(CHAN) abstract-$(CHAN) early-$(CHAN) ci-flow-$(CHAN) \
        timing-$(CHAN) clean-$(CHAN) cts-$(CHAN) route-$(CHAN) final-$(CHAN) gds-$(CHAN) layout-$(CHAN)
synth-$(CHAN): $(CHAN_NETLIST)
floorplan-$(CHAN): $(CHAN_BUILD)/2_3_grid.odb
place-$(CHAN): $(CHAN_BUILD)/3_3_detail.odb timing-$(CHAN)
abstract-$(CHAN): $(CHAN_LEF) $(CHAN_VIEW_LIBS)
cts-$(CHAN): $(CHAN_BUILD)/4_1_cts.odb
route-$(CHAN): $(CHAN_BUILD)/5_2_drt.odb
final-$(CHAN): $(CHAN_FINAL)/$(CHAN).odb
gds-$(CHAN): $(CHAN_GDS)
layout-$(CHAN): $(CHAN_GDS) $(CHAN_LEF) $(CHAN_VIEW_LIBS) $(CHAN_PICTURE)
	@cat $(foreach stage,4_1_cts 5_1_grt 5_2_drt 6_final,$(CHAN_REPORTS)/$(stage).txt)

timing-$(CHAN): $(CHAN_BUILD)/3_2_stitch.odb
	@cat $(CHAN_REPORTS)/3_2_stitch.txt $(wildcard $(CHAN_REPORTS)/3_3_detail.txt)

early-$(CHAN): $(CHAN_PLACED_DEF)
	signoff run signoff/$(CHAN).toml --early $(CHAN_PLACED_DEF)

ci-flow-$(CHAN): checks-$(CHAN) checks-spares-test sdc-logs-$(CHAN) equiv-$(CHAN) ci-floorplan-$(CHAN) check-floorplan-test \
                 check-floorplan-spares-test timing-$(CHAN)

clean-$(CHAN):
	rm -rf $(CHAN_BUILD)

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------
include flow/mcs_top/stages.mk

.PHONY: synth-mcs_top floorplan-mcs_top place-mcs_top abstract-mcs_top early-mcs_top check-floorplan-mcs_top \
        picture-mcs_top clean-mcs_top
synth-mcs_top:           top-synth
floorplan-mcs_top:       top-floorplan
place-mcs_top:           top-place
check-floorplan-mcs_top: top-check
picture-mcs_top:         top-picture
clean-mcs_top:           top-clean

abstract-mcs_top: top-abstract

early-mcs_top: $(TOP_PLACED)
	signoff run signoff/mcs_top.toml --early $(TOP_BUILD)/detail_place.def

# ---------------------------------------------------------------------------
# Targets by level
# ---------------------------------------------------------------------------
.PHONY: synth floorplan place abstract early check-floorplan picture clean ci-flow bench check-bench-faults model
synth:           synth-$(LEVEL)
floorplan:       floorplan-$(LEVEL)
place:           place-$(LEVEL)
abstract:        abstract-$(LEVEL)
early:           early-$(LEVEL)
check-floorplan: check-floorplan-$(LEVEL)
picture:         picture-$(LEVEL)
clean:           clean-$(LEVEL)

# CI takes the partition through global placement and its checks
ci-flow: ci-flow-$(CHAN)

bench:
	bash tb/run_bench.sh

check-bench-faults:
	bash tests/bench_faults.sh

.PHONY: check-proofs
check-proofs:
	bash tests/formal/run_proofs.sh

model:
	$(MAKE) -f model/murphi/murphi.mk

# ---------------------------------------------------------------------------
# Mutant proofs
# ---------------------------------------------------------------------------
# Survivors of the sign-off draws that no port of the partition shows, proved
# equal to the RTL from reset (tests/proofs/proofs.txt). The failing cases
# must each fail for the proof's own reason. A proof may take 30 minutes,
# and PROOF_JOBS of them run at a time.
PROOF_JOBS ?= 2
PROOF_ENV  := PROOF_JOBS=$(PROOF_JOBS) PROOF_RTL_LIST=$(CHAN_RTL_LIST) \
              PROOF_EQUIVALENCE="$(call prove_mutant)" PROOF_CELL_LIB=$(CELL_LIB_slow) \
              PROOF_RAM_LIB=$(call ram_lib,$(QUEUE_RAM),slow)

.PHONY: prove-mutants prove-mutants-test
prove-mutants:
	$(PROOF_ENV) bash tests/proofs/prove_mutants.sh tests/proofs/proofs.txt build/proofs

prove-mutants-test:
	$(PROOF_ENV) bash tests/proofs/prove_mutants.sh tests/proofs/proofs_bad.txt build/proofs_test

# The top's slot broadcast, which the timer proofs assume, on the sequencer
.PHONY: prove-slot-rule prove-slot-rule-test
prove-slot-rule:
	bash tests/proofs/slot_rule.sh build/slot_rule

prove-slot-rule-test:
	bash tests/proofs/slot_rule.sh build/slot_rule_test tests/cases/proof_fault_slot_owner_early.patch

# ---------------------------------------------------------------------------
# Equality with release 1.1.1
# ---------------------------------------------------------------------------
# Each level's RTL in the checkout is compared with that of release 1.1.1,
# taken from git at run time, at every port and every register of the
# release from reset, with scan_en low. The proofs pass at commit abefc1f
# (release 1.2), whose clock gates kept the function. The later RTL changes
# the function in three places, so the proofs do not apply to it. The ECO levels are each side's RTL
# with the patches of its own eco/. The partition's copies reload only after
# a timing write, which the equivalence checker could not relate to the
# release's copies (no answer after 2,640 s), so the partition levels are
# proved by k-induction (prove-equal-induction, below) and the tops by the
# checker with the partition as a black box on both sides.
EQUAL_RELEASE := e4385c1
EQUAL_BUILD   := build/equal
EQUAL_SOURCES := $(EQUAL_BUILD)/sources
EQUAL_TOP_BOX ?= $(CHAN)
EQUAL_LIBS    := $(CELL_LIB_slow) $(call ram_lib,$(QUEUE_RAM),slow) $(call ram_lib,$(TABLE_RAM),slow)

# name:top:side of the file lists:box
EQUAL_PROOFS  := $(TOP):$(TOP)::$(EQUAL_TOP_BOX) $(TOP)_eco:$(TOP):_eco:$(EQUAL_TOP_BOX)

# The faulty copy's gate enable misses one source, and the partition's proof
# must find a difference from reset
EQUAL_FAULT   ?= tests/cases/equal_gate_enable_short.patch
EQUAL_CASE    := $(EQUAL_BUILD)/fault

.PHONY: prove-equal prove-equal-test
prove-equal: prove-equal-induction
	@nice -n 10 tests/equal/sources.sh $(EQUAL_RELEASE) $(EQUAL_SOURCES)
	@failed=0; \
	for proof in $(EQUAL_PROOFS); do \
	    IFS=: read -r name top side box <<< "$$proof"; \
	    $(call prove_release,$(EQUAL_BUILD)/$$name,$$name,$$top,$(EQUAL_SOURCES)/release$$side/$$top.f,\
	        $(EQUAL_SOURCES)/present$$side/$$top.f,$$box,$(EQUAL_LIBS)) > $(EQUAL_BUILD)/$$name.log 2>&1 || failed=1; \
	    grep '^prove-equal:' $(EQUAL_BUILD)/$$name.log || { tail -20 $(EQUAL_BUILD)/$$name.log; failed=1; }; \
	done; exit $$failed

prove-equal-test:
	@nice -n 10 tests/equal/sources.sh $(EQUAL_RELEASE) $(EQUAL_CASE)/sources $(EQUAL_FAULT)
	@status=0; $(call prove_release,$(EQUAL_CASE)/$(CHAN),$(CHAN)_fault,$(CHAN),$(EQUAL_CASE)/sources/release/$(CHAN).f,\
	    $(EQUAL_CASE)/sources/present/$(CHAN).f,-,$(EQUAL_LIBS)) > $(EQUAL_CASE)/$(CHAN).log 2>&1 || status=$$?; \
	grep '^prove-equal:' $(EQUAL_CASE)/$(CHAN).log || tail -20 $(EQUAL_CASE)/$(CHAN).log; \
	if [ $$status -ne 1 ] || [ ! -s $(EQUAL_CASE)/$(CHAN)/difference.vcd ]; then \
	    echo "check: the equality proof ended with $$status on $(EQUAL_FAULT), a difference was expected"; exit 1; fi
	@echo "check: the equality proof fails on the copy with $(EQUAL_FAULT), as it must"

# ---------------------------------------------------------------------------
# Equality with release 1.1.1 by k-induction
# ---------------------------------------------------------------------------
# The partition and its ECO level, proved as above by k-induction on one
# state: the present RTL reads the release's registers and must give the
# release's outputs, SRAM inputs and next register values. The proof needs
# two cycles, and the faulty copy's first difference is in the fifth.
EQUAL_INDUCTION_BUILD   := build/equal_induction
EQUAL_INDUCTION_SOURCES := $(EQUAL_INDUCTION_BUILD)/sources
EQUAL_INDUCTION_DEPTH   := 6
EQUAL_INDUCTION_TIMEOUT := 3600
EQUAL_INDUCTION_CASE    := $(EQUAL_INDUCTION_BUILD)/fault

# name:side of the file lists
EQUAL_INDUCTION_PROOFS  := $(CHAN): $(CHAN)_eco:_eco

# $(call equal_induction,WORK,NAME,SOURCES,SIDE)
equal_induction = nice -n 10 tests/equal/induction.sh $(1) $(2) $(3)/release$(4)/$(CHAN).f $(3)/present$(4)/$(CHAN).f \
                  $(EQUAL_INDUCTION_DEPTH) $(EQUAL_INDUCTION_TIMEOUT)

.PHONY: prove-equal-induction prove-equal-induction-test
prove-equal-induction:
	@nice -n 10 tests/equal/sources.sh $(EQUAL_RELEASE) $(EQUAL_INDUCTION_SOURCES)
	@failed=0; \
	for proof in $(EQUAL_INDUCTION_PROOFS); do \
	    IFS=: read -r name side <<< "$$proof"; \
	    $(call equal_induction,$(EQUAL_INDUCTION_BUILD)/$$name,$$name,$(EQUAL_INDUCTION_SOURCES),$$side) \
	        > $(EQUAL_INDUCTION_BUILD)/$$name.log 2>&1 || failed=1; \
	    grep '^prove-equal-induction:' $(EQUAL_INDUCTION_BUILD)/$$name.log || \
	        { tail -20 $(EQUAL_INDUCTION_BUILD)/$$name.log; failed=1; }; \
	done; exit $$failed

# Draw mutants that only open a gate more often are proved equal to the
# release in the same way, each on a copy with its patch
EQUAL_MUTANTS       := tests/cases/mutant_copies_gate_open.patch
EQUAL_MUTANTS_BUILD := build/equal_mutants

.PHONY: prove-equal-mutants
prove-equal-mutants:
	@failed=0; \
	for patch in $(EQUAL_MUTANTS); do \
	    name=$$(basename $$patch .patch); \
	    nice -n 10 tests/equal/sources.sh $(EQUAL_RELEASE) $(EQUAL_MUTANTS_BUILD)/$$name/sources $$patch > /dev/null && \
	    $(call equal_induction,$(EQUAL_MUTANTS_BUILD)/$$name/proof,$$name,$(EQUAL_MUTANTS_BUILD)/$$name/sources,) \
	        > $(EQUAL_MUTANTS_BUILD)/$$name.log 2>&1 || failed=1; \
	    grep '^prove-equal-induction:' $(EQUAL_MUTANTS_BUILD)/$$name.log || \
	        { tail -20 $(EQUAL_MUTANTS_BUILD)/$$name.log; failed=1; }; \
	done; exit $$failed

# The difference must come from the base case, a trace from reset
prove-equal-induction-test:
	@nice -n 10 tests/equal/sources.sh $(EQUAL_RELEASE) $(EQUAL_INDUCTION_CASE)/sources $(EQUAL_FAULT)
	@status=0; $(call equal_induction,$(EQUAL_INDUCTION_CASE)/$(CHAN),$(CHAN)_fault,$(EQUAL_INDUCTION_CASE)/sources,) \
	    > $(EQUAL_INDUCTION_CASE)/$(CHAN).log 2>&1 || status=$$?; \
	grep '^sby: \|^prove-equal-induction:' $(EQUAL_INDUCTION_CASE)/$(CHAN).log || tail -20 $(EQUAL_INDUCTION_CASE)/$(CHAN).log; \
	if [ $$status -ne 1 ] || [ ! -s $(EQUAL_INDUCTION_CASE)/$(CHAN)/proof/engine_0/trace.vcd ]; then \
	    echo "check: the induction proof ended with $$status on $(EQUAL_FAULT), a difference from reset was expected"; exit 1; fi
	@echo "check: the induction proof fails from reset on the copy with $(EQUAL_FAULT), as it must"

# Spare cells of both levels with their positions. The partition's list is
# read from the ECO database once it exists.
SPARES_CHAN ?= $(or $(wildcard build/$(CHAN)_eco/final/$(CHAN).odb),$(CHAN_FINAL)/$(CHAN).odb)
SPARES_TOP  ?= $(TOP_FINAL)/$(TOP).odb

.PHONY: spares
spares: $(SPARES_CHAN) $(SPARES_TOP)
	@$(call run_logged,$(CHAN_LOGS)/spares.log,KIT_LIBS="$(CHAN_LIBS_slow)" LIST_INPUT=$(SPARES_CHAN) \
	    LIST_OUTPUT=$(CHAN_REPORTS)/spares.txt $(call layout,scripts/list_spares.tcl))
	@$(call run_logged,$(TOP_LOGS)/spares.log,KIT_LIBS="$(TOP_LIBS)" LIST_INPUT=$(SPARES_TOP) \
	    LIST_OUTPUT=$(TOP_REPORTS)/spares.txt $(call layout,scripts/list_spares.tcl))
	@grep -h '^spares:' $(CHAN_LOGS)/spares.log $(TOP_LOGS)/spares.log

# Clock gates of both levels with their sinks and the distances to them
GATES_CHAN ?= $(CHAN_FINAL)/$(CHAN).odb
GATES_TOP  ?= $(TOP_FINAL)/$(TOP).odb

.PHONY: clock-gates
clock-gates: $(GATES_CHAN) $(GATES_TOP)
	@$(call run_logged,$(CHAN_LOGS)/clock_gates.log,KIT_LIBS="$(CHAN_LIBS_slow)" GATE_INPUT=$(GATES_CHAN) \
	    GATE_OUTPUT=$(CHAN_REPORTS)/clock_gates.txt $(call layout,scripts/list_clock_gates.tcl))
	@$(call run_logged,$(TOP_LOGS)/clock_gates.log,KIT_LIBS="$(TOP_LIBS)" GATE_INPUT=$(GATES_TOP) \
	    GATE_OUTPUT=$(TOP_REPORTS)/clock_gates.txt $(call layout,scripts/list_clock_gates.tcl))
	@grep -h '^gate:' $(CHAN_LOGS)/clock_gates.log $(TOP_LOGS)/clock_gates.log

# ---------------------------------------------------------------------------
# Documents
# ---------------------------------------------------------------------------
RST_CASE := tests/cases/malformed_table.rst
RST_LOGS := build/checks

.PHONY: check-rst check-rst-test
check-rst:
	@python3 scripts/check_rst.py

# The document check must fail on a table with text in its column margin
check-rst-test:
	@echo "document check on $(RST_CASE)"
	@mkdir -p $(RST_LOGS)
	@if python3 scripts/check_rst.py $(RST_CASE) > $(RST_LOGS)/rst_bad.log 2>&1; then \
	    cat $(RST_LOGS)/rst_bad.log; echo "the document check passed a malformed table"; exit 1; fi
	@grep 'Malformed table. Text in column margin' $(RST_LOGS)/rst_bad.log || \
	    { echo "the document check failed for another reason"; cat $(RST_LOGS)/rst_bad.log; exit 1; }
	@echo "check: the document check fails on the malformed table, as it must"

# ---------------------------------------------------------------------------
# Rebuilt layouts
# ---------------------------------------------------------------------------
# A rebuild from a clean checkout must give the released layouts and views
# again, dates aside. REFERENCE names the other build folder.
COMPARE_CASE := build/checks/compare_case

.PHONY: compare-builds compare-builds-test
compare-builds:
	@test -n "$(REFERENCE)" || { echo "compare-builds: give REFERENCE=<build folder>"; exit 1; }
	@python3 scripts/compare_builds.py $(REFERENCE) build

# The comparison must fail on a partition GDS with one shape moved by one
# database unit, and on that file alone
compare-builds-test:
	@rm -rf $(COMPARE_CASE) && mkdir -p $(COMPARE_CASE)
	@cd build && for folder in mcs_chan mcs_chan_eco mcs_top mcs_top_eco handoff; do \
	    cp -rs $$PWD/$$folder $(CURDIR)/$(COMPARE_CASE)/; done
	@rm $(COMPARE_CASE)/mcs_chan_eco/final/mcs_chan.gds
	@python3 tests/cases/gds_shape_moved.py build/mcs_chan_eco/final/mcs_chan.gds $(COMPARE_CASE)/mcs_chan_eco/final/mcs_chan.gds
	@if python3 scripts/compare_builds.py build $(COMPARE_CASE) > $(COMPARE_CASE).log 2>&1; then \
	    echo "the build comparison passed a moved shape"; exit 1; fi
	@test "$$(grep -c 'compare: FAIL' $(COMPARE_CASE).log)" = 1 && \
	    grep 'compare: FAIL mcs_chan_eco/final/mcs_chan.gds differs' $(COMPARE_CASE).log || \
	    { echo "the build comparison failed for another reason"; grep FAIL $(COMPARE_CASE).log; exit 1; }
	@echo "check: the build comparison fails on the moved shape alone, as it must"

# ---------------------------------------------------------------------------
# ECO on the routed partition
# ---------------------------------------------------------------------------
include flow/mcs_chan_eco/stages.mk
include flow/mcs_chan_eco/metal.mk

include scripts/signoff.mk

# ---------------------------------------------------------------------------
# Power analysis
# ---------------------------------------------------------------------------
# The analysis reads the power folders of the ECO levels' sign-off runs and a
# workload run of the testbench with memory probes. POWER_RUNS names the runs
# in the tables, else the reports' names stand.
POWER_CHAN  ?= build/signoff/mcs_chan_eco/power
POWER_TOP   ?= build/signoff/mcs_top_eco/power
POWER_PROBE ?= build/bench_power/workload_probe.log
POWER_OUT   ?= build/power/power_tables.rst
POWER_RUNS  ?=
POWER_TESTS := build/power/tests

.PHONY: power-probe power-analysis power-analysis-test
power-probe: $(ECO_APPLIED)
	@BENCH_BUILD=$(dir $(POWER_PROBE)) PROBE_LOG=$(abspath $(POWER_PROBE)) scripts/power_probe.sh

power-analysis:
	@$(PYTHON_EXE) scripts/power_analysis.py $(POWER_CHAN) $(POWER_TOP) $(POWER_PROBE) $(POWER_OUT) $(POWER_RUNS)

# The analysis must fail on a partition folder whose instances.tsv is cut
# within a line, and on one that lost whole lines
power-analysis-test:
	@for case in cut lines_lost; do \
	    folder=$(POWER_TESTS)/$$case/mcs_chan_eco; \
	    rm -rf $$folder && mkdir -p $$folder/power $$folder/activity; \
	    for file in power/power.log power/macro0.lib power/macro1.lib activity/activity.tcl report.json; do \
	        test -f $(POWER_CHAN)/../$$file || { echo "$(POWER_CHAN)/../$$file is missing"; exit 1; }; \
	        ln -sf $$(realpath $(POWER_CHAN)/../$$file) $$folder/$$file; \
	    done; \
	    sed -n -f tests/cases/power_instances_$$case.sed $(POWER_CHAN)/instances.tsv > $$folder/power/instances.tsv; \
	    echo "power analysis on tests/cases/power_instances_$$case.sed"; \
	    if $(PYTHON_EXE) scripts/power_analysis.py $$folder/power $(POWER_TOP) $(POWER_PROBE) \
	        $(POWER_TESTS)/$$case/tables.rst > $(POWER_TESTS)/$$case.log 2>&1; then \
	        cat $(POWER_TESTS)/$$case.log; echo "the power analysis passed a damaged instances.tsv"; exit 1; fi; \
	    grep 'power analysis: FAIL' $(POWER_TESTS)/$$case.log || \
	        { echo "the power analysis failed without its message"; cat $(POWER_TESTS)/$$case.log; exit 1; }; \
	done
	@grep -q 'cannot be parsed' $(POWER_TESTS)/cut.log && grep -q 'instances add up to' $(POWER_TESTS)/lines_lost.log || \
	    { echo "the power analysis failed for another reason"; exit 1; }
	@echo "check: the power analysis fails on both damaged copies of instances.tsv, as it must"

# ---------------------------------------------------------------------------
# Trial synthesis with clock-gate inference
# ---------------------------------------------------------------------------
# Each level is synthesized in every variant of tools/power_trial.mk into
# build/power_trial, apart from the flow's own netlists.
include tools/power_trial.mk

TRIAL_BUILD := build/power_trial

$(TRIAL_BUILD)/$(CHAN)/%/$(CHAN).v: $(CHAN_RTL_LIST) $(CHAN_RTL) $(CHAN_SDC) $(SYNTH_SCRIPT) $(TRIAL_SCRIPT) tools/power_trial.mk
	@echo "trial synthesis of $(CHAN), variant $*"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call run_logged,$(@D)/synth.log,$(call synthesize_trial,$*,$(CHAN),$(CHAN_RTL_LIST),$(CHAN_SDC),$(@D),\
	    $(CHAN_LIBS_slow) $(call ram_lib,$(TABLE_RAM),slow),$(CHAN_LEFS),rst_n))
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt

$(TRIAL_BUILD)/$(TOP)/%/$(TOP).v: $(TOP_RTL_LIST) $(TOP_RTL) $(TOP_SDC) $(TOP_CHAN_LEF) $(TOP_CHAN_LIB) $(SYNTH_SCRIPT) \
                                  $(TRIAL_SCRIPT) tools/power_trial.mk
	@echo "trial synthesis of $(TOP), variant $*"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call run_logged,$(@D)/synth.log,$(call synthesize_trial,$*,$(TOP),$(TOP_RTL_LIST),$(TOP_SDC),$(@D),\
	    $(TOP_LIBS),$(TOP_LEFS),$(TOP_RESETS)))
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt

TRIAL_NETLISTS := $(foreach level,$(CHAN) $(TOP),$(foreach variant,$(TRIAL_VARIANTS),\
                      $(TRIAL_BUILD)/$(level)/$(variant)/$(level).v))

TRIAL_SLACK_LIBS_$(CHAN) := $(CHAN_LIBS_slow)
TRIAL_SLACK_LIBS_$(TOP)  := $(CELL_LIB_slow) $(call ram_lib,$(TABLE_RAM),slow) $(TOP_CHAN_LIB)
TRIAL_SDC_$(CHAN)        := $(CHAN_SDC)
TRIAL_SDC_$(TOP)         := $(TOP_SDC)

# Gated bits by register and variant, and the slack of every gate's enable
# in the variant with the flow's register policy
.PHONY: power-trial
power-trial: $(TRIAL_NETLISTS)
	@$(PYTHON_EXE) tools/power_trial_summary.py $(TRIAL_BUILD) $(TRIAL_BUILD)/summary.txt $(CHAN) $(TOP) \
	    --variants "$(TRIAL_VARIANTS)"
	@$(foreach level,$(CHAN) $(TOP),\
	    SLACK_LIBS="$(TRIAL_SLACK_LIBS_$(level))" SLACK_NETLIST=$(TRIAL_BUILD)/$(level)/keep/$(level).v \
	    SLACK_RECORD=$(TRIAL_BUILD)/$(level)/keep/registers.tsv SLACK_TOP=$(level) SLACK_SDC=$(TRIAL_SDC_$(level)) \
	    SLACK_OUT=$(TRIAL_BUILD)/$(level)/keep/enable_slack.tsv sta -no_init -exit tools/enable_slack.tcl \
	    > $(TRIAL_BUILD)/$(level)/keep/enable_slack.log 2>&1 && grep 'enable slack:' $(TRIAL_BUILD)/$(level)/keep/enable_slack.log &&) true
	@! grep -h 'enable slack: FAIL' $(TRIAL_BUILD)/*/keep/enable_slack.log

# Fan-in of every load enable in the flat RTL, named as in the base netlists
TRIAL_FANIN     := $(TRIAL_BUILD)/fanin
TRIAL_RTL_LIBS  := $(CELL_LIB_typ) $(call ram_lib,$(QUEUE_RAM),typ) $(call ram_lib,$(TABLE_RAM),typ)

.PHONY: power-fanin
power-fanin: $(TRIAL_BUILD)/$(CHAN)/base/$(CHAN).v $(TRIAL_BUILD)/$(TOP)/base/$(TOP).v
	@$(foreach level,$(CHAN) $(TOP),\
	    $(PYTHON_EXE) scripts/enable_fanin.py $(level) $(TRIAL_FANIN) rtl/$(level).f $(foreach lib,$(TRIAL_RTL_LIBS),--lib $(lib)) \
	        --netlist $(TRIAL_BUILD)/$(level)/base/$(level).v &&) true

# Both scripts must fail on a damaged input: a design without flip-flops and
# a register record cut within a line
TRIAL_TESTS := $(TRIAL_BUILD)/tests

.PHONY: power-trial-test
power-trial-test:
	@test -s $(TRIAL_FANIN)/$(CHAN)_design.json || { echo "run make power-fanin first"; exit 1; }
	@rm -rf $(TRIAL_TESTS) && mkdir -p $(TRIAL_TESTS)/trial/$(CHAN)/base
	@$(PYTHON_EXE) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    cells = design["modules"]["$(CHAN)"]["cells"]; \
	    [cells.pop(name) for name in [name for name, cell in cells.items() if cell["type"].startswith("$$_DFF")]]; \
	    json.dump(design, open(sys.argv[2], "w"))' $(TRIAL_FANIN)/$(CHAN)_design.json $(TRIAL_TESTS)/no_flops.json
	@if $(PYTHON_EXE) scripts/enable_fanin.py $(CHAN) $(TRIAL_TESTS) rtl/$(CHAN).f --design $(TRIAL_TESTS)/no_flops.json \
	    > $(TRIAL_TESTS)/no_flops.log 2>&1; then echo "the fan-in trace passed a design without flip-flops"; exit 1; fi
	@grep -q 'enable fanin: FAIL .* holds no flip-flop' $(TRIAL_TESTS)/no_flops.log || \
	    { echo "the fan-in trace failed for another reason"; cat $(TRIAL_TESTS)/no_flops.log; exit 1; }
	@cp $(TRIAL_BUILD)/$(CHAN)/base/results.rpt $(TRIAL_BUILD)/$(CHAN)/base/synth.log $(TRIAL_TESTS)/trial/$(CHAN)/base/
	@head -c 5000 $(TRIAL_BUILD)/$(CHAN)/base/registers.tsv > $(TRIAL_TESTS)/trial/$(CHAN)/base/registers.tsv
	@if $(PYTHON_EXE) tools/power_trial_summary.py $(TRIAL_TESTS)/trial $(TRIAL_TESTS)/summary.txt $(CHAN) --variants base \
	    > $(TRIAL_TESTS)/cut.log 2>&1; then echo "the trial summary passed a cut register record"; exit 1; fi
	@grep -q 'power trial: FAIL .*line cannot be parsed' $(TRIAL_TESTS)/cut.log || \
	    { echo "the trial summary failed for another reason"; cat $(TRIAL_TESTS)/cut.log; exit 1; }
	@echo "check: the fan-in trace and the trial summary fail on their damaged inputs, as they must"
