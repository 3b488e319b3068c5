# ===========================================================================
# metal.mk
# Metal-only change stages on the routed partition
# ===========================================================================

METAL_SETTINGS := $(CHAN_FLOW)/settings.tcl $(ECO_FLOW)/metal_settings.tcl
METAL_COMMON   := flow/common/metal_change.tcl flow/common/open.tcl $(METAL_SETTINGS) $(CHAN_SDC) \
                  $(CHAN_LIBS_slow) tools/tools.mk $(TOOL_STAMP)
METAL_ENV       = $(CHAN_ENV) $(CHAN_CORNER_ENV) METAL_SETTINGS="$(METAL_SETTINGS)"

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# $(call metal_change,NAME,BUILD,START_DEF,CHANGE_FILE)
# The start DEF is a routed partition with spares, and the change file a
# Tcl file of new_net, join_spare and move_pin lines.
define metal_change
$(2)/stamps/metal_1_patch: $(3) $(4) $(TOOL_STAMP) FORCE
	@$$(call hash_inputs,$(3) $(4) flow/common/metal_patch.tcl $(METAL_COMMON))

$(2)/metal_1_patch.def: $(2)/stamps/metal_1_patch
	@echo "metal_1_patch of $(1)"
	@$$(call run_logged,$(2)/logs/metal_1_patch.log,$(METAL_ENV) STAGE_INPUT=$(3) METAL_CHANGE=$(4) \
	    STAGE_OUTPUT=$$@ METAL_NETS=$(2)/metal_1_changed_nets.txt STAGE_RECORD=$(2)/reports/metal_1_patch.txt \
	    $$(call layout,flow/common/metal_patch.tcl))

$(2)/stamps/metal_2_route: $(2)/metal_1_patch.def $(TOOL_STAMP) FORCE
	@$$(call hash_inputs,$(2)/metal_1_patch.def $(2)/metal_1_changed_nets.txt flow/common/metal_route.tcl \
	    $(METAL_COMMON))

$(2)/metal_2_route.def: $(2)/stamps/metal_2_route
	@echo "metal_2_route of $(1)"
	@$$(call run_logged,$(2)/logs/metal_2_route.log,$(METAL_ENV) STAGE_INPUT=$(2)/metal_1_patch.def \
	    METAL_NETS=$(2)/metal_1_changed_nets.txt STAGE_OUTPUT=$$@ STAGE_RECORD=$(2)/reports/metal_2_route.txt \
	    $$(call layout,flow/common/metal_route.tcl))

$(2)/stamps/metal_3_splice: $(2)/metal_2_route.def $(TOOL_STAMP) FORCE
	@$$(call hash_inputs,$(3) $(2)/metal_1_patch.def $(2)/metal_2_route.def $(2)/metal_1_changed_nets.txt \
	    flow/common/metal_splice.tcl)

$(2)/final/$(CHAN).def: $(2)/stamps/metal_3_splice
	@echo "metal_3_splice of $(1)"
	@$$(call run_logged,$(2)/logs/metal_3_splice.log,METAL_START=$(3) STAGE_INPUT=$(2)/metal_1_patch.def \
	    METAL_ROUTED=$(2)/metal_2_route.def METAL_NETS=$(2)/metal_1_changed_nets.txt STAGE_OUTPUT=$$@ \
	    STAGE_RECORD=$(2)/reports/metal_3_splice.txt tclsh flow/common/metal_splice.tcl)

$(2)/stamps/metal_4_final: $(2)/final/$(CHAN).def $(TOOL_STAMP) FORCE
	@$$(call hash_inputs,$(2)/final/$(CHAN).def flow/common/metal_final.tcl $(RCX_INPUTS) $(CHAN_CORNER_INPUTS) \
	    $(METAL_COMMON))

$(2)/final/$(CHAN).odb: $(2)/stamps/metal_4_final
	@echo "metal_4_final of $(1)"
	@$$(call run_logged,$(2)/logs/metal_4_final.log,$(METAL_ENV) $(RCX_ENV) METAL_NETS=$(2)/metal_1_changed_nets.txt \
	    STAGE_OUTPUT=$$@ STAGE_RECORD=$(2)/reports/metal_4_final.txt $$(call layout,flow/common/metal_final.tcl))

$(2)/final/$(CHAN).gds: $(2)/final/$(CHAN).def
	@echo "GDS of $(1)"
	@started=$$$$(date +%s); \
	$$(call stream_gds,$(CHAN),$$<,$(CHAN_LEFS),$(CHAN_LAYOUTS),$(2)/final/$(CHAN).lyt,$$@,$(2)/logs/metal_5_gds.log); \
	printf '%-16s %d s\n' metal_gds $$$$(( $$$$(date +%s) - started )) > $(2)/reports/metal_5_gds.txt

.PHONY: metal-$(1) metal-$(1)-leaves
metal-$(1): $(2)/final/$(CHAN).odb $(2)/final/$(CHAN).gds
	@cat $(foreach stage,metal_1_patch metal_2_route metal_3_splice metal_4_final metal_5_gds,$(2)/reports/$(stage).txt)

# Tree nets with a free place near a spare flip-flop: make metal-NAME-leaves SPARE=INSTANCE
metal-$(1)-leaves: $(3)
	@test -n "$$(SPARE)" || { echo "name the spare flip-flop: SPARE=INSTANCE"; exit 1; }
	@$(METAL_ENV) STAGE_INPUT=$(3) METAL_SPARE=$$(SPARE) $$(call layout,flow/common/metal_patch.tcl) | grep '^metal:'
endef

# ---------------------------------------------------------------------------
# Trial on a copy of the ECO partition
# ---------------------------------------------------------------------------
# The copy is taken without a rule on the ECO database, so that no ECO
# stage runs again for it.
METAL_TRIAL_SOURCE := $(ECO_FINAL_DEF)
METAL_TRIAL_BUILD  := build/$(CHAN)_trial
METAL_TRIAL_START  := $(METAL_TRIAL_BUILD)/start/$(CHAN).def
METAL_TRIAL_CHANGE := tests/cases/spare_trial.tcl

$(METAL_TRIAL_START): FORCE
	@test -f $(METAL_TRIAL_SOURCE) || { echo "$(METAL_TRIAL_SOURCE) is missing: build the ECO partition first"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(METAL_TRIAL_SOURCE) $@ || cp $(METAL_TRIAL_SOURCE) $@

$(eval $(call metal_change,trial,$(METAL_TRIAL_BUILD),$(METAL_TRIAL_START),$(METAL_TRIAL_CHANGE)))

# ---------------------------------------------------------------------------
# Failing cases of the stage's checks
# ---------------------------------------------------------------------------
# Each case starts from the trial's copy and must fail for its own reason: a
# removed fill cell, a spare moved one site onto its neighbour (which the
# router cannot route clean), a held net that lost its wire, a spare
# flip-flop clocked behind a clock gate, a changed net cut open in the
# final DEF, a changed clock net that lost the tree's rule in the final
# DEF, and the changed nets routed again with the clock nets' rule taken
# off, which brings one of them too close to a held tree net that carries
# the rule.
METAL_TESTS := build/metal_tests

# $(call metal_case,CASE): patch, route and splice with a change file of tests/cases
metal_case = $(METAL_ENV) STAGE_INPUT=$(METAL_TRIAL_START) METAL_CHANGE=tests/cases/$(1).tcl \
                 STAGE_OUTPUT=$(METAL_TESTS)/$(1)/metal_1_patch.def METAL_NETS=$(METAL_TESTS)/$(1)/nets.txt \
                 STAGE_RECORD=$(METAL_TESTS)/$(1)/metal_1_patch.txt $(call layout,flow/common/metal_patch.tcl) && \
             $(METAL_ENV) STAGE_INPUT=$(METAL_TESTS)/$(1)/metal_1_patch.def METAL_NETS=$(METAL_TESTS)/$(1)/nets.txt \
                 STAGE_OUTPUT=$(METAL_TESTS)/$(1)/metal_2_route.def STAGE_RECORD=$(METAL_TESTS)/$(1)/metal_2_route.txt \
                 $(call layout,flow/common/metal_route.tcl) && \
             METAL_START=$(METAL_TRIAL_START) STAGE_INPUT=$(METAL_TESTS)/$(1)/metal_1_patch.def \
                 METAL_ROUTED=$(METAL_TESTS)/$(1)/metal_2_route.def METAL_NETS=$(METAL_TESTS)/$(1)/nets.txt \
                 STAGE_OUTPUT=$(METAL_TESTS)/$(1)/final.def STAGE_RECORD=$(METAL_TESTS)/$(1)/metal_3_splice.txt \
                 tclsh flow/common/metal_splice.tcl

# $(call metal_expect_failure,CASE,COMMAND,MESSAGE)
metal_expect_failure = mkdir -p $(METAL_TESTS)/$(1) && \
    if { $(2); } > $(METAL_TESTS)/$(1).log 2>&1; then echo "the stage passed $(1)"; exit 1; fi && \
    { grep -m1 -E '$(3)' $(METAL_TESTS)/$(1).log || \
      { echo "$(1) failed for another reason"; tail -5 $(METAL_TESTS)/$(1).log; exit 1; }; }

# $(call metal_reroute,CASE): route, splice and final views from the case's patched DEF
metal_reroute = $(METAL_ENV) STAGE_INPUT=$(METAL_TESTS)/$(1)/metal_1_patch.def \
                    METAL_NETS=$(METAL_TRIAL_BUILD)/metal_1_changed_nets.txt STAGE_OUTPUT=$(METAL_TESTS)/$(1)/metal_2_route.def \
                    STAGE_RECORD=$(METAL_TESTS)/$(1)/metal_2_route.txt $(call layout,flow/common/metal_route.tcl) && \
                METAL_START=$(METAL_TRIAL_START) STAGE_INPUT=$(METAL_TESTS)/$(1)/metal_1_patch.def \
                    METAL_ROUTED=$(METAL_TESTS)/$(1)/metal_2_route.def METAL_NETS=$(METAL_TRIAL_BUILD)/metal_1_changed_nets.txt \
                    STAGE_OUTPUT=$(METAL_TESTS)/$(1)/final/$(CHAN).def STAGE_RECORD=$(METAL_TESTS)/$(1)/metal_3_splice.txt \
                    tclsh flow/common/metal_splice.tcl && \
                $(call metal_final_case,$(1))

# $(call metal_final_case,CASE): final views of the case's final DEF
metal_final_case = $(METAL_ENV) $(RCX_ENV) METAL_NETS=$(METAL_TRIAL_BUILD)/metal_1_changed_nets.txt \
                       STAGE_OUTPUT=$(METAL_TESTS)/$(1)/final/$(CHAN).odb STAGE_RECORD=$(METAL_TESTS)/$(1)/metal_4_final.txt \
                       $(call layout,flow/common/metal_final.tcl)

METAL_OPEN_CASE    := $(METAL_TESTS)/metal_open_net
METAL_RULE_CASE    := $(METAL_TESTS)/metal_clock_rule
METAL_SPACING_CASE := $(METAL_TESTS)/metal_rule_spacing

.PHONY: metal-checks-test
metal-checks-test: $(METAL_TRIAL_BUILD)/final/$(CHAN).def
	@rm -rf $(METAL_TESTS)
	@echo "metal-only change that removes a fill cell"
	@$(call metal_expect_failure,metal_removed_fill,$(call metal_case,metal_removed_fill),FAIL  the patched DEF differs)
	@echo "metal-only change that moves a spare onto its neighbour"
	@$(call metal_expect_failure,metal_moved_cell,$(call metal_case,metal_moved_cell),the router left [0-9]+ violations)
	@echo "metal-only change that strips a held wire"
	@$(call metal_expect_failure,metal_held_wire,$(call metal_case,metal_held_wire),FAIL  held net .* differs)
	@echo "metal-only change that clocks a spare flip-flop behind a clock gate"
	@$(call metal_expect_failure,metal_gated_clock,$(call metal_case,metal_gated_clock),is not on the ungated clk tree)
	@echo "final views of a changed net cut open"
	@mkdir -p $(METAL_OPEN_CASE)/final
	@net=$$(awk 'NR == FNR {changed[$$1] = 1; next} $$1 == "-" {net = $$2} $$1 == "NEW" && (net in changed) {print net; exit}' \
	    $(METAL_TRIAL_BUILD)/metal_1_changed_nets.txt $<); \
	echo "$$net is cut to its first segment"; \
	awk -v net="$$net" '$$1 == "-" {inside = ($$2 == net)} inside && $$1 == "NEW" {if ($$NF == ";") print "      ;"; next} {print}' \
	    $< > $(METAL_OPEN_CASE)/final/$(CHAN).def
	@$(call metal_expect_failure,metal_open_net,$(call metal_final_case,metal_open_net),open nets: )
	@echo "final views of a changed clock net without the tree's rule"
	@mkdir -p $(METAL_RULE_CASE)/final
	@net=$$(awk 'NR == FNR {changed[$$1] = 1; next} $$1 == "-" {net = $$2} / NONDEFAULTRULE / && (net in changed) {print net; exit}' \
	    $(METAL_TRIAL_BUILD)/metal_1_changed_nets.txt $<); \
	echo "$$net loses its rule"; \
	awk -v net="$$net" '$$1 == "-" {inside = ($$2 == net)} inside {sub(/ [+] NONDEFAULTRULE [^ ]+/, "")} {print}' \
	    $< > $(METAL_RULE_CASE)/final/$(CHAN).def
	@$(call metal_expect_failure,metal_clock_rule,$(call metal_final_case,metal_clock_rule),changed clock nets without the rule)
	@echo "changed clock nets routed without the tree's rule"
	@mkdir -p $(METAL_SPACING_CASE)
	@awk 'NR == FNR {changed[$$1] = 1; next} $$1 == "-" {inside = ($$2 in changed)} inside {sub(/ [+] NONDEFAULTRULE [^ ]+/, "")} {print}' \
	    $(METAL_TRIAL_BUILD)/metal_1_changed_nets.txt $(METAL_TRIAL_BUILD)/metal_1_patch.def > $(METAL_SPACING_CASE)/metal_1_patch.def
	@$(call metal_expect_failure,metal_rule_spacing,$(call metal_reroute,metal_rule_spacing),gaps under a non-default rule)
	@echo "check: the metal-only stage fails on all seven cases, as it must"
