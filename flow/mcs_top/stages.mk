# ===========================================================================
# stages.mk
# Make rules of the top-level layout flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
TOP           := mcs_top
TOP_BUILD     := build/$(TOP)
TOP_FLOW      := flow/$(TOP)
TOP_LOGS      := $(TOP_BUILD)/logs
TOP_REPORTS   := $(TOP_BUILD)/reports
TOP_STAMPS    := $(TOP_BUILD)/stamps
TOP_RTL_LIST  ?= rtl/$(TOP).f
TOP_SDC       := constraints/$(TOP).func.sdc
TOP_RESETS    := rst_n ring_rst_n

TOP_RTL       := $(if $(wildcard $(TOP_RTL_LIST)),$(filter %.sv %.v %.svh %.vh,$(shell cat $(TOP_RTL_LIST))))

# The partition enters as the abstract of its placed layout. Another view of
# the same outline can be named on the command line.
TOP_CHAN_LEF  ?= $(CHAN_LEF)
TOP_CHAN_LIB  ?= $(CHAN_BUILD)/abstract/$(CHAN)_slow.lib

TOP_LEFS      := $(TECH_LEF) $(CELL_LEF) $(call ram_lef,$(TABLE_RAM)) $(TOP_CHAN_LEF)
TOP_LIBS      := $(CELL_LIB_slow) $(call ram_lib,$(TABLE_RAM),slow) $(TOP_CHAN_LIB)
TOP_NETLIST   := $(TOP_BUILD)/synth/$(TOP).v
TOP_COMMON    := flow/common/open.tcl flow/common/scan.tcl $(TOP_FLOW)/settings.tcl $(TOP_SDC) \
                 $(TOP_CHAN_LEF) $(TOP_CHAN_LIB) tools/tools.mk $(TOOL_STAMP)

TOP_ENV = KIT_LEFS="$(TOP_LEFS)" KIT_LIBS="$(TOP_LIBS)" KIT_RC=$(KIT_RC) FUNC_SDC=$(TOP_SDC)

# A log that holds a constraint matching nothing fails its stage.
# $(call top_constraints_clean,LOG)
top_constraints_clean = if grep -E '$(SDC_UNMATCHED)' $(1); then \
                            echo "constraints of $(TOP) name objects that do not exist"; exit 1; fi

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# Each partition is a black box with its abstract's LEF and Liberty views.
$(TOP_STAMPS)/synth: $(TOP_RTL_LIST) $(TOP_CHAN_LEF) $(TOP_CHAN_LIB) $(TOOL_STAMP) FORCE
	@$(call hash_inputs,$(TOP_RTL_LIST) $(TOP_RTL) $(TOP_SDC) $(TOP_LIBS) $(TOP_CHAN_LEF) $(SYNTH_SCRIPT) tools/tools.mk $(TOOL_STAMP))

$(TOP_NETLIST): $(TOP_STAMPS)/synth
	@echo "synthesis of $(TOP)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call run_logged,$(TOP_LOGS)/synth.log,$(call synthesize,$(TOP),$(TOP_RTL_LIST),$(TOP_SDC),$(@D),\
	    $(TOP_LIBS),$(TOP_LEFS),$(TOP_RESETS)))
	@$(call top_constraints_clean,$(TOP_LOGS)/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt || true

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# Stages: floorplan, scan swap, grid, global placement with the chains, and
# detailed placement. The swap comes before the grid because odb edits of
# instances fail once the supply wires exist.
# $(call top_stage,NAME,INPUT)
define top_stage
$(TOP_STAMPS)/$(1): $(2) $(TOOL_STAMP) FORCE
	@$$(call hash_inputs,$(2) $(TOP_FLOW)/$(1).tcl $(TOP_COMMON))

$(TOP_BUILD)/$(1).odb: $(TOP_STAMPS)/$(1)
	@echo "$(1) of $(TOP)"
	@mkdir -p $(TOP_REPORTS) && rm -f $(TOP_REPORTS)/$(1).txt
	@$$(call run_logged,$(TOP_LOGS)/$(1).log,$(TOP_ENV) STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ \
	    STAGE_RECORD=$(TOP_REPORTS)/$(1).txt $$(call layout,$(TOP_FLOW)/$(1).tcl))
	@$$(call top_constraints_clean,$(TOP_LOGS)/$(1).log)
endef

$(eval $(call top_stage,floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,scan_swap,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,grid,$(TOP_BUILD)/scan_swap.odb))
$(eval $(call top_stage,global_place,$(TOP_BUILD)/grid.odb))
$(eval $(call top_stage,detail_place,$(TOP_BUILD)/global_place.odb))

TOP_PLACED := $(TOP_BUILD)/detail_place.odb

# ---------------------------------------------------------------------------
# Checks and picture
# ---------------------------------------------------------------------------
.PHONY: top-check top-check-bad top-picture
top-check: $(TOP_PLACED)
	@$(call run_logged,$(TOP_LOGS)/check_floorplan.log,CHECK_INPUT=$< \
	    $(call layout,scripts/check_floorplan_top.tcl))

# The check must fail on a floorplan that breaks every target. The case
# brings its own partition outline, so it needs no partition build.
TOP_BAD_CASE := tests/cases/mcs_top_bad_floorplan

top-check-bad: $(TOP_BAD_CASE).def $(TOP_BAD_CASE).lef
	@echo "floorplan check of $(TOP) on $(TOP_BAD_CASE).def"
	@mkdir -p $(TOP_LOGS)
	@if KIT_LEFS="$(TECH_LEF) $(CELL_LEF) $(TOP_BAD_CASE).lef" CHECK_INPUT=$(TOP_BAD_CASE).def \
	    $(call layout,scripts/check_floorplan_top.tcl) > $(TOP_LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "the floorplan check passed a floorplan that breaks the targets"; exit 1; fi
	@grep -A3 'check: FAIL' $(TOP_LOGS)/check_floorplan_bad.log
	@echo "check: the floorplan check of $(TOP) fails on the bad floorplan, as it must"

top-picture: $(TOP_PLACED)
	@$(call run_logged,$(TOP_LOGS)/picture.log,KIT_LEFS="$(TOP_LEFS)" \
	    PICTURE_DEF=$(TOP_BUILD)/detail_place.def PICTURE=$(TOP_BUILD)/detail_place.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(TOP_FLOW)/picture.tcl)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-scan-swap top-grid top-global-place top-detail-place top-place top-timing
top-synth:        $(TOP_NETLIST)
top-floorplan:    $(TOP_BUILD)/floorplan.odb
top-scan-swap:    $(TOP_BUILD)/scan_swap.odb
top-grid:         $(TOP_BUILD)/grid.odb
top-global-place: $(TOP_BUILD)/global_place.odb
top-detail-place: $(TOP_PLACED)
top-place:        top-detail-place top-check top-timing

top-timing:
	@cat $(TOP_REPORTS)/global_place.txt $(TOP_REPORTS)/detail_place.txt
