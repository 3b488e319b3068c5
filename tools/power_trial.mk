# ===========================================================================
# power_trial.mk
# Trial synthesis with clock-gate inference
# ===========================================================================

TRIAL_SCRIPT   := tools/synth_power_trial.tcl
TRIAL_VARIANTS ?= keep policy registers free base

# $(call synthesize_trial,VARIANT,TOP,FILE_LIST,SDC,OUT_DIR,LIBS,LEFS,RESETS)
synthesize_trial = TRIAL_VARIANT=$(1) \
                   $(subst $(SYNTH) $(SYNTH_SCRIPT),$(SYNTH) $(TRIAL_SCRIPT),$(call synthesize,$(2),$(3),$(4),$(5),$(6),$(7),$(8)))
