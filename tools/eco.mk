# ===========================================================================
# eco.mk
# Tool commands of the ECO flow
# ===========================================================================

# A module synthesized alone takes the parameters that its instance gives it
# in the partition, by a script that sets them and runs the common one.
SYNTH_PARAMETER_SCRIPT := tools/synth_parameters.tcl

# $(call synthesize_module,TOP,FILE_LIST,SDC,OUT_DIR,LIBS,LEFS,PARAMETERS)
synthesize_module = SYNTH_PARAMETERS="$(7)" \
                    $(subst $(SYNTH) $(SYNTH_SCRIPT),$(SYNTH) $(SYNTH_PARAMETER_SCRIPT),$(call synthesize,$(1),$(2),$(3),$(4),$(5),$(6),))
