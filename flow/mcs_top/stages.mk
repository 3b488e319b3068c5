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

# The partition enters as the abstract of its routed layout. Another view of
# the same outline can be named on the command line, with its timing views
# beside the slow one and its GDS.
TOP_CHAN_LEF  ?= $(CHAN_LEF)
TOP_CHAN_LIB  ?= $(CHAN_BUILD)/abstract/$(CHAN)_slow.lib
TOP_CHAN_GDS  ?= $(CHAN_GDS)
top_chan_lib   = $(patsubst %_slow.lib,%_$(1).lib,$(TOP_CHAN_LIB))

TOP_LEFS      := $(TECH_LEF) $(CELL_LEF) $(call ram_lef,$(TABLE_RAM)) $(TOP_CHAN_LEF)
TOP_LIBS      := $(CELL_LIB_slow) $(call ram_lib,$(TABLE_RAM),slow) $(TOP_CHAN_LIB)
TOP_NETLIST   := $(TOP_BUILD)/synth/$(TOP).v
TOP_COMMON    := flow/common/open.tcl flow/common/scan.tcl $(TOP_FLOW)/settings.tcl $(TOP_SDC) \
                 $(TOP_CHAN_LEF) $(TOP_CHAN_LIB) tools/tools.mk $(TOOL_STAMP)

TOP_ENV = KIT_LEFS="$(TOP_LEFS)" KIT_LIBS="$(TOP_LIBS)" KIT_RC=$(KIT_RC) FUNC_SDC=$(TOP_SDC)

# From the clock tree on, the stages time the slow and fast corners together
# and repair hold in shift mode too
TOP_SHIFT_SDC     := constraints/$(TOP).shift.sdc
top_corner_libs    = $(CELL_LIB_$(1)) $(call ram_lib,$(TABLE_RAM),$(1)) $(call top_chan_lib,$(1))
TOP_CORNER_ENV    := TIMING_CORNERS="slow fast" KIT_LIBS_slow="$(call top_corner_libs,slow)" \
                     KIT_LIBS_fast="$(call top_corner_libs,fast)" SHIFT_SDC=$(TOP_SHIFT_SDC)
TOP_CORNER_INPUTS := $(TOP_SHIFT_SDC) $(call top_corner_libs,fast) flow/common/fanout_tree.tcl flow/common/clock_gates.tcl \
                     $(TOP_FLOW)/latency.tcl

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
# Stages: floorplan, scan swap, grid, global placement with the chains,
# detailed placement, clock tree, global route, detailed route, route repair
# and the final views. The swap comes before the grid because odb edits of
# instances fail once the supply wires exist.
# $(call top_stage,NAME,INPUT[,OUTPUT,MORE_INPUTS,MORE_ENV])
define top_stage
$(TOP_STAMPS)/$(1): $(2) $(TOOL_STAMP) FORCE
	@$$(call hash_inputs,$(2) $(TOP_FLOW)/$(1).tcl $(TOP_COMMON) $(4))

$(or $(3),$(TOP_BUILD)/$(1).odb): $(TOP_STAMPS)/$(1)
	@echo "$(1) of $(TOP)"
	@mkdir -p $(TOP_REPORTS) && rm -f $(TOP_REPORTS)/$(1).txt
	@$$(call run_logged,$(TOP_LOGS)/$(1).log,$(TOP_ENV) $(5) STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ \
	    STAGE_RECORD=$(TOP_REPORTS)/$(1).txt $$(call layout,$(TOP_FLOW)/$(1).tcl))
	@$$(call top_constraints_clean,$(TOP_LOGS)/$(1).log)
	@test -s $$@ || { echo "$(1) ended without writing $$@"; exit 1; }
endef

$(eval $(call top_stage,floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,scan_swap,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,grid,$(TOP_BUILD)/scan_swap.odb))
$(eval $(call top_stage,global_place,$(TOP_BUILD)/grid.odb,,flow/common/spares.tcl))
$(eval $(call top_stage,detail_place,$(TOP_BUILD)/global_place.odb))

TOP_PLACED := $(TOP_BUILD)/detail_place.odb
TOP_FINAL  := $(TOP_BUILD)/final

$(eval $(call top_stage,clock_tree,$(TOP_PLACED),,$(TOP_CORNER_INPUTS),$(TOP_CORNER_ENV)))
$(eval $(call top_stage,global_route,$(TOP_BUILD)/clock_tree.odb,,$(TOP_CORNER_INPUTS),$(TOP_CORNER_ENV)))
$(eval $(call top_stage,detail_route,$(TOP_BUILD)/global_route.odb,,$(TOP_CORNER_INPUTS),$(TOP_CORNER_ENV)))
$(eval $(call top_stage,route_repair,$(TOP_BUILD)/detail_route.odb,,$(TOP_CORNER_INPUTS),$(TOP_CORNER_ENV)))
$(eval $(call top_stage,final,$(TOP_BUILD)/route_repair.odb,$(TOP_FINAL)/$(TOP).odb,\
    $(TOP_CORNER_INPUTS) $(RCX_INPUTS),$(TOP_CORNER_ENV) $(RCX_ENV)))

# The final stage writes its DEF, netlist and parasitics beside the database
TOP_FINAL_DEF  := $(TOP_FINAL)/$(TOP).def
TOP_FINAL_SPEF := $(foreach corner,$(CORNERS),$(TOP_FINAL)/$(TOP)_$(corner).spef)
$(TOP_FINAL_DEF) $(TOP_FINAL)/$(TOP).v $(TOP_FINAL_SPEF): $(TOP_FINAL)/$(TOP).odb
	@test -f $@ || { echo "$@ is missing: remove $< to rebuild the final views"; exit 1; }

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The routed DEF streamed with the layouts of the cells, the table SRAM and
# the partition. The layer properties are a run-time copy of the kit's with
# the LEFs' full paths, because KLayout reads them from the DEF's folder and
# drops the vias with only a warning where it finds none.
TOP_GDS     := $(TOP_FINAL)/$(TOP).gds
TOP_LAYOUTS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(TABLE_RAM).gds $(TOP_CHAN_GDS)

$(TOP_GDS): $(TOP_FINAL_DEF) $(TOP_CHAN_GDS)
	@echo "GDS of $(TOP)"
	@sed -e 's#<lef-files></lef-files>#$(foreach lef,$(TOP_LEFS),<lef-files>$(abspath $(lef))</lef-files>)#' \
	     -e 's#<map-file>[^<]*</map-file>#<map-file>$(KIT_LAYER_MAP)</map-file>#' \
	     $(KIT_LAYERS) > $(TOP_FINAL)/$(TOP).lyt
	@$(call run_logged,$(TOP_LOGS)/gds.log,GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz \
	    -rd design_name=$(TOP) -rd in_def=$(abspath $<) -rd in_files="$(abspath $(TOP_LAYOUTS))" -rd seal_file= \
	    -rd tech_file=$(abspath $(TOP_FINAL)/$(TOP).lyt) -rd layer_map= -rd out_file=$(abspath $@) \
	    -r $(FLOW_HOME)/util/def2stream.py)
	@if grep -q '^\[ERROR\]' $(TOP_LOGS)/gds.log; then grep '^\[ERROR\]' $(TOP_LOGS)/gds.log; rm -f $@; exit 1; fi

# ---------------------------------------------------------------------------
# Checks and picture
# ---------------------------------------------------------------------------
.PHONY: top-check top-check-bad top-picture top-grid-check top-grid-check-bad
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

TOP_PICTURE := $(TOP_FINAL)/$(TOP).png
$(TOP_PICTURE): $(TOP_FINAL_DEF) $(TOP_FLOW)/picture.tcl
	@$(call run_logged,$(TOP_LOGS)/picture_final.log,KIT_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< \
	    PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) $(TOP_FLOW)/picture.tcl)
	@echo "picture: $@"

# The README's small picture of the final top
.PHONY: readme-picture
readme-picture: $(TOP_FINAL_DEF) $(TOP_FLOW)/picture.tcl
	@$(call run_logged,$(TOP_LOGS)/picture_readme.log,KIT_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< \
	    PICTURE=doc/images/$(TOP).png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) $(TOP_FLOW)/picture.tcl)
	@echo "picture: doc/images/$(TOP).png"

# Supply joins to the partitions and the table SRAMs, and the spacing of
# wide TopMetal2 lines, on the routed database
top-grid-check: $(TOP_FINAL)/$(TOP).odb
	@$(call run_logged,$(TOP_LOGS)/grid_check.log,$(TOP_ENV) CHECK_INPUT=$< \
	    $(call layout,$(TOP_FLOW)/grid_check.tcl))

# The check must fail on a copy that holds a wide TopMetal2 line 3 um from
# a strap
top-grid-check-bad: $(TOP_FINAL)/$(TOP).odb
	@echo "grid check of $(TOP) on a wide TopMetal2 line too close to a strap"
	@if $(TOP_ENV) CHECK_INPUT=$< CHECK_DAMAGE=1 $(call layout,$(TOP_FLOW)/grid_check.tcl) \
	    > $(TOP_LOGS)/grid_check_bad.log 2>&1; then \
	    echo "the grid check passed a TopMetal2 spacing fault"; exit 1; fi
	@grep -q 'FAIL  wide_spacing' $(TOP_LOGS)/grid_check_bad.log || \
	    { echo "the grid check failed for another reason"; tail -20 $(TOP_LOGS)/grid_check_bad.log; exit 1; }
	@echo "check: the grid check of $(TOP) fails on the added line, as it must"

# ---------------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------------
# Placed cells of each level's final database by origin, against the
# synthesized netlist of that level
.PHONY: cell-classes
cell-classes: $(CHAN_FINAL)/$(CHAN).odb $(TOP_FINAL)/$(TOP).odb
	@$(call run_logged,$(CHAN_LOGS)/cell_classes.log,CLASS_INPUT=$(CHAN_FINAL)/$(CHAN).odb \
	    CLASS_NETLIST=$(CHAN_NETLIST) $(call layout,scripts/cell_classes.tcl))
	@$(call run_logged,$(TOP_LOGS)/cell_classes.log,CLASS_INPUT=$(TOP_FINAL)/$(TOP).odb \
	    CLASS_NETLIST=$(TOP_NETLIST) $(call layout,scripts/cell_classes.tcl))
	@grep -h '^cells:' $(CHAN_LOGS)/cell_classes.log $(TOP_LOGS)/cell_classes.log

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-scan-swap top-grid top-global-place top-detail-place top-place top-timing \
        top-clock-tree top-global-route top-detail-route top-route-repair top-final top-gds top-layout top-clean
top-synth:        $(TOP_NETLIST)
top-floorplan:    $(TOP_BUILD)/floorplan.odb
top-scan-swap:    $(TOP_BUILD)/scan_swap.odb
top-grid:         $(TOP_BUILD)/grid.odb
top-global-place: $(TOP_BUILD)/global_place.odb
top-detail-place: $(TOP_PLACED)
top-place:        top-detail-place top-check top-timing
top-clock-tree:   $(TOP_BUILD)/clock_tree.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-detail-route: $(TOP_BUILD)/detail_route.odb
top-route-repair: $(TOP_BUILD)/route_repair.odb
top-final:        $(TOP_FINAL)/$(TOP).odb
top-gds:          $(TOP_GDS)
top-layout:       top-gds $(TOP_PICTURE) top-grid-check
	@cat $(foreach stage,clock_tree global_route detail_route route_repair final,$(TOP_REPORTS)/$(stage).txt)

top-timing:
	@cat $(TOP_REPORTS)/global_place.txt $(TOP_REPORTS)/detail_place.txt

# Only what this flow writes goes
top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_FINAL) $(TOP_LOGS) $(TOP_REPORTS) $(TOP_STAMPS) \
	    $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/*.v $(TOP_BUILD)/*.png

# Level targets after placement
.PHONY: cts-$(TOP) route-$(TOP) final-$(TOP) gds-$(TOP) layout-$(TOP)
cts-$(TOP):       top-clock-tree
route-$(TOP):     top-route-repair
final-$(TOP):     top-final
gds-$(TOP):       top-gds
layout-$(TOP):    top-layout

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# LEF and one timing view a corner, each in a session of its own, from
# constraints without the port drivers that name the slow library
TOP_ABSTRACT  := $(TOP_BUILD)/abstract
TOP_LEF       := $(TOP_ABSTRACT)/$(TOP).lef
TOP_VIEW_LIBS := $(foreach corner,$(CORNERS),$(TOP_ABSTRACT)/$(TOP)_$(corner).lib)

$(TOP_STAMPS)/abstract: $(TOP_FINAL)/$(TOP).odb $(TOOL_STAMP) FORCE
	@$(call hash_inputs,$< $(TOP_FINAL_SPEF) flow/common/abstract.tcl $(TOP_COMMON) \
	    $(call top_corner_libs,typ) $(call top_corner_libs,fast))

$(TOP_LEF) $(TOP_VIEW_LIBS) &: $(TOP_STAMPS)/abstract
	@echo "abstract of $(TOP)"
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $(TOP_SDC) > $(@D)/$(TOP).views.sdc
	@$(foreach corner,$(CORNERS),\
	    $(call run_logged,$(TOP_LOGS)/abstract_$(corner).log,$(TOP_ENV) KIT_LIBS="$(call top_corner_libs,$(corner))" \
	        VIEW_CORNER=$(corner) VIEW_SDC=$(@D)/$(TOP).views.sdc VIEW_SPEF=$(TOP_FINAL)/$(TOP)_$(corner).spef \
	        LEVEL_SETTINGS=$(TOP_FLOW)/settings.tcl STAGE_INPUT=$(TOP_FINAL)/$(TOP).odb STAGE_OUTPUT=$(@D) $(call layout,flow/common/abstract.tcl)) &&) true

.PHONY: top-abstract
top-abstract: $(TOP_LEF) $(TOP_VIEW_LIBS)
