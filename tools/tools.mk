# ===========================================================================
# tools.mk
# Tool commands, options and messages of the flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl

# Measured on the partition against medium: 2.8% less cell area after
# placement and 0.13 ns more slack, for about 160 s more of synthesis.
SYNTH_EFFORT   := high

# The SDC sources the sign-off command's sdc.tcl, and gatesyn opens files
# only below the folders that it is given.
SYNTH_SDC_DIR  := /opt/signoff

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,LIBS,LEFS,RESETS)
synthesize = SYNTH_TOP=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
             SYNTH_LIBS="$(5)" SYNTH_LEFS="$(6)" SYNTH_RESETS="$(7)" \
             SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
             SYNTH_THREADS=$(THREADS) TMPDIR=/tmp \
             $(SYNTH) $(SYNTH_SCRIPT)

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
PNR            := laypnr -exit -no_splash

# $(call layout,SCRIPT)
layout = $(PNR) $(1)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# $(call prove_equal,WORK_DIR,FILE_LIST,NETLIST,STAGES,CELL_LIB,RAM_LIB)
prove_equal = TMPDIR=/tmp tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(6)

# $(call prove_mutant,WORK_DIR,NAME,FILE_LIST,CELL_LIB,RAM_LIB)
prove_mutant = TMPDIR=/tmp tools/prove_mutant.sh $(1) $(2) $(3) $(4) $(5)

# $(call prove_release,WORK_DIR,NAME,TOP,GOLDEN_LIST,CANDIDATE_LIST,BOX,LIBS)
prove_release = TMPDIR=/tmp nice -n 10 tools/prove_release_equal.sh $(1) $(2) $(3) $(4) $(5) $(6) $(7)

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# Four states by default. The kit's cell models need their timing blocks off.
SIM4           := poppy sim

# $(call simulate4,FILE_LIST,TOP,PLUSARGS)
simulate4 = $(SIM4) -f $(1) --top $(2) -nospecify $(3)

# ---------------------------------------------------------------------------
# Versions
# ---------------------------------------------------------------------------
TOOL_VERSIONS  := gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# ---------------------------------------------------------------------------
# Log messages
# ---------------------------------------------------------------------------
# An SDC line that names nothing is only a warning in both tools.
SDC_UNMATCHED  := \[SDC-002\] [^ ]+\.sdc:|\[WARNING STA-[0-9]+\] .*(not found|does nothing)

# ---------------------------------------------------------------------------
# Testbench in the four-state simulator
# ---------------------------------------------------------------------------
# Every run of tb/runs.txt, on the file list that the bench script writes.
# A run passes when its last line is BENCH PASS, as in the sign-off command.
BENCH_SIM = poppy sim -f build/bench/files.f -DFUNCTIONAL --timescale 1ns/1ps --top mcs_tb --threads $(THREADS)

.PHONY: bench-sim
bench-sim:
	@tb/run_bench.sh --list
	@failed=0; while IFS= read -r line; do \
	    [ -n "$$line" ] || continue; \
	    last=$$($(BENCH_SIM) $$line +period_ns=7.2727 2>&1 | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ]; then echo "PASS  $$line"; else echo "FAIL  $$line"; failed=1; fi; \
	done < tb/runs.txt; exit $$failed
