# ============================================================================
# tools.mk
# Commands of the synthesis, layout and equivalence tools
# ============================================================================
# The Makefile calls these macros only; every tool name and option is here.

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call run_synthesis,LOG): the SYNTH_* variables of the environment name the
# level, its sources, libraries and constraints.
run_synthesis = gatesyn --run-record $(1).record tools/synth.tcl > $(1) 2>&1 \
                || { tail -n 40 $(1); exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call run_layout,SCRIPT,LOG): one stage of the flow, with the thread count
# pinned so that runs repeat exactly.
run_layout = laypnr -no_splash -threads $(THREADS) -log $(2) -exit $(1) > /dev/null 2>&1 \
             || { tail -n 40 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call run_reference,TOP,OUT,LOG,SOURCES): the RTL as a reference for the
# equivalence check, with the macros as boxes.
run_reference = gatesyn ref --top $(1) --threads $(THREADS) $(foreach box,$(EQUIV_BOXES),--blackbox $(box)) \
                -o $(2) $(4) > $(3) 2>&1 || { tail -n 40 $(3); exit 1; }

# $(call run_equivalence,FOLDER,JOB,LOG): the job runs in the real folder with
# its inputs one folder below, as the checker refuses links and inputs beside
# the job.
run_equivalence = cd $$(realpath $(1)) && eqcheck --config $(2) --threads $(THREADS) > $(3) 2>&1 \
                  || { tail -n 40 $(3); exit 1; }
