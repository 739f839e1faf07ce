# ============================================================================
# tools.mk
# Commands of the synthesis, layout and equivalence tools
# ============================================================================
# The Makefile calls these macros only, and every tool name and option is
# here.

THREADS        ?= 4
LAYOUT_THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call run_synthesis,LOG): the SYNTH_* variables of the environment name the
# level, its sources, libraries and constraints.
run_synthesis = gatesyn --run-record $(1).record tools/synth.tcl > $(1) 2>&1 \
                || { tail -n 40 $(1); exit 1; }

# $(call run_eco_synthesis,LOG): the same for the ECO's patched partition,
# whose script also keeps the nets of SYNTH_KEEP_NETS.
run_eco_synthesis = gatesyn --run-record $(1).record tools/eco_synth.tcl > $(1) 2>&1 \
                    || { tail -n 40 $(1); exit 1; }

# $(call run_cone_synthesis,CONES,NETLIST,LOG): the ECO's new cones, a module
# of library cells, built anew.
run_cone_synthesis = CONE_IN=$(1) CONE_OUT=$(2) gatesyn --run-record $(3).record tools/eco_cone.tcl > $(3) 2>&1 \
                     || { tail -n 40 $(3); exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call run_layout,SCRIPT,LOG): one stage of the flow, with the thread count
# pinned so that runs repeat exactly.
run_layout = laypnr -no_splash -threads $(LAYOUT_THREADS) -log $(2) -exit $(1) > /dev/null 2>&1 \
             || { tail -n 40 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call run_simulation,FILES,TOP,PLUSARGS,LOG): one four-state run of a
# netlist, with the cells' timing checks off. It fails on $error.
run_simulation = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(THREADS) $(3) > $(4) 2>&1 \
                 || { tail -n 30 $(4); exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call run_equivalence,FOLDER,TOP,NETLIST,STAGES,LIBS,SOURCES,REMOVED[,JOB[,BASE_STAGES]]):
# the RTL is written as a reference, with library cells and macros as boxes
# and without the output ports REMOVED, which the netlist lacks, and the job
# of tools/equivalence/JOB.yaml (TOP.yaml if JOB is empty) proves the netlist
# against it. BASE_STAGES, the stages of another synthesis, go to
# in/base_stages as further hints. The checker refuses
# links and inputs beside its job, so it runs in the real folder with every
# input copied one folder below, the Liberty files unpacked.
define run_equivalence
rm -rf $(1) && mkdir -p $(1)/in/lib
for lib in $(5); do \
  case $$lib in *.gz) gzip -dc $$lib > $(1)/in/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(1)/in/lib/ ;; esac; \
done
gatesyn ref --top $(2) --threads $(THREADS) $$(for lib in $(1)/in/lib/*.lib; do echo --lib $$lib; done) \
  $(foreach port,$(7),--remove-port $(port)) \
  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(6) > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
cp $(3) $(1)/in/$(2).v
cp -r $(4) $(1)/in/stages
$(if $(9),cp -r $(9) $(1)/in/base_stages)
{ cat tools/equivalence/$(or $(8),$(2)).yaml; \
  echo "liberty_files: [$$(cd $(1) && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
  echo "threads: $(THREADS)"; } > $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
grep -h "Verdict" $(1)/run.log
endef
