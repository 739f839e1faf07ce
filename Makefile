# ============================================================================
# Makefile
# Synthesis, floorplan and placement of every level
# ============================================================================
# A stage reruns when the content of its inputs changes, never for a date
# alone. Each keeps a stamp with a hash of its input files and settings,
# rewritten only when the hash moves, and its outputs depend on that stamp.

include tools/tools.mk

BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VTS          ?= RVT LVT SLVT
SYNTH_EFFORT ?= medium

.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all synth floorplan place model handoff handoff-folder views-vxb_top signoff check-targets start-utilization pin-order ci ci-function ci-function-vxb_lane_pair ci-function-vxb_top ci-eco-vxb_lane_pair ci-eco-vxb_top ci-flow ci-equiv ci-floorplan ci-early picture clean FORCE \
        equiv-vxb_lane_pair gds-vxb_lane_pair views-vxb_lane_pair handoff-vxb_lane_pair scan-flush-vxb_lane_pair \
        synth-vxb_lane_pair synth-vxb_top floorplan-vxb_lane_pair floorplan-vxb_top \
        pdn-vxb_lane_pair pdn-vxb_top place-vxb_lane_pair place-vxb_top \
        cts-vxb_lane_pair groute-vxb_lane_pair route-vxb_lane_pair final-vxb_lane_pair

all: place

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR   := $(PLATFORM_DIR)/lef
TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef

vt_tag     = $(patsubst %VT,%,$(1))
cell_libs  = $(foreach vt,$(1),\
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)
cell_lefs  = $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

CELL_LIBS      := $(call cell_libs,$(VTS),SS)
CELL_LIBS_FAST := $(call cell_libs,$(VTS),FF)
CELL_LEFS      := $(call cell_lefs,$(VTS))
CELL_GDS       := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# Small cells with poor pin access, flops without a scan twin (DFFHQx4,
# DFFLQx4), latches, and scan flops and clock gates, which the flow places
# itself.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* SDF* ICG*

# Synthesis maps to RVT and LVT. SLVT is left to the layout's timing repair,
# which swaps it in on the paths that placement and sizing cannot close.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
PACKAGE     := rtl/vxb_pkg.sv
SHARED_RTL  := $(PACKAGE) $(filter-out $(PACKAGE) rtl/vxb_lane_pair.sv rtl/vxb_top.sv,$(sort $(wildcard rtl/*.sv)))
PAIR_RTL    := $(SHARED_RTL) $(sort $(wildcard rtl/lane/*.sv)) rtl/vxb_lane_pair.sv
TOP_RTL     := $(PAIR_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/vxb_top.sv

vxb_lane_pair_RTL        := $(PAIR_RTL)
vxb_lane_pair_BLACKBOXES :=
vxb_lane_pair_MACROS     := fakeram_256x64
vxb_lane_pair_SDC_SOURCES := constraints/vxb_lane_pair.budgets.tcl

# The partition is a black box at the top until its timing view exists.
vxb_top_RTL              := $(TOP_RTL)
vxb_top_BLACKBOXES       := vxb_lane_pair
vxb_top_MACROS           := fakeregfile_32x46

# The sequencer's ready keeps its term without the acceptance, so that
# issue_valid, which arrives late from the port, meets ready's input through
# one gate: synthesis had folded it four gates deep.
vxb_top_KEEP_NETS        := u_sequencer.ready_unless_accept

macro_libs = $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
define synthesis_rules
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	@scripts/input_hash.sh $$@ $$($(1)_RTL) tools/synth.tcl constraints/$(1).func.sdc constraints/$(1).func_fast.sdc \
	  $$($(1)_SDC_SOURCES) $(CELL_LIBS) $(call macro_libs,$(1)) -- "$(SYNTH_DONT_USE)" "$(SYNTH_EFFORT)" "$$($(1)_BLACKBOXES)" \
	  "$(1).func_fast.sdc" "$$($(1)_KEEP_NETS)"

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	rm -rf $(BUILD)/$(1)/synth/stages
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(1))" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(call macro_lefs,$(1))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_KEEP_NETS="$$($(1)_KEEP_NETS)" \
	SYNTH_RTL="$$($(1)_RTL)" SYNTH_SDC=constraints/$(1).func_fast.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$$(call run_synthesis,$(BUILD)/$(1)/synth/synth.log)

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef

$(foreach level,vxb_lane_pair vxb_top,$(eval $(call synthesis_rules,$(level))))

synth: synth-vxb_lane_pair synth-vxb_top

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Stages run in order, each from the database of the one before, and each
# writes its database and a DEF under build/LEVEL/STAGE/. From the clock
# tree on, the slow and fast corners are timed together, and from global
# routing on the port delays count from the tree's mean arrival.
STAGES         := floorplan pdn place cts groute route final
CORNER_STAGES  := cts groute route final
CLOCKED_STAGES := groute route final
COMMON_FLOW    := $(sort $(wildcard flow/common/*.tcl))

floorplan_FROM := synth
pdn_FROM       := floorplan
place_FROM     := pdn
cts_FROM       := place
groute_FROM    := cts
route_FROM     := groute
final_FROM     := route

floorplan_EXTRA := scripts/scan_swap.tcl flow/vxb_lane_pair/straps.tcl
pdn_EXTRA       := flow/vxb_lane_pair/straps.tcl
place_EXTRA     := scripts/scan_stitch.tcl
cts_EXTRA       := flow/vxb_lane_pair/reports.tcl
groute_EXTRA    := flow/vxb_lane_pair/reports.tcl
route_EXTRA     := flow/vxb_lane_pair/reports.tcl
final_EXTRA     := flow/vxb_lane_pair/reports.tcl

stage_input = $(if $(filter synth,$($(2)_FROM)),$(BUILD)/$(1)/synth/$(1).v,$(BUILD)/$(1)/$($(2)_FROM)/$(1).odb)
stage_corners = $(if $(filter $(1),$(CORNER_STAGES)),slow fast,slow)

# The layout reads the functional constraints with scan_en left free, so
# that shift paths are timed and repaired too.
layout_env = FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
             FLOW_INPUT=$(call stage_input,$(1),$(2)) FLOW_SDC=constraints/$(1).flow.sdc \
             FLOW_CORNERS="$(call stage_corners,$(2))" FLOW_CLOCKED_STAGES="$(CLOCKED_STAGES)" \
             FLOW_LIBS="$(CELL_LIBS) $(call macro_libs,$(1))" \
             FLOW_LIBS_SLOW="$(CELL_LIBS) $(call macro_libs,$(1))" \
             FLOW_LIBS_FAST="$(CELL_LIBS_FAST) $(call macro_libs,$(1))" \
             FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1))" \
             FLOW_DONT_USE="$(DONT_USE)"

define layout_rules
$(BUILD)/$(1)/$(2)/inputs.sha: $(call stage_input,$(1),$(2)) FORCE
	@scripts/input_hash.sh $$@ $(call stage_input,$(1),$(2)) $(COMMON_FLOW) flow/$(1)/$(2).tcl \
	  $($(2)_EXTRA) constraints/$(1).flow.sdc constraints/$(1).func.sdc constraints/$(1).func_fast.sdc $($(1)_SDC_SOURCES) \
	  -- "$(DONT_USE)" "$(VTS)" "$(call stage_corners,$(2))" "$(CLOCKED_STAGES)"

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	$(layout_env) $$(call run_layout,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/$(2)/$(2).log)

$(2)-$(1): $(BUILD)/$(1)/$(2)/$(1).odb
endef

$(foreach stage,$(STAGES),$(eval $(call layout_rules,vxb_lane_pair,$(stage))))

# ----------------------------------------------------------------------------
# Hand-off views of the partition
# ----------------------------------------------------------------------------
# The GDS merges the kit's cell layouts into the final DEF, with the cells
# kept as instances. The kit ships the bank as LEF alone, so it stays an
# empty cell, a black box to the layout checks.
PAIR_FINAL     := $(BUILD)/vxb_lane_pair/final
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

$(PAIR_FINAL)/vxb_lane_pair.gds: $(PAIR_FINAL)/vxb_lane_pair.odb flow/common/stream_gds.py
	$(PYTHON_KLAYOUT) flow/common/stream_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(PAIR_FINAL)/vxb_lane_pair.def vxb_lane_pair $@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_lane_pair) --gds $(CELL_GDS) \
	  --black-box $(vxb_lane_pair_MACROS) > $(PAIR_FINAL)/gds.log 2>&1 \
	  || { tail -n 20 $(PAIR_FINAL)/gds.log; exit 1; }

gds-vxb_lane_pair: $(PAIR_FINAL)/vxb_lane_pair.gds

# The top's abstract LEF and a timing view per corner, each corner from a
# session of its own, from the final layout and its parasitics. These rules
# take the place of the pattern rule in the top's stages for the same files.
PAIR_VIEW_DIR     := $(BUILD)/vxb_lane_pair/abstract
PAIR_VIEW_CORNERS := SS TT FF

$(PAIR_VIEW_DIR)/views.sha: $(PAIR_FINAL)/vxb_lane_pair.odb FORCE
	@scripts/input_hash.sh $@ $(PAIR_FINAL)/vxb_lane_pair.odb $(PAIR_FINAL)/vxb_lane_pair.spef \
	  $(COMMON_FLOW) flow/vxb_lane_pair/abstract.tcl constraints/vxb_lane_pair.func.sdc \
	  $(vxb_lane_pair_SDC_SOURCES)

$(PAIR_VIEW_DIR)/vxb_lane_pair.sdc: $(PAIR_VIEW_DIR)/views.sha
	grep -v '^\s*set_driving_cell' constraints/vxb_lane_pair.func.sdc > $@

define view_rules
$(PAIR_VIEW_DIR)/vxb_lane_pair_$(1).lib: $(PAIR_VIEW_DIR)/vxb_lane_pair.sdc
	FLOW_LEVEL=vxb_lane_pair FLOW_STAGE=abstract FLOW_BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_INPUT=$(PAIR_FINAL)/vxb_lane_pair.odb FLOW_SDC=$(PAIR_VIEW_DIR)/vxb_lane_pair.sdc \
	FLOW_CORNERS=$(1) FLOW_CLOCKED_STAGES=abstract FLOW_DONT_USE="$(DONT_USE)" \
	FLOW_LIBS="$(call cell_libs,$(VTS),$(1)) $(call macro_libs,vxb_lane_pair)" \
	VIEW_CORNER=$(1) VIEW_SPEF=$(PAIR_FINAL)/vxb_lane_pair.spef \
	$$(call run_layout,flow/vxb_lane_pair/abstract.tcl,$(PAIR_VIEW_DIR)/abstract_$(1).log)
endef

$(foreach corner,$(PAIR_VIEW_CORNERS),$(eval $(call view_rules,$(corner))))

$(PAIR_VIEW_DIR)/vxb_lane_pair.lef: $(PAIR_VIEW_DIR)/vxb_lane_pair_SS.lib

views-vxb_lane_pair: $(PAIR_VIEW_DIR)/vxb_lane_pair.lef \
                     $(foreach corner,$(PAIR_VIEW_CORNERS),$(PAIR_VIEW_DIR)/vxb_lane_pair_$(corner).lib)

# ----------------------------------------------------------------------------
# Scan shift test
# ----------------------------------------------------------------------------
# Random bits are shifted through every chain of the final netlist, each
# compared at the chain's output exactly its length of edges later. The
# kit's combinational cell models serve, and the test's own models give
# the flops an output delay.
SCAN_FLUSH := $(BUILD)/vxb_lane_pair/scan_flush
KIT_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)

$(SCAN_FLUSH)/passed: $(PAIR_FINAL)/vxb_lane_pair.odb scripts/scan_flush_tb.sv scripts/scan_flush_cells.sv \
                      scripts/scan_flush_prepare.py
	python3 scripts/scan_flush_prepare.py $(SCAN_FLUSH) $(BUILD)/vxb_lane_pair/place/scan_chains.txt \
	  $(PAIR_FINAL)/vxb_lane_pair.v --models $(KIT_MODELS) \
	  --sources scripts/scan_flush_cells.sv rtl/models/fakeram_256x64.sv scripts/scan_flush_tb.sv
	$(call run_simulation,$(SCAN_FLUSH)/files.f,scan_flush_tb,$$(cat $(SCAN_FLUSH)/plusargs),$(SCAN_FLUSH)/sim.log)
	grep -h "^chain [0-9]*:" $(SCAN_FLUSH)/sim.log
	grep -q "SCAN FLUSH DONE" $(SCAN_FLUSH)/sim.log
	touch $@

scan-flush-vxb_lane_pair: $(SCAN_FLUSH)/passed

# Everything that sign-off and the top read from the partition
handoff-vxb_lane_pair: final-vxb_lane_pair gds-vxb_lane_pair views-vxb_lane_pair


# ----------------------------------------------------------------------------
# Scan shift test of the top
# ----------------------------------------------------------------------------
# The top's own chains and the four partitions' are shifted through the
# top's scan ports, with the partition's final netlist as its model.
SCAN_FLUSH_TOP := $(BUILD)/vxb_top/scan_flush

$(SCAN_FLUSH_TOP)/passed: $(BUILD)/vxb_top/final/vxb_top.odb $(PAIR_FINAL)/vxb_lane_pair.odb scripts/scan_flush_tb.sv \
                          scripts/scan_flush_cells.sv scripts/scan_flush_prepare.py
	mkdir -p $(@D)
	printf '`define SCAN_FLUSH_TOP\n' > $(@D)/level.svh
	python3 scripts/scan_flush_prepare.py $(@D) $(BUILD)/vxb_top/place/scan_chains.txt \
	  $(BUILD)/vxb_top/final/vxb_top.v --partition $(BUILD)/vxb_lane_pair/place/scan_chains.txt 4 \
	  --models $(KIT_MODELS) --sources scripts/scan_flush_cells.sv rtl/models/fakeram_256x64.sv \
	  rtl/models/fakeregfile_32x46.sv $(@D)/level.svh scripts/scan_flush_tb.sv $(PAIR_FINAL)/vxb_lane_pair.v
	$(call run_simulation,$(@D)/files.f,scan_flush_tb,$$(cat $(@D)/plusargs),$(@D)/sim.log)
	grep -h "^chain [0-9]*:" $(@D)/sim.log
	grep -q "SCAN FLUSH DONE" $(@D)/sim.log
	touch $@

.PHONY: scan-flush-vxb_top
scan-flush-vxb_top: $(SCAN_FLUSH_TOP)/passed

# ----------------------------------------------------------------------------
# Unknown control outputs
# ----------------------------------------------------------------------------
# Each level's final netlist runs four-state from an unknown start through a
# reset of both domains, and every control output must be known. The top
# takes the partition's final netlist as the model of its four instances.
XCHECK         := $(BUILD)/xcheck
XCHECK_SOURCES := scripts/scan_flush_cells.sv rtl/models/fakeram_256x64.sv

$(XCHECK)/vxb_lane_pair/passed: $(PAIR_FINAL)/vxb_lane_pair.odb scripts/xcheck_tb.sv scripts/scan_flush_cells.sv \
                                scripts/scan_flush_prepare.py
	python3 scripts/scan_flush_prepare.py $(@D) $(BUILD)/vxb_lane_pair/place/scan_chains.txt \
	  $(PAIR_FINAL)/vxb_lane_pair.v --models $(KIT_MODELS) --sources $(XCHECK_SOURCES) scripts/xcheck_tb.sv
	$(call run_simulation,$(@D)/files.f,xcheck_tb,,$(@D)/sim.log)
	grep -h "^XCHECK PASS" $(@D)/sim.log
	touch $@

$(XCHECK)/vxb_top/passed: $(BUILD)/vxb_top/final/vxb_top.odb $(PAIR_FINAL)/vxb_lane_pair.odb scripts/xcheck_tb.sv \
                          scripts/scan_flush_cells.sv scripts/scan_flush_prepare.py
	mkdir -p $(@D)
	printf '`define XCHECK_TOP\n' > $(@D)/level.svh
	python3 scripts/scan_flush_prepare.py $(@D) $(BUILD)/vxb_top/place/scan_chains.txt \
	  $(BUILD)/vxb_top/final/vxb_top.v --models $(KIT_MODELS) \
	  --sources $(XCHECK_SOURCES) rtl/models/fakeregfile_32x46.sv $(@D)/level.svh scripts/xcheck_tb.sv \
	  $(PAIR_FINAL)/vxb_lane_pair.v
	$(call run_simulation,$(@D)/files.f,xcheck_tb,,$(@D)/sim.log)
	grep -h "^XCHECK PASS" $(@D)/sim.log
	touch $@

.PHONY: xcheck xcheck-vxb_lane_pair xcheck-vxb_top
xcheck-vxb_lane_pair: $(XCHECK)/vxb_lane_pair/passed
xcheck-vxb_top: $(XCHECK)/vxb_top/passed
xcheck: xcheck-vxb_lane_pair xcheck-vxb_top

# ----------------------------------------------------------------------------
# Core reset released late at one level
# ----------------------------------------------------------------------------
# The top's testbench under a wrapper that holds one level's reset
# synchronizer back, which the sign-off bench may not do because it reaches
# inside the design. The run is built with Verilator and run there and in
# the simulator, and each log must end with BENCH PASS.
RESET_SKEW         := $(BUILD)/reset_skew
RESET_SKEW_BENCH   := tb/vxb_ref_pkg.sv tb/vxb_tb_if.sv tb/vxb_env_pkg.sv tb/vxb_tests_pkg.sv tb/vxb_tb.sv \
                      tb/vxb_reset_skew_tb.sv
RESET_SKEW_SOURCES := scripts/scan_flush_cells.sv $(TOP_RTL) rtl/models/fakeram_256x64.sv \
                      rtl/models/fakeregfile_32x46.sv $(RESET_SKEW_BENCH)

$(RESET_SKEW)/verilator.passed: $(RESET_SKEW_SOURCES)
	rm -rf $(RESET_SKEW)/obj && mkdir -p $(RESET_SKEW)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --Mdir $(RESET_SKEW)/obj --top-module vxb_reset_skew_tb -o bench $(RESET_SKEW_SOURCES) \
	  > $(RESET_SKEW)/build.log 2>&1 || { tail -n 30 $(RESET_SKEW)/build.log; exit 1; }
	$(RESET_SKEW)/obj/bench +test=reset_order +period_ns=1.0 > $(RESET_SKEW)/verilator.log 2>&1 || true
	grep -h "^late release\|^ERROR" $(RESET_SKEW)/verilator.log
	grep -v "^- " $(RESET_SKEW)/verilator.log | tail -n 1 | grep -qx "BENCH PASS"
	touch $@

$(RESET_SKEW)/simulator.passed: $(RESET_SKEW_SOURCES)
	mkdir -p $(RESET_SKEW)
	printf '%s\n' $(RESET_SKEW_SOURCES) > $(RESET_SKEW)/files.f
	$(call run_simulation,$(RESET_SKEW)/files.f,vxb_reset_skew_tb,+test=reset_order +period_ns=1.0,\
	  $(RESET_SKEW)/simulator.log)
	grep -h "^late release\|^ERROR" $(RESET_SKEW)/simulator.log
	tail -n 1 $(RESET_SKEW)/simulator.log | grep -qx "BENCH PASS"
	touch $@

.PHONY: reset-skew
reset-skew: $(RESET_SKEW)/verilator.passed $(RESET_SKEW)/simulator.passed

# ----------------------------------------------------------------------------
# Partition testbench
# ----------------------------------------------------------------------------
# The partition alone, with the testbench playing the top. The sign-off
# command runs it only in its coverage and mutant checks, so it is built here
# with Verilator and run there and in the simulator, once per seed and pair
# number. Each log must end with BENCH PASS.
PAIR_BENCH         := $(BUILD)/pair_bench
PAIR_BENCH_SOURCES := scripts/scan_flush_cells.sv $(PAIR_RTL) rtl/models/fakeram_256x64.sv \
                      rtl/models/fakeregfile_32x46.sv tb/vxb_pair_tb.sv
PAIR_BENCH_RUNS    := 1:3 2:0

$(PAIR_BENCH)/verilator.passed: $(PAIR_BENCH_SOURCES)
	rm -rf $(PAIR_BENCH)/obj && mkdir -p $(PAIR_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --Mdir $(PAIR_BENCH)/obj --top-module vxb_pair_tb -o bench $(PAIR_BENCH_SOURCES) \
	  > $(PAIR_BENCH)/build.log 2>&1 || { tail -n 30 $(PAIR_BENCH)/build.log; exit 1; }
	for run in $(PAIR_BENCH_RUNS); do \
	  log=$(PAIR_BENCH)/verilator.seed$${run%:*}.log; \
	  $(PAIR_BENCH)/obj/bench +seed=$${run%:*} +pair=$${run#*:} +period_ns=1.0 > $$log 2>&1; \
	  grep -h "^ERROR" $$log; \
	  grep -v "^- " $$log | tail -n 1 | grep -qx "BENCH PASS" || exit 1; \
	done
	touch $@

$(PAIR_BENCH)/simulator.passed: $(PAIR_BENCH_SOURCES)
	mkdir -p $(PAIR_BENCH)
	printf '%s\n' $(PAIR_BENCH_SOURCES) > $(PAIR_BENCH)/files.f
	for run in $(PAIR_BENCH_RUNS); do \
	  log=$(PAIR_BENCH)/simulator.seed$${run%:*}.log; \
	  $(call run_simulation,$(PAIR_BENCH)/files.f,vxb_pair_tb,+seed=$${run%:*} +pair=$${run#*:} +period_ns=1.0,$$log); \
	  grep -h "^ERROR" $$log; \
	  tail -n 1 $$log | grep -qx "BENCH PASS" || exit 1; \
	done
	touch $@

.PHONY: pair-bench
pair-bench: $(PAIR_BENCH)/verilator.passed $(PAIR_BENCH)/simulator.passed

# ----------------------------------------------------------------------------
# Testbench at the 1.1 GHz grade's period
# ----------------------------------------------------------------------------
# The sign-off command builds the bench with its Verilator, which at a
# 909 ps clock loses a clk_core rise whenever one falls 5 ps after a clk_ring
# fall: the bench's reset copy, woken by either clock's fall, waits again in
# that time step and its hook overwrites the rise. The bench is locked, so
# every run of the grade's configurations fails there. Here each run of the
# design description runs in the simulator instead, which loses no edge, and
# each log must end with BENCH PASS. An unknown test must fail.
FAST_BENCH := $(BUILD)/fast_bench

$(FAST_BENCH)/passed: designs/vxb_top_fast.json scripts/bench_runs.py scripts/scan_flush_cells.sv $(TOP_RTL) \
                      rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_32x46.sv $(RESET_SKEW_BENCH)
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/bench_runs.py designs/vxb_top_fast.json $(@D) --models scripts/scan_flush_cells.sv
	while read -r name plusargs; do \
	  $(call run_simulation,$(@D)/files.f,vxb_tb,$$plusargs,$(@D)/$$name.log); \
	  grep -h "^ERROR" $(@D)/$$name.log | head -n 5; \
	  tail -n 1 $(@D)/$$name.log | grep -qx "BENCH PASS" || { echo "fast bench: $$name failed"; exit 1; }; \
	done < $(@D)/runs.txt
	$(call run_simulation,$(@D)/files.f,vxb_tb,+test=no_such_test +period_ns=0.909,$(@D)/unknown.log)
	tail -n 1 $(@D)/unknown.log | grep -qx "BENCH FAIL"
	echo "fast bench: $$(wc -l < $(@D)/runs.txt) runs passed at 0.909 ns in the simulator"
	touch $@

.PHONY: fast-bench
fast-bench: $(FAST_BENCH)/passed

# The top's stages, which take the partition's abstract views, have rules of
# their own.
-include flow/vxb_top/stages.mk

# ----------------------------------------------------------------------------
# Partition port budgets against the top
# ----------------------------------------------------------------------------
# The top's final layout and parasitics with the partition's view, one
# session a corner: the top's share of the cycle at every partition pin,
# worst at SS and least at FF, held to the partition's budget table. The
# sign-off configuration's copy of the table must match it, and a changed
# copy must fail. The check is also run on the budgets of tests/cases/,
# which the top exceeds, where it must fail.
PORT_BUDGET := $(BUILD)/vxb_top/port_budget

port_budget_run = BUDGET_CORNER=$(1) BUDGET_DIR=$(4) BUDGET_SDC=$(5) BUDGET_TOP_DB=$(TOP_FINAL)/vxb_top.odb \
                  BUDGET_TOP_SPEF=$(TOP_FINAL)/vxb_top.spef BUDGET_INSERTION=$(PAIR_VIEWS)/insertion_$(2).rpt \
                  BUDGET_LIBS="$(3) $(call macro_libs,vxb_top) $(PAIR_VIEWS)/vxb_lane_pair_$(2).lib" \
                  $(call run_layout,scripts/port_budget.tcl,$(4)/port_budget_$(1).log)

PAIR_BUDGETS        := constraints/vxb_lane_pair.budgets.tcl
PAIR_BUDGET_CONFIG  := signoff/vxb_lane_pair.budgets.toml

# One run at each grade, the top's functional constraints of that grade
# read in each: the top's share at a pin does not move with the period, but
# both grades' sessions are run and held to the same table.
define port_budget_rules
$(1)/passed: $(TOP_FINAL)/vxb_top.odb $(PAIR_LIBS) scripts/port_budget.tcl scripts/port_budget.py \
             $(PAIR_BUDGETS) $(PAIR_BUDGET_CONFIG) tests/cases/port_budget_exceeded.toml $(2)
	rm -f $$@ && mkdir -p $$(@D)
	python3 scripts/port_budget.py --budgets $(PAIR_BUDGETS) --same-config $(PAIR_BUDGET_CONFIG)
	sed '0,/0\.[0-9]*\]/s//0.999]/' $(PAIR_BUDGET_CONFIG) > $$(@D)/stale.toml
	! python3 scripts/port_budget.py --budgets $(PAIR_BUDGETS) --same-config $$(@D)/stale.toml 2> /dev/null
	$$(call port_budget_run,slow,SS,$(CELL_LIBS),$(1),$(2))
	$$(call port_budget_run,fast,FF,$(CELL_LIBS_FAST),$(1),$(2))
	! python3 scripts/port_budget.py --slow $$(@D)/pins_slow.tsv --fast $$(@D)/pins_fast.tsv \
	  --config tests/cases/port_budget_exceeded.toml --report $$(@D)/exceeded.rpt > /dev/null
	grep -q "top takes" $$(@D)/exceeded.rpt
	grep -q "ring_.*fast corner" $$(@D)/exceeded.rpt
	python3 scripts/port_budget.py --slow $$(@D)/pins_slow.tsv --fast $$(@D)/pins_fast.tsv \
	  --budgets $(PAIR_BUDGETS) --report $$(@D)/report.rpt
	touch $$@
endef

$(eval $(call port_budget_rules,$(PORT_BUDGET),constraints/vxb_top.func.sdc))
$(eval $(call port_budget_rules,$(PORT_BUDGET)_fast,constraints/vxb_top.func_fast.sdc))

# The sign-off configuration's copy of the budget table, which is committed
# with this rule and scripts/port_budget.py, which write it.
port-budget-config:
	python3 scripts/port_budget.py --budgets $(PAIR_BUDGETS) --write-config $(PAIR_BUDGET_CONFIG)

# The table's clk_core figures derived again from the top's shares at the
# 1.1 GHz grade, and the configuration's copy written from it
port-budget-derive: $(PORT_BUDGET)_fast/passed scripts/derive_budgets.py
	python3 scripts/derive_budgets.py --budgets $(PAIR_BUDGETS) --slow $(PORT_BUDGET)_fast/pins_slow.tsv \
	  --period 909 --write
	$(MAKE) --no-print-directory port-budget-config

.PHONY: port-budgets port-budgets-fast port-budget-config port-budget-derive
port-budgets: $(PORT_BUDGET)/passed
port-budgets-fast: $(PORT_BUDGET)_fast/passed

# ----------------------------------------------------------------------------
# Hold cells by endpoint group
# ----------------------------------------------------------------------------
# The hold cells of each level's final layout, grouped by the ends they
# serve, with the slack of those ends before and after repair. HOLD_STAGE=groute
# reads the global-routed layout instead, on its route estimates.
HOLD_STAGE      ?= final
hold_dir         = $(BUILD)/$(1)/hold$(if $(filter-out final,$(HOLD_STAGE)),_$(HOLD_STAGE))
hold_parasitics  = $(if $(filter final,$(HOLD_STAGE)),$(BUILD)/$(1)/final/$(1).spef,global_routing)
hold_env         = FLOW_STAGE=$(notdir $(call hold_dir,$(1))) FLOW_CORNERS="slow fast" FLOW_CLOCKED_STAGES=$(notdir $(call hold_dir,$(1))) \
                   FLOW_INPUT=$(BUILD)/$(1)/$(HOLD_STAGE)/$(1).odb HOLD_PARASITICS=$(call hold_parasitics,$(1))

$(call hold_dir,vxb_lane_pair)/hold_buffers.rpt: $(BUILD)/vxb_lane_pair/$(HOLD_STAGE)/vxb_lane_pair.odb scripts/hold_buffers.tcl
	mkdir -p $(@D)
	$(call layout_env,vxb_lane_pair,final) $(call hold_env,vxb_lane_pair) \
	$(call run_layout,scripts/hold_buffers.tcl,$(@D)/hold.log)

$(call hold_dir,vxb_top)/hold_buffers.rpt: $(BUILD)/vxb_top/$(HOLD_STAGE)/vxb_top.odb scripts/hold_buffers.tcl
	mkdir -p $(@D)
	$(call top_env,final) $(call hold_env,vxb_top) $(call run_layout,scripts/hold_buffers.tcl,$(@D)/hold.log)

.PHONY: hold-report
hold-report: $(call hold_dir,vxb_lane_pair)/hold_buffers.rpt $(call hold_dir,vxb_top)/hold_buffers.rpt
	cat $^

# ----------------------------------------------------------------------------
# Targets that the sign-off command does not measure
# ----------------------------------------------------------------------------
# GRADE=_fast is the 1.1 GHz grade's run. Its configurations measure no
# power, because the workload run fails in the sign-off command's simulator
# at 909 ps (signoff/pending), so the drop summed over the levels is not
# judged there, and the run says so.
GRADE ?=
ir_sum = $(if $(GRADE),@echo "check_ir_sum: not judged at the 1.1 GHz grade: its sign-off runs measure no power (signoff/pending)",\
           python3 scripts/check_ir_sum.py $(BUILD)/signoff/$(1)/report.json $(BUILD)/signoff/$(2)/report.json)

# The SLVT share of the block as placed, the top's outline, channels and pin
# sides, the static drop of the two levels added per rail, and the committed
# pin orders against the final layouts. Each check is also run on a broken
# input, from tests/cases/ or made here, where it must fail.
TOP_FLOORPLAN_ARGS = $(foreach lef,$(CELL_LEFS) $(call macro_lefs,vxb_top) $(PAIR_LEF),--lef $(lef)) \
                     --flow flow/vxb_top/setup.tcl

# The SLVT-heavy partition is the final one with every second cell renamed
# to its SLVT flavor, because a hand-written one is too small to outweigh the
# top's cells. Half SLVT in each copy puts the block near 33%, where one copy
# beside the top would give about 17%. The failing cases must exit with 1,
# the share over the limit, rather than 2, a netlist left uncounted.
slvt_heavy = awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_[RL] / && ++cells % 2 { sub(/_75t_[RL] /, "_75t_SL ") } 1' $(1) > $(2)

check-targets: $(BUILD)/vxb_lane_pair/final/vxb_lane_pair.v $(TOP_FINAL)/vxb_top.def
	python3 scripts/check_vt_share.py $(BUILD)/vxb_lane_pair/final/vxb_lane_pair.v:4 $(TOP_FINAL)/vxb_top.v
	python3 scripts/check_vt_share.py tests/cases/vt_share_slvt_heavy.v > /dev/null; test $$? -eq 1
	$(call slvt_heavy,$(BUILD)/vxb_lane_pair/final/vxb_lane_pair.v,$(BUILD)/vt_share_pair_heavy.v)
	python3 scripts/check_vt_share.py $(BUILD)/vt_share_pair_heavy.v:4 $(TOP_FINAL)/vxb_top.v > /dev/null; test $$? -eq 1
	python3 scripts/check_floorplan.py vxb_top $(TOP_FINAL)/vxb_top.def $(TOP_FLOORPLAN_ARGS)
	$(call ir_sum,vxb_lane_pair,vxb_top)
	$(if $(GRADE),,! python3 scripts/check_ir_sum.py $(BUILD)/signoff/vxb_lane_pair/report.json tests/cases/ir_report_high.json > /dev/null)
	python3 scripts/pin_order.py check $(PAIR_FINAL)/vxb_lane_pair.def doc/pins/vxb_lane_pair.csv
	python3 scripts/pin_order.py check $(TOP_FINAL)/vxb_top.def doc/pins/vxb_top.csv
	sed '3d' doc/pins/vxb_top.csv > $(BUILD)/pins_one_missing.csv
	! python3 scripts/pin_order.py check $(TOP_FINAL)/vxb_top.def $(BUILD)/pins_one_missing.csv > /dev/null 2>&1

# Start utilization of the partition and the center, as each floorplan
# stage printed it. The report must not be written from a partition log
# that lacks its line.
PAIR_FLOORPLAN_LOG := $(BUILD)/vxb_lane_pair/floorplan/floorplan.log
TOP_FLOORPLAN_LOG  := $(BUILD)/vxb_top/floorplan/floorplan.log

start-utilization: $(BUILD)/vxb_lane_pair/floorplan/vxb_lane_pair.odb $(BUILD)/vxb_top/floorplan/vxb_top.odb
	python3 scripts/start_utilization.py $(PAIR_FLOORPLAN_LOG) $(TOP_FLOORPLAN_LOG) --report $(BUILD)/start_utilization.rpt
	grep -v '^floorplan: cells ' $(PAIR_FLOORPLAN_LOG) > $(BUILD)/floorplan_without_utilization.log
	! python3 scripts/start_utilization.py $(BUILD)/floorplan_without_utilization.log $(TOP_FLOORPLAN_LOG) > /dev/null 2>&1

# The committed edge pin orders, written again from the final layouts
pin-order: $(PAIR_FINAL)/vxb_lane_pair.def $(TOP_FINAL)/vxb_top.def
	python3 scripts/pin_order.py write $(PAIR_FINAL)/vxb_lane_pair.def doc/pins/vxb_lane_pair.csv
	python3 scripts/pin_order.py write $(TOP_FINAL)/vxb_top.def doc/pins/vxb_top.csv

# ----------------------------------------------------------------------------
# Hand-off and sign-off
# ----------------------------------------------------------------------------
# GDS, netlist, DEF and SPEF of both levels, and the partition's LEF and
# timing views; the SDC of each level is in constraints/. The ECO revision's
# hand-off folder is built beside the base's.
handoff: handoff-base handoff-eco
handoff-base: handoff-vxb_lane_pair final-vxb_top gds-vxb_top handoff-folder

# The top's LEF and timing views, one corner a session, as the partition's
TOP_VIEW_DIR := $(BUILD)/vxb_top/abstract

$(TOP_VIEW_DIR)/views.sha: $(TOP_FINAL)/vxb_top.odb FORCE
	@scripts/input_hash.sh $@ $(TOP_FINAL)/vxb_top.odb $(TOP_FINAL)/vxb_top.spef $(PAIR_LIBS) \
	  $(COMMON_FLOW) flow/vxb_top/abstract.tcl constraints/vxb_top.func.sdc

$(TOP_VIEW_DIR)/vxb_top.sdc: $(TOP_VIEW_DIR)/views.sha
	grep -v '^\s*set_driving_cell' constraints/vxb_top.func.sdc > $@

define top_view_rules
$(TOP_VIEW_DIR)/vxb_top_$(1).lib: $(TOP_VIEW_DIR)/vxb_top.sdc
	FLOW_LEVEL=vxb_top FLOW_STAGE=abstract FLOW_BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_INPUT=$(TOP_FINAL)/vxb_top.odb FLOW_SDC=$(TOP_VIEW_DIR)/vxb_top.sdc \
	FLOW_CORNERS=$(1) FLOW_CLOCKED_STAGES=abstract FLOW_DONT_USE="$(DONT_USE)" \
	FLOW_LIBS="$(call cell_libs,$(VTS),$(1)) $(call macro_libs,vxb_top) $(PAIR_VIEW_DIR)/vxb_lane_pair_$(1).lib" \
	VIEW_CORNER=$(1) VIEW_SPEF=$(TOP_FINAL)/vxb_top.spef \
	$$(call run_layout,flow/vxb_top/abstract.tcl,$(TOP_VIEW_DIR)/abstract_$(1).log)
endef

$(foreach corner,$(PAIR_VIEW_CORNERS),$(eval $(call top_view_rules,$(corner))))

$(TOP_VIEW_DIR)/vxb_top.lef: $(TOP_VIEW_DIR)/vxb_top_SS.lib

views-vxb_top: $(TOP_VIEW_DIR)/vxb_top.lef \
               $(foreach corner,$(PAIR_VIEW_CORNERS),$(TOP_VIEW_DIR)/vxb_top_$(corner).lib)

# One folder per revision and level: GDS, LEF, Liberty by corner, netlist,
# SPEF, and SDC by mode and grade (*.func.sdc at 1.0 GHz, *.func_fast.sdc
# at 1.1 GHz, one shift mode for both). The top's netlist and SPEF are the
# base's in both.
HANDOFF := $(BUILD)/handoff

define handoff_folder
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/vxb_lane_pair $(HANDOFF)/$(1)/vxb_top
	cp $(2)/vxb_lane_pair.gds $(2)/vxb_lane_pair.v $(2)/vxb_lane_pair.spef \
	   $(3)/vxb_lane_pair.lef $(3)/vxb_lane_pair_*.lib $(HANDOFF)/$(1)/vxb_lane_pair/
	cp constraints/vxb_lane_pair.func.sdc constraints/vxb_lane_pair.func_fast.sdc constraints/vxb_lane_pair.shift.sdc \
	   constraints/vxb_lane_pair.budgets.tcl $(HANDOFF)/$(1)/vxb_lane_pair/
	cp $(4)/vxb_top.gds $(TOP_FINAL)/vxb_top.v $(TOP_FINAL)/vxb_top.spef \
	   $(5)/vxb_top.lef $(5)/vxb_top_*.lib $(HANDOFF)/$(1)/vxb_top/
	cp constraints/vxb_top.func.sdc constraints/vxb_top.func_fast.sdc constraints/vxb_top.shift.sdc \
	   $(HANDOFF)/$(1)/vxb_top/
	cd $(HANDOFF)/$(1) && ls -l vxb_lane_pair vxb_top > contents.txt && sha256sum */* > sha256.txt
endef

handoff-folder: handoff-vxb_lane_pair gds-vxb_top views-vxb_top
	$(call handoff_folder,base,$(PAIR_FINAL),$(PAIR_VIEW_DIR),$(TOP_FINAL),$(TOP_VIEW_DIR))

handoff-eco: eco-layout eco-top eco-views-vxb_top
	$(call handoff_folder,eco,$(ECO_PAIR_FINAL),$(ECO_PAIR_VIEWS),$(ECO_TOP_FINAL),$(ECO_TOP_VIEWS))

# Every level of both revisions from its sources to GDS, the sign-off
# command on each configuration, a partition ahead of its top, and the
# project's own checks, the port budgets last. With make -j 2 the two
# revisions are signed off side by side, and SIGNOFF_JOBS then shares the
# cores between them.
SIGNOFF_JOBS ?=
SIGNOFF_RUN  := signoff run $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
BASE_CHECKS  := reset-skew pair-bench scan-flush-vxb_lane_pair scan-flush-vxb_top xcheck flat-timing
ECO_CHECKS   := eco-starvation-base eco-checks eco-flat-timing

signoff-vxb_lane_pair: handoff-base $(BASE_CHECKS)
	$(SIGNOFF_RUN) signoff/vxb_lane_pair.toml

signoff-vxb_top: signoff-vxb_lane_pair
	$(SIGNOFF_RUN) signoff/vxb_top.toml

signoff-vxb_lane_pair_eco: handoff-eco $(ECO_CHECKS)
	$(SIGNOFF_RUN) signoff/vxb_lane_pair_eco.toml

signoff-vxb_top_eco: signoff-vxb_lane_pair_eco eco-top-start
	$(SIGNOFF_RUN) signoff/vxb_top_eco.toml

signoff: signoff-vxb_top signoff-vxb_top_eco
	$(MAKE) --no-print-directory check-targets
	$(MAKE) --no-print-directory eco-check-targets
	$(MAKE) --no-print-directory port-budgets

.PHONY: handoff-base handoff-eco signoff-vxb_lane_pair signoff-vxb_top \
        signoff-vxb_lane_pair_eco signoff-vxb_top_eco

# The 1.1 GHz grade: the same build files, judged by the configurations
# that scripts/grade_files.py writes from the 1.0 GHz ones, with flat timing
# and the port budgets under the grade's constraints, and the project's
# checks on the grade's sign-off reports.
FAST_CHECKS     := $(BASE_CHECKS) flat-timing-func_fast grade-files-check fast-bench
ECO_FAST_CHECKS := $(ECO_CHECKS) eco-flat-timing-func_fast

signoff-vxb_lane_pair_fast: handoff-base $(FAST_CHECKS)
	$(SIGNOFF_RUN) signoff/vxb_lane_pair_fast.toml

signoff-vxb_top_fast: signoff-vxb_lane_pair_fast
	$(SIGNOFF_RUN) signoff/vxb_top_fast.toml

signoff-vxb_lane_pair_eco_fast: handoff-eco $(ECO_FAST_CHECKS)
	$(SIGNOFF_RUN) signoff/vxb_lane_pair_eco_fast.toml

signoff-vxb_top_eco_fast: signoff-vxb_lane_pair_eco_fast eco-top-start
	$(SIGNOFF_RUN) signoff/vxb_top_eco_fast.toml

signoff-fast: signoff-vxb_top_fast signoff-vxb_top_eco_fast
	$(MAKE) --no-print-directory check-targets GRADE=_fast
	$(MAKE) --no-print-directory eco-check-targets GRADE=_fast
	$(MAKE) --no-print-directory port-budgets-fast

# The 1.1 GHz grade's design descriptions and configurations, written from
# the 1.0 GHz ones, and the check that the committed copies match. The check
# must also fail on a copy with one changed period.
grade-files:
	python3 scripts/grade_files.py

grade-files-check:
	python3 scripts/grade_files.py --check
	rm -rf $(BUILD)/grade_stale && mkdir -p $(BUILD)/grade_stale
	cp -r designs signoff $(BUILD)/grade_stale/
	sed -i 's/0\.909/0.91/' $(BUILD)/grade_stale/designs/vxb_top_fast.json
	! python3 scripts/grade_files.py --check --root $(BUILD)/grade_stale 2> /dev/null

.PHONY: signoff-fast signoff-vxb_lane_pair_fast signoff-vxb_top_fast signoff-vxb_lane_pair_eco_fast \
        signoff-vxb_top_eco_fast grade-files grade-files-check

floorplan: floorplan-vxb_lane_pair floorplan-vxb_top
place: place-vxb_lane_pair place-vxb_top

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The last netlist of the partition's CI flow against its RTL, in functional
# mode: scan_en is held low, and the stitched scan outputs, which the RTL
# ties low, are left out of both sides.
PAIR_PLACED     := $(BUILD)/vxb_lane_pair/place/vxb_lane_pair.odb
PAIR_FUNCTIONAL := $(BUILD)/vxb_lane_pair/place/vxb_lane_pair_functional.v
PAIR_EQUIV      := $(BUILD)/vxb_lane_pair/equiv

$(PAIR_EQUIV).sha: $(PAIR_PLACED) FORCE
	@scripts/input_hash.sh $@ $(PAIR_FUNCTIONAL) $(PAIR_RTL) \
	  tools/equivalence/vxb_lane_pair.yaml $(CELL_LIBS) $(call macro_libs,vxb_lane_pair)

$(PAIR_EQUIV).passed: $(PAIR_EQUIV).sha
	$(call run_equivalence,$(PAIR_EQUIV),vxb_lane_pair,$(PAIR_FUNCTIONAL),\
	  $(BUILD)/vxb_lane_pair/synth/stages,$(CELL_LIBS) $(call macro_libs,vxb_lane_pair),$(PAIR_RTL),scan_out)
	touch $@

equiv-vxb_lane_pair: $(PAIR_EQUIV).passed

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The sign-off runs take every core of the machine. Give CI_JOBS a smaller
# count when the machine is shared with other runs.
CI_JOBS    ?= $(shell nproc)
CI_SIGNOFF := signoff run -j $(CI_JOBS)

# The partition through global placement. Its stages stop on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin. Its last netlist is then proved equal to the RTL.
ci-flow: place-vxb_lane_pair

ci-equiv: equiv-vxb_lane_pair

# The sign-off command's early checks, on the partition's placed DEF and on
# the top's synthesized netlist.
ci-early: $(PAIR_PLACED) $(BUILD)/vxb_top/synth/vxb_top.v
	$(CI_SIGNOFF) signoff/vxb_lane_pair.toml --early $(BUILD)/vxb_lane_pair/place/vxb_lane_pair.def
	$(CI_SIGNOFF) signoff/vxb_top.toml --early $(BUILD)/vxb_top/synth/vxb_top.v

# The placed partition held to the floorplan and scan targets, with the
# check's own test on broken copies of the same DEF.
FLOORPLAN_CHECK_ARGS = $(foreach lef,$(CELL_LEFS) $(call macro_lefs,vxb_lane_pair),--lef $(lef)) \
                       --flow flow/vxb_lane_pair/place.tcl

ci-floorplan: $(PAIR_PLACED)
	python3 scripts/check_floorplan.py vxb_lane_pair $(BUILD)/vxb_lane_pair/place/vxb_lane_pair.def \
	  $(FLOORPLAN_CHECK_ARGS)
	scripts/check_floorplan_selftest.sh $(BUILD)/vxb_lane_pair/place/vxb_lane_pair.def \
	  $(BUILD)/vxb_lane_pair/floorplan_check -- $(FLOORPLAN_CHECK_ARGS)

# Lock, design files, bench on the RTL, coverage and mutants of each level,
# by the sign-off command, each into a folder of its own.
ci-function-vxb_lane_pair:
	$(CI_SIGNOFF) signoff/vxb_lane_pair.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_vxb_lane_pair

ci-function-vxb_top:
	$(CI_SIGNOFF) signoff/vxb_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_vxb_top

ci-function: ci-function-vxb_lane_pair ci-function-vxb_top

# The ECO revision's lock, design files and bench, on the patched copy.
# Its mutants stay in eco-function, outside CI, to keep CI near its time.
ci-eco-vxb_lane_pair: eco-src
	$(CI_SIGNOFF) signoff/vxb_lane_pair_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_vxb_lane_pair_eco

ci-eco-vxb_top: eco-src
	$(CI_SIGNOFF) signoff/vxb_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_vxb_top_eco

# Every step runs even when an earlier one fails, and the last line counts
# them. A level's steps are separate, so that a failure at one still lets
# the other run.
CI_STEPS := ci-function-vxb_lane_pair ci-function-vxb_top eco-src ci-eco-vxb_lane_pair ci-eco-vxb_top \
            reset-skew pair-bench fast-bench grade-files-check ci-flow ci-equiv ci-floorplan ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
# The frozen sources stay as they are. eco-src copies rtl/, tb/ and designs/
# to build/eco/src and applies the ECO's patch there, and the ECO's design
# descriptions name that copy. The copy is a repository of its own, so that
# git applies the patch relative to it wherever the build folder lies.
ECO_BUILD := $(BUILD)/eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_EDIT  := $(ECO_BUILD)/edit
ECO_PATCH := eco/vxb_eco.patch
ECO_TREES := rtl tb designs
ECO_BASE  := $(shell find $(ECO_TREES) -type f)

$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_BASE)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	git -C $(ECO_SRC) init -q
	git -C $(ECO_SRC) apply --whitespace=error-all $(abspath $(ECO_PATCH))
	touch $@

# An edited copy for a new patch. On a changed base the patch is applied
# three-way against the base it was made on, which the repository's history
# holds, and conflicts are left marked in the copy. eco-patch writes the
# copy's difference from the present base back to the patch.
eco-edit:
	rm -rf $(ECO_EDIT) && mkdir -p $(ECO_EDIT)
	cp -r $(ECO_TREES) $(ECO_EDIT)/
	git -C $(ECO_EDIT) init -q
	echo $(abspath $(shell git rev-parse --git-common-dir))/objects > $(ECO_EDIT)/.git/objects/info/alternates
	git -C $(ECO_EDIT) add -A
	git -C $(ECO_EDIT) write-tree > $(ECO_EDIT)/.git/eco-base
	git -C $(ECO_EDIT) apply --3way $(abspath $(ECO_PATCH))

eco-patch:
	test -f $(ECO_EDIT)/.git/eco-base
	git -C $(ECO_EDIT) add -A
	git -C $(ECO_EDIT) diff --cached --no-color --no-ext-diff $$(cat $(ECO_EDIT)/.git/eco-base) > $(ECO_PATCH)
	grep -c "^diff --git" $(ECO_PATCH)

eco-src: $(ECO_SRC)/applied

# Synthesis of the patched partition, the netlist from which the physical
# ECO takes its functions. Its RTL list is the base list in the copy, with
# the ECO's new module. The bank grant's per-bank terms keep their nets, so
# that the ECO can find their twins in the routed base.
ECO_PAIR_SYNTH := $(BUILD)/vxb_lane_pair_eco/synth
ECO_PAIR_RTL    = $(addprefix $(ECO_SRC)/,$(filter-out rtl/vxb_lane_pair.sv,$(PAIR_RTL)) rtl/lane/vxb_queue_wait.sv rtl/vxb_lane_pair.sv)
ECO_TERMS      := lsu_take dest_take index_blocked index_take higher_bank queue_taken lsu_grant dest_grant index_grant
ECO_KEPT_NETS  := $(foreach term,$(ECO_TERMS),u_lane*.u_grant.$(term)*) u_lane*.grant_allowed

# The stamp follows the patched RTL's content, so a patch that changes only
# the testbench leaves the ECO's netlist and layout as they are.
$(ECO_BUILD)/synth_inputs.sha: $(ECO_SRC)/applied FORCE
	@scripts/input_hash.sh $@ $(ECO_PAIR_RTL) tools/synth.tcl tools/eco_synth.tcl constraints/vxb_lane_pair.func.sdc $(vxb_lane_pair_SDC_SOURCES) \
	  $(CELL_LIBS) $(call macro_libs,vxb_lane_pair) -- "$(DONT_USE)" "$(ECO_KEPT_NETS)" "$(SYNTH_EFFORT)"

$(ECO_PAIR_SYNTH)/vxb_lane_pair.v: $(ECO_BUILD)/synth_inputs.sha
	rm -rf $(ECO_PAIR_SYNTH) && mkdir -p $(ECO_PAIR_SYNTH)
	SYNTH_TOP=vxb_lane_pair SYNTH_OUT=$(ECO_PAIR_SYNTH) SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(call macro_libs,vxb_lane_pair)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(call macro_lefs,vxb_lane_pair)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="" SYNTH_KEEP_NETS="$(ECO_KEPT_NETS)" \
	SYNTH_RTL="$(ECO_PAIR_RTL)" SYNTH_SDC=constraints/vxb_lane_pair.func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(call run_eco_synthesis,$(ECO_PAIR_SYNTH)/synth.log)

eco-synth: $(ECO_PAIR_SYNTH)/vxb_lane_pair.v

# The patched testbench on the frozen RTL, with the starvation test alone.
# The base revision has no forced grant, so the run must fail, and the log
# must show the wait above the bound.
ECO_STARVE_BASE := $(ECO_BUILD)/starvation_base
ECO_BENCH        = $(addprefix $(ECO_SRC)/,tb/vxb_ref_pkg.sv tb/vxb_tb_if.sv tb/vxb_env_pkg.sv tb/vxb_tests_pkg.sv tb/vxb_tb.sv)

$(ECO_STARVE_BASE)/failed: $(ECO_SRC)/applied $(TOP_RTL)
	rm -rf $(ECO_STARVE_BASE) && mkdir -p $(ECO_STARVE_BASE)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --Mdir $(ECO_STARVE_BASE)/obj --top-module vxb_tb -o bench scripts/scan_flush_cells.sv $(TOP_RTL) rtl/models/fakeram_256x64.sv \
	  rtl/models/fakeregfile_32x46.sv $(ECO_BENCH) > $(ECO_STARVE_BASE)/build.log 2>&1 \
	  || { tail -n 30 $(ECO_STARVE_BASE)/build.log; exit 1; }
	$(ECO_STARVE_BASE)/obj/bench +test=starvation +period_ns=1.0 > $(ECO_STARVE_BASE)/run.log 2>&1 || true
	grep -h "^FIGURE gather_wait_max_cycles\|wait of" $(ECO_STARVE_BASE)/run.log
	grep -v "^- " $(ECO_STARVE_BASE)/run.log | tail -n 1 | grep -qx "BENCH FAIL"
	grep -q "above the bound" $(ECO_STARVE_BASE)/run.log
	touch $@

eco-starvation-base: $(ECO_STARVE_BASE)/failed

# The bench and the mutants of the ECO revision, by the sign-off command.
eco-function: eco-src
	signoff run signoff/vxb_lane_pair_eco.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/function_vxb_lane_pair_eco
	signoff run signoff/vxb_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff/function_vxb_top_eco

# The patch's RTL proved against the RTL of the patch of ECO_PROOF_COMMIT,
# applied to the same base. The equivalence checker takes only a netlist as
# its candidate, so Yosys pairs the two RTL versions by name and proves them.
ECO_PROOF        := $(ECO_BUILD)/proof
ECO_PROOF_COMMIT ?= d2f9c395b70b9cebcad30d35f7062de92a870840

# The stamp names the commit, so that another ECO_PROOF_COMMIT runs the proof again.
$(ECO_PROOF)/passed-$(ECO_PROOF_COMMIT): $(ECO_SRC)/applied eco/equiv_patch.tcl
	rm -rf $(ECO_PROOF) && mkdir -p $(ECO_PROOF)/reference
	cp -r $(ECO_TREES) $(ECO_PROOF)/reference/
	git -C $(ECO_PROOF)/reference init -q
	git show $(ECO_PROOF_COMMIT):$(ECO_PATCH) | git -C $(ECO_PROOF)/reference apply -
	EQUIV_TOP=vxb_lane_pair EQUIV_REFERENCE=$(ECO_PROOF)/reference EQUIV_REVISED=$(ECO_SRC) \
	EQUIV_FILES="$(filter-out rtl/vxb_lane_pair.sv,$(PAIR_RTL)) rtl/lane/vxb_queue_wait.sv rtl/vxb_lane_pair.sv" \
	EQUIV_LIBS="$(CELL_LIBS) $(call macro_libs,vxb_lane_pair)" \
	yosys -q -l $(ECO_PROOF)/equiv.log -c eco/equiv_patch.tcl > /dev/null 2>&1 \
	  || { grep -h "ERROR\|nproven" $(ECO_PROOF)/equiv.log | tail -n 20; exit 1; }
	grep -h "are proven and\|Equivalence successfully" $(ECO_PROOF)/equiv.log | tail -n 2
	touch $@

eco-proof: $(ECO_PROOF)/passed-$(ECO_PROOF_COMMIT)

.PHONY: eco-src eco-edit eco-patch eco-synth eco-starvation-base eco-function eco-proof

# ----------------------------------------------------------------------------
# Physical ECO of the partition
# ----------------------------------------------------------------------------
# The routed base partition takes the smallest edit that gives it the
# patched function. Each term of the bank grant takes the force at the gate
# that drives it, on its earliest input where that serves, or gets one gate
# behind it. Gates that merged a term get the force on one input. A bank
# pin's last gate, which takes the queue's row behind a mask, keeps its
# place and takes a new mask from the patched synthesis on that input. The
# rest (wait counter, oldest-entry conflict, read ready and the enables of
# some banks) is copied from the patched synthesis and built anew for
# delay, from the times at which its inputs arrive in the routed base.
#
# The layout runs in four stages. place edits the netlist and places the new
# cells with every base cell held. route holds the wires of every net that
# did not change as special wires in a session of its own, read from DEF,
# and routes the changed and new nets on M2 to M4, and the splice takes
# their wires into the placed DEF. finish mends where new and old wires
# meet, and puts back any net whose wires on M5 or M6 changed. final fills,
# checks and extracts. The partition's LEF and timing views then come from
# the base's own view script, one corner a session.
ECO_PAIR        := $(BUILD)/vxb_lane_pair_eco
ECO_PAIR_PLACE  := $(ECO_PAIR)/place
ECO_PAIR_ROUTE  := $(ECO_PAIR)/route
ECO_PAIR_FINAL  := $(ECO_PAIR)/final
ECO_PAIR_EDITS  := $(ECO_PAIR)/target/edits.txt
ECO_PAIR_VIEWS  := $(ECO_PAIR)/abstract
ECO_FORCE       := 'u_lane\d+\.u_wait\.force_grant'
ECO_POINTS      := $(foreach term,$(ECO_TERMS),'u_lane\d+\.u_grant\.$(term)(\[\d+\])?') 'u_lane\d+\.grant_allowed'
ECO_CELL_LIMIT  := 400
ECO_RECTIFY      = python3 scripts/eco_rectify.py $(PAIR_FINAL)/vxb_lane_pair.v $(ECO_PAIR_SYNTH)/vxb_lane_pair.v $@ \
                   --liberty $(CELL_LIBS) $(call macro_libs,vxb_lane_pair) --force $(ECO_FORCE) --points $(ECO_POINTS) \
                   --base-def $(PAIR_FINAL)/vxb_lane_pair.def
ECO_LEFS        := FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_lane_pair)"

# The ECO's layout steps run on four threads, pinned so that they repeat.
$(ECO_PAIR_EDITS) $(ECO_PAIR_PLACE)/vxb_lane_pair.def $(ECO_PAIR_ROUTE)/spliced.def $(ECO_PAIR_ROUTE)/kept.def \
$(ECO_PAIR_FINAL)/vxb_lane_pair.odb: private LAYOUT_THREADS := 4

$(ECO_PAIR_EDITS): $(PAIR_FINAL)/vxb_lane_pair.odb $(ECO_PAIR_SYNTH)/vxb_lane_pair.v scripts/eco_rectify.py \
                   flow/vxb_lane_pair_eco/cone_timing.tcl tools/eco_cone.tcl
	mkdir -p $(@D)
	$(ECO_RECTIFY) --cone-out $(@D)/cone.v > $(@D)/rectify_copied.log
	$(call layout_env,vxb_lane_pair,final) FLOW_INPUT=$(PAIR_FINAL)/vxb_lane_pair.odb FLOW_BUILD=$(ECO_PAIR)/work \
	FLOW_SPEF=$(PAIR_FINAL)/vxb_lane_pair.spef CONE_IN=$(@D)/cone.v CONE_SDC=$(@D)/cone.sdc \
	$(call run_layout,flow/vxb_lane_pair_eco/cone_timing.tcl,$(@D)/cone_timing.log)
	SYNTH_THREADS=$(THREADS) SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" CONE_SDC=$(@D)/cone.sdc \
	$(call run_cone_synthesis,$(@D)/cone.v,$(@D)/cone.synth.v,$(@D)/cone.log)
	$(ECO_RECTIFY) --cone-in $(@D)/cone.synth.v | tee $(@D)/rectify.log | grep -v "^eco rectify: point"

$(ECO_PAIR_PLACE)/vxb_lane_pair.def: $(ECO_PAIR_EDITS) flow/vxb_lane_pair_eco/place.tcl $(COMMON_FLOW) \
                                     flow/vxb_lane_pair/reports.tcl constraints/vxb_lane_pair.flow.sdc
	mkdir -p $(@D)
	$(call layout_env,vxb_lane_pair,final) FLOW_INPUT=$(PAIR_FINAL)/vxb_lane_pair.odb \
	FLOW_BUILD=$(ECO_PAIR)/work ECO_OUT=$(@D) ECO_EDITS=$(ECO_PAIR_EDITS) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) \
	$(call run_layout,flow/vxb_lane_pair_eco/place.tcl,$(@D)/place.log)

$(ECO_PAIR_ROUTE)/spliced.def: $(ECO_PAIR_PLACE)/vxb_lane_pair.def flow/vxb_lane_pair_eco/route.tcl \
                               flow/vxb_lane_pair_eco/wires.tcl scripts/eco_splice.py
	mkdir -p $(@D)
	$(ECO_LEFS) ECO_OUT=$(@D) ECO_PLACED=$< ECO_NETS=$(ECO_PAIR_PLACE)/nets.txt \
	$(call run_layout,flow/vxb_lane_pair_eco/route.tcl,$(@D)/route.log)
	python3 scripts/eco_splice.py $< $(@D) $(ECO_PAIR_PLACE)/nets.txt $@

$(ECO_PAIR_ROUTE)/kept.def: $(ECO_PAIR_ROUTE)/spliced.def flow/vxb_lane_pair_eco/finish.tcl \
                            flow/vxb_lane_pair_eco/wires.tcl scripts/eco_splice.py
	$(ECO_LEFS) ECO_OUT=$(@D) ECO_SPLICED=$< ECO_NETS=$(ECO_PAIR_PLACE)/nets.txt \
	$(call run_layout,flow/vxb_lane_pair_eco/finish.tcl,$(@D)/finish.log)
	python3 scripts/eco_splice.py restore $(PAIR_FINAL)/vxb_lane_pair.def $< $(@D)/mended.def $@

$(ECO_PAIR_FINAL)/vxb_lane_pair.odb: $(ECO_PAIR_ROUTE)/kept.def flow/vxb_lane_pair_eco/final.tcl $(COMMON_FLOW) \
                                     flow/vxb_lane_pair/reports.tcl constraints/vxb_lane_pair.flow.sdc
	mkdir -p $(@D)
	$(call layout_env,vxb_lane_pair,final) ECO_OUT=$(@D) ECO_SPLICED=$< ECO_FILLERS=$(ECO_PAIR_PLACE)/fillers.txt \
	$(call run_layout,flow/vxb_lane_pair_eco/final.tcl,$(@D)/final.log)

$(ECO_PAIR_FINAL)/vxb_lane_pair.gds: $(ECO_PAIR_FINAL)/vxb_lane_pair.odb flow/common/stream_gds.py
	$(PYTHON_KLAYOUT) flow/common/stream_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(ECO_PAIR_FINAL)/vxb_lane_pair.def vxb_lane_pair $@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_lane_pair) --gds $(CELL_GDS) \
	  --black-box $(vxb_lane_pair_MACROS) > $(ECO_PAIR_FINAL)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_PAIR_FINAL)/gds.log; exit 1; }

$(ECO_PAIR_VIEWS)/vxb_lane_pair.sdc: $(ECO_PAIR_FINAL)/vxb_lane_pair.odb constraints/vxb_lane_pair.func.sdc
	mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' constraints/vxb_lane_pair.func.sdc > $@

define eco_view_rules
$(ECO_PAIR_VIEWS)/vxb_lane_pair_$(1).lib: $(ECO_PAIR_VIEWS)/vxb_lane_pair.sdc flow/vxb_lane_pair/abstract.tcl
	FLOW_LEVEL=vxb_lane_pair FLOW_STAGE=abstract FLOW_BUILD=$(ECO_PAIR)/views PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_INPUT=$(ECO_PAIR_FINAL)/vxb_lane_pair.odb FLOW_SDC=$(ECO_PAIR_VIEWS)/vxb_lane_pair.sdc \
	FLOW_CORNERS=$(1) FLOW_CLOCKED_STAGES=abstract FLOW_DONT_USE="$(DONT_USE)" \
	FLOW_LIBS="$(call cell_libs,$(VTS),$(1)) $(call macro_libs,vxb_lane_pair)" \
	VIEW_CORNER=$(1) VIEW_SPEF=$(ECO_PAIR_FINAL)/vxb_lane_pair.spef \
	$$(call run_layout,flow/vxb_lane_pair/abstract.tcl,$(ECO_PAIR_VIEWS)/abstract_$(1).log)
	cp $(ECO_PAIR)/views/vxb_lane_pair/abstract/vxb_lane_pair_$(1).lib \
	   $(ECO_PAIR)/views/vxb_lane_pair/abstract/insertion_$(1).rpt $(ECO_PAIR_VIEWS)/
	if [ $(1) = SS ]; then cp $(ECO_PAIR)/views/vxb_lane_pair/abstract/vxb_lane_pair.lef $(ECO_PAIR_VIEWS)/; fi
endef

$(foreach corner,$(PAIR_VIEW_CORNERS),$(eval $(call eco_view_rules,$(corner))))

$(ECO_PAIR_VIEWS)/vxb_lane_pair.lef: $(ECO_PAIR_VIEWS)/vxb_lane_pair_SS.lib

# Cells added and moved against the base, by name and place, under the
# specification's limit. The count must also fail on the same layouts
# under a limit of 10.
eco-cell-check: $(ECO_PAIR_FINAL)/vxb_lane_pair.odb scripts/eco_cell_changes.py
	python3 scripts/eco_cell_changes.py $(PAIR_FINAL)/vxb_lane_pair.def $(ECO_PAIR_FINAL)/vxb_lane_pair.def \
	  --limit $(ECO_CELL_LIMIT) --report $(ECO_PAIR)/cell_changes.rpt

eco-cell-check-fails: $(ECO_PAIR_FINAL)/vxb_lane_pair.odb scripts/eco_cell_changes.py
	! python3 scripts/eco_cell_changes.py $(PAIR_FINAL)/vxb_lane_pair.def $(ECO_PAIR_FINAL)/vxb_lane_pair.def \
	  --limit 10 --report $(ECO_PAIR)/cell_changes_limit10.rpt

# The ECO netlist against the patched RTL in functional mode, as for the
# base (scan_en held low, scan outputs left out of both sides), with both
# resets named.
ECO_PAIR_EQUIV := $(ECO_PAIR)/equiv

$(ECO_PAIR_EQUIV).passed: $(ECO_PAIR_FINAL)/vxb_lane_pair.odb $(ECO_SRC)/applied tools/equivalence/vxb_lane_pair_eco.yaml
	$(call run_equivalence,$(ECO_PAIR_EQUIV),vxb_lane_pair,$(ECO_PAIR_FINAL)/vxb_lane_pair_functional.v,\
	  $(ECO_PAIR_SYNTH)/stages,$(CELL_LIBS) $(call macro_libs,vxb_lane_pair),$(ECO_PAIR_RTL),scan_out,vxb_lane_pair_eco,\
	  $(BUILD)/vxb_lane_pair/synth/stages)
	touch $@

eco-equiv: $(ECO_PAIR_EQUIV).passed

# Scan shift through every chain of the ECO netlist, and its four-state run
# after reset, as for the base.
ECO_SCAN_FLUSH := $(ECO_PAIR)/scan_flush
ECO_XCHECK     := $(ECO_PAIR)/xcheck

$(ECO_SCAN_FLUSH)/passed: $(ECO_PAIR_FINAL)/vxb_lane_pair.odb scripts/scan_flush_tb.sv scripts/scan_flush_cells.sv \
                          scripts/scan_flush_prepare.py
	python3 scripts/scan_flush_prepare.py $(ECO_SCAN_FLUSH) $(ECO_PAIR_FINAL)/scan_chains.txt \
	  $(ECO_PAIR_FINAL)/vxb_lane_pair.v --models $(KIT_MODELS) \
	  --sources scripts/scan_flush_cells.sv rtl/models/fakeram_256x64.sv scripts/scan_flush_tb.sv
	$(call run_simulation,$(ECO_SCAN_FLUSH)/files.f,scan_flush_tb,$$(cat $(ECO_SCAN_FLUSH)/plusargs),$(ECO_SCAN_FLUSH)/sim.log)
	grep -h "^chain [0-9]*:" $(ECO_SCAN_FLUSH)/sim.log
	grep -q "SCAN FLUSH DONE" $(ECO_SCAN_FLUSH)/sim.log
	touch $@

$(ECO_XCHECK)/passed: $(ECO_PAIR_FINAL)/vxb_lane_pair.odb scripts/xcheck_tb.sv scripts/scan_flush_cells.sv \
                      scripts/scan_flush_prepare.py
	python3 scripts/scan_flush_prepare.py $(@D) $(ECO_PAIR_FINAL)/scan_chains.txt \
	  $(ECO_PAIR_FINAL)/vxb_lane_pair.v --models $(KIT_MODELS) --sources $(XCHECK_SOURCES) scripts/xcheck_tb.sv
	$(call run_simulation,$(@D)/files.f,xcheck_tb,,$(@D)/sim.log)
	grep -h "^XCHECK PASS" $(@D)/sim.log
	touch $@

eco-scan-flush: $(ECO_SCAN_FLUSH)/passed
eco-xcheck: $(ECO_XCHECK)/passed

# The top is not rebuilt. Its base DEF and database are copied, and its GDS
# is streamed again around the ECO partition's GDS and LEF.
ECO_TOP_FINAL := $(BUILD)/vxb_top_eco/final

$(ECO_TOP_FINAL)/vxb_top.gds: $(TOP_FINAL)/vxb_top.odb $(ECO_PAIR_FINAL)/vxb_lane_pair.gds \
                              $(ECO_PAIR_VIEWS)/vxb_lane_pair.lef flow/common/stream_gds.py
	mkdir -p $(@D)
	cp $(TOP_FINAL)/vxb_top.def $(TOP_FINAL)/vxb_top.odb $(TOP_FINAL)/vxb_top.v $(@D)/
	$(PYTHON_KLAYOUT) flow/common/stream_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(@D)/vxb_top.def vxb_top $@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_top) $(abspath $(ECO_PAIR_VIEWS)/vxb_lane_pair.lef) \
	  --gds $(CELL_GDS) $(ECO_PAIR_FINAL)/vxb_lane_pair.gds \
	  --black-box $(vxb_top_MACROS) $(vxb_lane_pair_MACROS) > $(@D)/gds.log 2>&1 \
	  || { tail -n 20 $(@D)/gds.log; exit 1; }

eco-top: $(ECO_TOP_FINAL)/vxb_top.gds

# The top's DEF and netlist after the ECO against the base's, byte for byte,
# beside the sign-off command's frozen check.
ECO_TOP_START ?= $(TOP_FINAL)

eco-top-unchanged: $(ECO_TOP_FINAL)/vxb_top.gds
	cmp $(ECO_TOP_START)/vxb_top.def $(ECO_TOP_FINAL)/vxb_top.def
	cmp $(ECO_TOP_START)/vxb_top.v $(ECO_TOP_FINAL)/vxb_top.v

# The frozen check's start: the base top's database, written again by OpenROAD
# from its routed DEF and the base partition's LEF (scripts/frozen_start.tcl
# says why).
ECO_TOP_START_ODB := $(BUILD)/vxb_top_eco/frozen/vxb_top_base.odb

$(ECO_TOP_START_ODB): $(TOP_FINAL)/vxb_top.odb $(PAIR_VIEW_DIR)/vxb_lane_pair.lef scripts/frozen_start.tcl
	mkdir -p $(@D)
	rm -f $@
	START_DEF=$(TOP_FINAL)/vxb_top.def START_ODB=$@ \
	START_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_top) $(abspath $(PAIR_VIEW_DIR)/vxb_lane_pair.lef)" \
	openroad -no_splash -no_init -threads 4 -exit scripts/frozen_start.tcl > $(@D)/frozen_start.log 2>&1 \
	  || { tail -n 20 $(@D)/frozen_start.log; exit 1; }
	grep -h "^START vxb_top" $(@D)/frozen_start.log
	test -s $@

eco-top-start: $(ECO_TOP_START_ODB)

eco-checks: eco-cell-check-fails eco-equiv eco-scan-flush eco-xcheck eco-cell-check eco-top-unchanged

eco-layout: $(ECO_PAIR_FINAL)/vxb_lane_pair.odb $(ECO_PAIR_FINAL)/vxb_lane_pair.gds \
            $(ECO_PAIR_VIEWS)/vxb_lane_pair.lef $(foreach corner,$(PAIR_VIEW_CORNERS),$(ECO_PAIR_VIEWS)/vxb_lane_pair_$(corner).lib)

.PHONY: eco-layout eco-cell-check eco-cell-check-fails eco-equiv eco-scan-flush eco-xcheck eco-top eco-top-start eco-top-unchanged eco-checks

# ----------------------------------------------------------------------------
# Views, flat timing and project checks of the ECO revision
# ----------------------------------------------------------------------------
# The top's LEF and timing views of the ECO revision come from the base top
# with the ECO partition's views, one corner a session, as for the base.
ECO_TOP       := $(BUILD)/vxb_top_eco
ECO_TOP_VIEWS := $(ECO_TOP)/abstract

$(ECO_TOP_VIEWS)/vxb_top.sdc: $(ECO_TOP_FINAL)/vxb_top.gds constraints/vxb_top.func.sdc
	mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' constraints/vxb_top.func.sdc > $@

define eco_top_view_rules
$(ECO_TOP_VIEWS)/vxb_top_$(1).lib: $(ECO_TOP_VIEWS)/vxb_top.sdc $(ECO_PAIR_VIEWS)/vxb_lane_pair_$(1).lib flow/vxb_top/abstract.tcl
	FLOW_LEVEL=vxb_top FLOW_STAGE=abstract FLOW_BUILD=$(ECO_TOP)/views PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_INPUT=$(ECO_TOP_FINAL)/vxb_top.odb FLOW_SDC=$(ECO_TOP_VIEWS)/vxb_top.sdc \
	FLOW_CORNERS=$(1) FLOW_CLOCKED_STAGES=abstract FLOW_DONT_USE="$(DONT_USE)" \
	FLOW_LIBS="$(call cell_libs,$(VTS),$(1)) $(call macro_libs,vxb_top) $(ECO_PAIR_VIEWS)/vxb_lane_pair_$(1).lib" \
	VIEW_CORNER=$(1) VIEW_SPEF=$(TOP_FINAL)/vxb_top.spef \
	$$(call run_layout,flow/vxb_top/abstract.tcl,$(ECO_TOP_VIEWS)/abstract_$(1).log)
	cp $(ECO_TOP)/views/vxb_top/abstract/vxb_top_$(1).lib \
	   $(ECO_TOP)/views/vxb_top/abstract/insertion_$(1).rpt $(ECO_TOP_VIEWS)/
	if [ $(1) = SS ]; then cp $(ECO_TOP)/views/vxb_top/abstract/vxb_top.lef $(ECO_TOP_VIEWS)/; fi
endef

$(foreach corner,$(PAIR_VIEW_CORNERS),$(eval $(call eco_top_view_rules,$(corner))))

$(ECO_TOP_VIEWS)/vxb_top.lef: $(ECO_TOP_VIEWS)/vxb_top_SS.lib

eco-views-vxb_top: $(ECO_TOP_VIEWS)/vxb_top.lef \
                   $(foreach corner,$(PAIR_VIEW_CORNERS),$(ECO_TOP_VIEWS)/vxb_top_$(corner).lib)

# Both levels flat: the top's netlist and parasitics, which the ECO leaves as
# they are, and the ECO partition's in each of the four instances
ECO_FLAT_DIR := $(ECO_TOP)/flat

eco-flat-timing-%: $(ECO_TOP_FINAL)/vxb_top.gds $(ECO_PAIR_FINAL)/vxb_lane_pair.odb
	mkdir -p $(ECO_FLAT_DIR)
	FLAT_MODE=$* FLAT_DIR=$(ECO_FLAT_DIR) FLAT_TOP=$(TOP_FINAL) FLAT_PAIR=$(ECO_PAIR_FINAL) \
	FLAT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_top) $(call macro_lefs,vxb_lane_pair)" \
	FLAT_LIBS_SLOW="$(CELL_LIBS) $(call macro_libs,vxb_top) $(call macro_libs,vxb_lane_pair)" \
	FLAT_LIBS_FAST="$(CELL_LIBS_FAST) $(call macro_libs,vxb_top) $(call macro_libs,vxb_lane_pair)" \
	$(call run_layout,scripts/flat_timing.tcl,$(ECO_FLAT_DIR)/flat_timing_$*.log)

eco-flat-timing: eco-flat-timing-func eco-flat-timing-shift

# The base's targets on the ECO revision: threshold-voltage share, drop
# summed over both levels and the committed pin orders
eco-check-targets: $(ECO_PAIR_FINAL)/vxb_lane_pair.odb $(ECO_TOP_FINAL)/vxb_top.gds
	python3 scripts/check_vt_share.py $(ECO_PAIR_FINAL)/vxb_lane_pair.v:4 $(ECO_TOP_FINAL)/vxb_top.v
	$(call ir_sum,vxb_lane_pair_eco,vxb_top_eco)
	python3 scripts/pin_order.py check $(ECO_PAIR_FINAL)/vxb_lane_pair.def doc/pins/vxb_lane_pair.csv
	python3 scripts/pin_order.py check $(ECO_TOP_FINAL)/vxb_top.def doc/pins/vxb_top.csv

.PHONY: eco-views-vxb_top eco-flat-timing eco-check-targets

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The placed partition, without its supply straps, for the documents. Sixteen
# colours keep the file near 70 kB.
runs/vxb_lane_pair_placed.png: $(PAIR_PLACED) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/vxb_lane_pair/place/vxb_lane_pair.def \
	PICTURE_PNG=$(BUILD)/vxb_lane_pair/placed.png \
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_lane_pair)" \
	openroad -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/vxb_lane_pair/picture.log 2>&1
	convert $(BUILD)/vxb_lane_pair/placed.png -colors 16 PNG8:$@

# The routed partition, from the final DEF, alike.
runs/vxb_lane_pair_routed.png: $(PAIR_FINAL)/vxb_lane_pair.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PAIR_FINAL)/vxb_lane_pair.def \
	PICTURE_PNG=$(PAIR_FINAL)/routed.png \
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_lane_pair)" \
	openroad -no_splash -exit scripts/layout_picture.tcl > $(PAIR_FINAL)/picture.log 2>&1
	convert $(PAIR_FINAL)/routed.png -colors 16 PNG8:$@

# The routed top, with the partitions drawn from their abstract LEF.
runs/vxb_top_routed.png: $(TOP_FINAL)/vxb_top.def $(PAIR_VIEW_DIR)/vxb_lane_pair.lef scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_FINAL)/vxb_top.def \
	PICTURE_PNG=$(TOP_FINAL)/routed.png \
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_top) $(PAIR_VIEW_DIR)/vxb_lane_pair.lef" \
	openroad -no_splash -exit scripts/layout_picture.tcl > $(TOP_FINAL)/picture.log 2>&1
	convert $(TOP_FINAL)/routed.png -colors 16 PNG8:$@

picture: runs/vxb_lane_pair_placed.png runs/vxb_lane_pair_routed.png runs/vxb_top_routed.png

# ----------------------------------------------------------------------------
# Models and cleaning
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model murphi

clean:
	rm -rf $(BUILD)/vxb_lane_pair $(BUILD)/vxb_top

FORCE:
