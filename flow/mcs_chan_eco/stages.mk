# ===========================================================================
# stages.mk
# Make rules of the ECO on the routed channel partition
# ===========================================================================

include tools/eco.mk

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# The frozen RTL, bench and model are copied and every patch in eco/ is
# applied to the copy: the RTL patches first, then those of the bench
# (*.tb.patch). A patch that does not apply exactly stops the build.
ECO_SRC         := build/eco/src
ECO_STAMPS      := build/eco/stamps
ECO_PATCH_DIR   ?= eco
ECO_PATCHES      = $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_RTL_PATCHES  = $(filter-out %.tb.patch,$(ECO_PATCHES))
ECO_TB_PATCHES   = $(filter %.tb.patch,$(ECO_PATCHES))
ECO_COPIED      := rtl tb model
ECO_APPLIED     := $(ECO_SRC)/applied.txt

# File lists of the copy, with paths from the repository's root
ECO_CHAN_LIST   := $(ECO_SRC)/$(CHAN).f
ECO_TOP_LIST    := $(ECO_SRC)/$(TOP).f

$(ECO_STAMPS)/src: FORCE
	@$(call hash_inputs,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES))

$(ECO_APPLIED): $(ECO_STAMPS)/src
	@echo "patched sources in $(ECO_SRC)"
	@test -n "$(ECO_RTL_PATCHES)" || { echo "no RTL patch in $(ECO_PATCH_DIR)/"; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
	    patch -p1 -s -F0 -N -r - --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || \
	        { echo "$$patch does not apply to the frozen sources"; rm -rf $(ECO_SRC); exit 1; }; \
	    echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $(ECO_SRC)/applied.new; \
	done
	@for level in $(CHAN) $(TOP); do \
	    awk 'NF && !/^#/ { print "$(ECO_SRC)/" $$0 }' $(ECO_SRC)/rtl/$$level.f > $(ECO_SRC)/$$level.f; \
	done
	@mv $(ECO_SRC)/applied.new $@
	@cat $@

# ---------------------------------------------------------------------------
# Synthesis of the patched partition and of the guard alone
# ---------------------------------------------------------------------------
# The patched partition is synthesized as the frozen one was, for the
# sign-off's comparison of the ECO netlist. The guard alone gives the cells
# that the ECO adds.
ECO             := $(CHAN)_eco
ECO_BUILD       := build/$(ECO)
ECO_FLOW        := flow/$(ECO)
ECO_LOGS        := $(ECO_BUILD)/logs
ECO_REPORTS     := $(ECO_BUILD)/reports
ECO_GUARD       := mcs_chan_faw_guard
ECO_GUARD_SDC   := constraints/$(ECO_GUARD).sdc
# The window places the guard with one flag per entry: 8 banks of depth 2
ECO_GUARD_PARAMETERS := N=16
ECO_NETLIST     := $(ECO_BUILD)/1_synth/$(CHAN).v
ECO_GUARD_V     := $(ECO_BUILD)/guard/$(ECO_GUARD).v
ECO_SYNTH_LIBS  := $(CHAN_LIBS_slow) $(call ram_lib,$(TABLE_RAM),slow)

$(ECO_STAMPS)/1_synth: $(ECO_APPLIED) $(TOOL_STAMP) FORCE
	@$(call hash_inputs,$(ECO_APPLIED) $(shell find $(ECO_SRC)/rtl -type f | sort) $(CHAN_SDC) $(ECO_GUARD_SDC) \
	    $(SYNTH_SCRIPT) $(SYNTH_PARAMETER_SCRIPT) tools/tools.mk tools/eco.mk $(TOOL_STAMP) $(ECO_SYNTH_LIBS))

$(ECO_NETLIST): $(ECO_STAMPS)/1_synth
	@echo "synthesis of the patched $(CHAN)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call run_logged,$(ECO_LOGS)/1_synth.log,$(call synthesize,$(CHAN),$(ECO_CHAN_LIST),$(CHAN_SDC),$(@D),\
	    $(ECO_SYNTH_LIBS),$(CHAN_LEFS),rst_n))
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt

$(ECO_GUARD_V): $(ECO_STAMPS)/1_synth
	@echo "synthesis of $(ECO_GUARD)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call run_logged,$(ECO_LOGS)/1_guard.log,$(call synthesize_module,$(ECO_GUARD),$(ECO_CHAN_LIST),$(ECO_GUARD_SDC),$(@D),\
	    $(ECO_SYNTH_LIBS),$(CHAN_LEFS),$(ECO_GUARD_PARAMETERS)))
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.rpt

# ---------------------------------------------------------------------------
# ECO stages on the frozen routed database
# ---------------------------------------------------------------------------
ECO_FINAL       := $(ECO_BUILD)/final
ECO_FROZEN_DB   := $(CHAN_FINAL)/$(CHAN).odb
ECO_SCRIPTS     := $(ECO_FLOW)/settings.tcl $(ECO_FLOW)/edits.tcl
ECO_ENV          = $(CHAN_ENV) $(CHAN_CORNER_ENV) FROZEN_CELLS=$(ECO_BUILD)/frozen_cells.txt \
                   $(foreach corner,$(TIMING_CORNERS_ECO),FROZEN_SPEF_$(corner)=$(CHAN_FINAL)/$(CHAN)_$(corner).spef)
TIMING_CORNERS_ECO := slow fast

# $(call eco_stage,NAME,SCRIPT,INPUT,OUTPUT,MORE_INPUTS,MORE_ENV)
define eco_stage
$(ECO_STAMPS)/$(1): $(3) $(5) $(TOOL_STAMP) FORCE
	@$$(call hash_inputs,$(3) $(2) $(ECO_SCRIPTS) $(CHAN_COMMON) $(CHAN_CORNER_INPUTS) $(5))

$(4): $(ECO_STAMPS)/$(1)
	@echo "$(1) of $(CHAN)"
	@rm -f $(ECO_REPORTS)/$(1).txt
	@$$(call run_logged,$(ECO_LOGS)/$(1).log,$(ECO_ENV) $(6) STAGE_INPUT=$(3) STAGE_OUTPUT=$(4) \
	    STAGE_RECORD=$(ECO_REPORTS)/$(1).txt $$(call layout,$(2)))
	@test -s $(4) || { echo "$(1) ended without writing $(4)"; exit 1; }
endef

$(eval $(call eco_stage,eco_1_place,$(ECO_FLOW)/place.tcl,$(ECO_FROZEN_DB),$(ECO_BUILD)/eco_1_place.odb,\
    $(ECO_GUARD_V) $(CHAN_FINAL_SPEF),GUARD_NETLIST=$(ECO_GUARD_V)))
$(eval $(call eco_stage,eco_2_route,$(ECO_FLOW)/route.tcl,$(ECO_BUILD)/eco_1_place.odb,$(ECO_BUILD)/eco_2_route.odb))
$(eval $(call eco_stage,eco_3_final,$(ECO_FLOW)/final.tcl,$(ECO_BUILD)/eco_2_route.odb,$(ECO_FINAL)/$(CHAN).odb,\
    flow/mcs_chan/final.tcl $(RCX_INPUTS),$(RCX_ENV)))

ECO_FINAL_DEF   := $(ECO_FINAL)/$(CHAN).def
ECO_FINAL_V     := $(ECO_FINAL)/$(CHAN).v
ECO_POWER_V     := $(ECO_FINAL)/$(CHAN)_power.v
ECO_FINAL_SPEF  := $(foreach corner,$(CORNERS),$(ECO_FINAL)/$(CHAN)_$(corner).spef)
$(ECO_FINAL_DEF) $(ECO_FINAL_V) $(ECO_POWER_V) $(ECO_FINAL_SPEF): $(ECO_FINAL)/$(CHAN).odb
	@test -f $@ || { echo "$@ is missing: remove $< to rebuild the final views"; exit 1; }

# ---------------------------------------------------------------------------
# GDS and abstract of the ECO partition
# ---------------------------------------------------------------------------
# Streamed as the frozen partition is, from a run-time copy of the kit's
# layer properties with the LEFs' full paths
# $(call stream_gds,NAME,DEF,LEFS,LAYOUTS,LYT,GDS,LOG)
stream_gds = sed -e 's\#<lef-files></lef-files>\#$(foreach lef,$(3),<lef-files>$(abspath $(lef))</lef-files>)\#' \
                 -e 's\#<map-file>[^<]*</map-file>\#<map-file>$(KIT_LAYER_MAP)</map-file>\#' \
                 $(KIT_LAYERS) > $(5) && \
             $(call run_logged,$(7),GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz \
                 -rd design_name=$(1) -rd in_def=$(abspath $(2)) -rd in_files="$(abspath $(4))" -rd seal_file= \
                 -rd tech_file=$(abspath $(5)) -rd layer_map= -rd out_file=$(abspath $(6)) \
                 -r $(FLOW_HOME)/util/def2stream.py) && \
             if grep -q '^\[ERROR\]' $(7); then grep '^\[ERROR\]' $(7); rm -f $(6); exit 1; fi

ECO_GDS         := $(ECO_FINAL)/$(CHAN).gds
ECO_ABSTRACT    := $(ECO_BUILD)/abstract
ECO_LEF         := $(ECO_ABSTRACT)/$(CHAN).lef
ECO_VIEW_LIBS   := $(foreach corner,$(CORNERS),$(ECO_ABSTRACT)/$(CHAN)_$(corner).lib)

$(ECO_GDS): $(ECO_FINAL_DEF)
	@echo "GDS of the ECO $(CHAN)"
	@$(call stream_gds,$(CHAN),$<,$(CHAN_LEFS),$(CHAN_LAYOUTS),$(ECO_FINAL)/$(CHAN).lyt,$@,$(ECO_LOGS)/eco_gds.log)

$(ECO_STAMPS)/eco_abstract: $(ECO_FINAL)/$(CHAN).odb $(TOOL_STAMP) FORCE
	@$(call hash_inputs,$< $(ECO_FINAL_SPEF) flow/common/abstract.tcl $(CHAN_COMMON) $(CHAN_LIBS_typ) $(CHAN_LIBS_fast))

# One corner a session, as for the frozen partition. The outline and pins
# are frozen, so the abstract LEF must come out as the frozen one. Only the
# antenna figures of a pin may differ, because the router can move the wire
# of a pin's net beside a new cell. The top's sign-off after the ECO reads
# this LEF, so its antenna check takes the new figures.
same_abstract = cmp -s <(grep -v '^ *ANTENNA' $(1)) <(grep -v '^ *ANTENNA' $(2))

$(ECO_LEF) $(ECO_VIEW_LIBS) &: $(ECO_STAMPS)/eco_abstract
	@echo "abstract of the ECO $(CHAN)"
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $(CHAN_SDC) > $(@D)/$(CHAN).views.sdc
	@$(foreach corner,$(CORNERS),\
	    $(call run_logged,$(ECO_LOGS)/eco_abstract_$(corner).log,$(CHAN_ENV) KIT_LIBS="$(CHAN_LIBS_$(corner))" \
	        VIEW_CORNER=$(corner) VIEW_SDC=$(@D)/$(CHAN).views.sdc VIEW_SPEF=$(ECO_FINAL)/$(CHAN)_$(corner).spef \
	        LEVEL_SETTINGS=$(CHAN_FLOW)/settings.tcl STAGE_INPUT=$(ECO_FINAL)/$(CHAN).odb STAGE_OUTPUT=$(@D) \
	        $(call layout,flow/common/abstract.tcl)) &&) true
	@if cmp -s $(ECO_LEF) $(CHAN_LEF); then echo "check: the ECO abstract LEF equals the frozen one"; \
	elif $(call same_abstract,$(CHAN_LEF),$(ECO_LEF)); then \
	    echo "check: the ECO abstract LEF equals the frozen one but for pin antenna figures"; \
	    { diff $(CHAN_LEF) $(ECO_LEF) || true; } | grep ANTENNA | head; \
	else echo "check: FAIL  the ECO abstract LEF differs from the frozen one"; diff $(CHAN_LEF) $(ECO_LEF) | head; exit 1; fi

# ---------------------------------------------------------------------------
# Top with the ECO partition
# ---------------------------------------------------------------------------
# The top's layout is not touched: its routed DEF is streamed again with the
# ECO partition's layout in all four places.
ECO_TOP_BUILD   := build/$(TOP)_eco
ECO_TOP_GDS     := $(ECO_TOP_BUILD)/$(TOP).gds
ECO_TOP_LEFS    := $(TECH_LEF) $(CELL_LEF) $(call ram_lef,$(TABLE_RAM)) $(ECO_LEF)

$(ECO_TOP_GDS): $(TOP_FINAL_DEF) $(ECO_GDS) $(ECO_LEF)
	@echo "GDS of $(TOP) with the ECO $(CHAN)"
	@mkdir -p $(@D)
	@$(call stream_gds,$(TOP),$<,$(ECO_TOP_LEFS),$(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(TABLE_RAM).gds \
	    $(ECO_GDS),$(ECO_TOP_BUILD)/$(TOP).lyt,$@,$(ECO_TOP_BUILD)/gds.log)

# The top's netlist with supply connections, and its abstract with the ECO
# partition's timing views, for the hand-off
ECO_TOP_POWER_V  := $(ECO_TOP_BUILD)/$(TOP)_power.v
ECO_TOP_ABSTRACT := $(ECO_TOP_BUILD)/abstract
ECO_TOP_LEF      := $(ECO_TOP_ABSTRACT)/$(TOP).lef
ECO_TOP_LIBS     := $(foreach corner,$(CORNERS),$(ECO_TOP_ABSTRACT)/$(TOP)_$(corner).lib)
eco_top_libs      = $(CELL_LIB_$(1)) $(call ram_lib,$(TABLE_RAM),$(1)) $(ECO_ABSTRACT)/$(CHAN)_$(1).lib

$(ECO_TOP_POWER_V): $(TOP_FINAL)/$(TOP).odb
	@mkdir -p $(@D)
	@$(call run_logged,$(ECO_TOP_BUILD)/power_netlist.log,STAGE_INPUT=$< STAGE_OUTPUT=$@ \
	    $(call layout,flow/common/power_netlist.tcl))

$(ECO_STAMPS)/eco_top_abstract: $(TOP_FINAL)/$(TOP).odb $(ECO_VIEW_LIBS) $(TOOL_STAMP) FORCE
	@$(call hash_inputs,$< $(TOP_FINAL_SPEF) $(ECO_VIEW_LIBS) flow/common/abstract.tcl $(TOP_FLOW)/settings.tcl \
	    $(TOP_SDC) tools/tools.mk $(TOOL_STAMP))

$(ECO_TOP_LEF) $(ECO_TOP_LIBS) &: $(ECO_STAMPS)/eco_top_abstract
	@echo "abstract of $(TOP) with the ECO $(CHAN)"
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $(TOP_SDC) > $(@D)/$(TOP).views.sdc
	@$(foreach corner,$(CORNERS),\
	    $(call run_logged,$(ECO_TOP_BUILD)/abstract_$(corner).log,KIT_LEFS="$(ECO_TOP_LEFS)" KIT_RC=$(KIT_RC) \
	        KIT_LIBS="$(call eco_top_libs,$(corner))" THREADS=$(THREADS) \
	        VIEW_CORNER=$(corner) VIEW_SDC=$(@D)/$(TOP).views.sdc VIEW_SPEF=$(TOP_FINAL)/$(TOP)_$(corner).spef \
	        LEVEL_SETTINGS=$(TOP_FLOW)/settings.tcl STAGE_INPUT=$(TOP_FINAL)/$(TOP).odb STAGE_OUTPUT=$(@D) \
	        $(call layout,flow/common/abstract.tcl)) &&) true

# ---------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ---------------------------------------------------------------------------
# The netlist descends from the frozen synthesis, whose stages hold the
# names of its inner nets.
.PHONY: equiv-$(ECO)
equiv-$(ECO): $(ECO_FINAL_V) $(ECO_APPLIED)
	@echo "equivalence of the ECO $(CHAN) netlist with the patched RTL"
	@$(call run_logged,$(ECO_LOGS)/equiv.log,$(call prove_equal,$(ECO_BUILD)/equiv,$(ECO_CHAN_LIST),\
	    $(ECO_FINAL_V),$(CHAN_BUILD)/1_synth/stages,$(CELL_LIB_slow),$(call ram_lib,$(QUEUE_RAM),slow)))
	@grep -E 'Verdict' $(ECO_LOGS)/equiv.log

# ---------------------------------------------------------------------------
# Failing cases of the ECO's own checks
# ---------------------------------------------------------------------------
# A patch whose context the frozen RTL lacks must stop the sources, the
# count of changed cells must fail the final ECO database under a limit of
# 0.1%, and the abstract comparison must fail on a pin moved by one track.
ECO_TESTS := build/eco_tests

.PHONY: eco-checks-test
eco-checks-test: $(ECO_FINAL)/$(CHAN).odb
	@echo "patched sources with tests/cases/eco_stale.patch"
	@rm -rf $(ECO_TESTS) && mkdir -p $(ECO_TESTS)/patches $(ECO_LOGS)
	@cp tests/cases/eco_stale.patch $(ECO_TESTS)/patches/
	@if $(MAKE) --no-print-directory eco-sources ECO_PATCH_DIR=$(ECO_TESTS)/patches ECO_SRC=$(ECO_TESTS)/src \
	    ECO_STAMPS=$(ECO_TESTS)/stamps > $(ECO_LOGS)/stale_patch.log 2>&1; then \
	    echo "the sources were patched with a stale patch"; exit 1; fi
	@grep 'does not apply' $(ECO_LOGS)/stale_patch.log
	@test ! -e $(ECO_TESTS)/src || { echo "a failed patch left $(ECO_TESTS)/src behind"; exit 1; }
	@echo "changed cells of the ECO against a limit of 0.1%"
	@if $(CHAN_ENV) FROZEN_CELLS=$(ECO_BUILD)/frozen_cells.txt CASE_INPUT=$(ECO_FINAL)/$(CHAN).odb \
	    CASE_RECORD=$(ECO_TESTS)/change_limit.txt CASE_LISTING=$(ECO_TESTS)/change_limit_cells.txt \
	    $(call layout,tests/cases/eco_change_limit.tcl) > $(ECO_LOGS)/change_limit.log 2>&1; then \
	    echo "the count of changed cells passed a limit of 0.1%"; exit 1; fi
	@grep -m1 'the ECO changed' $(ECO_LOGS)/change_limit.log
	@echo "abstract comparison with a pin moved by one track"
	@sed -f tests/cases/abstract_pin_moved.sed $(CHAN_LEF) > $(ECO_TESTS)/pin_moved.lef
	@if $(call same_abstract,$(CHAN_LEF),$(ECO_TESTS)/pin_moved.lef); then \
	    echo "the abstract comparison passed a moved pin"; exit 1; fi
	@echo "check: the three ECO checks fail on their cases, as they must"

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: eco-sources eco-synth eco-place eco-route eco-final eco-layout eco-top clean-eco
eco-sources: $(ECO_APPLIED)
eco-synth:   $(ECO_NETLIST) $(ECO_GUARD_V)
eco-place:   $(ECO_BUILD)/eco_1_place.odb
eco-route:   $(ECO_BUILD)/eco_2_route.odb
eco-final:   $(ECO_FINAL)/$(CHAN).odb
eco-layout:  $(ECO_NETLIST) $(ECO_GDS) $(ECO_LEF) $(ECO_VIEW_LIBS)
	@cat $(foreach stage,eco_1_place eco_2_route eco_3_final,$(ECO_REPORTS)/$(stage).txt)
eco-top:     $(ECO_TOP_GDS) $(ECO_TOP_POWER_V) $(ECO_TOP_LEF) $(ECO_TOP_LIBS)

clean-eco:
	rm -rf build/eco $(ECO_BUILD) $(ECO_TOP_BUILD)
