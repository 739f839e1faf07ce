# ============================================================================
# stages.mk
# Stage rules of the top level
# ============================================================================
# Included by the Makefile after tools/tools.mk and its kit and level
# variables. Each stage keeps a stamp with a hash of its inputs, as the
# partition's stages do.

.PHONY: floorplan-vxb_top pdn-vxb_top place-vxb_top cts-vxb_top groute-vxb_top \
        route-vxb_top final-vxb_top gds-vxb_top picture-vxb_top flat-timing

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The LEF and one timing view per corner, each written from the routed
# partition by the Makefile's view rules.
PAIR_VIEWS := $(BUILD)/vxb_lane_pair/abstract
PAIR_LEF   := $(PAIR_VIEWS)/vxb_lane_pair.lef
PAIR_LIBS  := $(foreach corner,SS TT FF,$(PAIR_VIEWS)/vxb_lane_pair_$(corner).lib)

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------
# As the partition's stages, with the partition's LEF and timing views
# beside the kit's. Up to placement the slow corner is timed alone; from the
# clock tree on, slow and fast together, and from global routing on the
# port delays count from the tree's mean arrival.
TOP_STAGES         := floorplan pdn place cts groute route final
TOP_CORNER_STAGES  := cts groute route final
TOP_FLOW           := $(COMMON_FLOW) flow/vxb_top/setup.tcl
TOP_SDC            := constraints/vxb_top.flow.sdc
TOP_SDC_SOURCES    := constraints/vxb_top.flow.sdc constraints/vxb_top.func.sdc constraints/vxb_top.func_fast.sdc \
                      $(vxb_lane_pair_SDC_SOURCES)

vxb_top_pdn_FROM    := floorplan
vxb_top_place_FROM  := pdn
vxb_top_cts_FROM    := place
vxb_top_groute_FROM := cts
vxb_top_route_FROM  := groute
vxb_top_final_FROM  := route

vxb_top_floorplan_EXTRA := scripts/scan_swap.tcl
vxb_top_place_EXTRA     := scripts/scan_stitch.tcl
vxb_top_cts_EXTRA       := flow/vxb_top/reports.tcl
vxb_top_groute_EXTRA    := flow/vxb_top/reports.tcl
vxb_top_route_EXTRA     := flow/vxb_top/reports.tcl
vxb_top_final_EXTRA     := flow/vxb_top/reports.tcl

top_input   = $(if $(filter floorplan,$(1)),$(BUILD)/vxb_top/synth/vxb_top.v,$(BUILD)/vxb_top/$(vxb_top_$(1)_FROM)/vxb_top.odb)
top_corners = $(if $(filter $(1),$(TOP_CORNER_STAGES)),slow fast,slow)

top_env = FLOW_LEVEL=vxb_top FLOW_STAGE=$(1) FLOW_BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
          FLOW_INPUT=$(call top_input,$(1)) FLOW_SDC=$(TOP_SDC) \
          FLOW_CORNERS="$(call top_corners,$(1))" FLOW_CLOCKED_STAGES="$(CLOCKED_STAGES)" \
          FLOW_LIBS="$(CELL_LIBS) $(call macro_libs,vxb_top) $(PAIR_VIEWS)/vxb_lane_pair_SS.lib" \
          FLOW_LIBS_SLOW="$(CELL_LIBS) $(call macro_libs,vxb_top) $(PAIR_VIEWS)/vxb_lane_pair_SS.lib" \
          FLOW_LIBS_FAST="$(CELL_LIBS_FAST) $(call macro_libs,vxb_top) $(PAIR_VIEWS)/vxb_lane_pair_FF.lib" \
          FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_top) $(PAIR_LEF)" \
          FLOW_DONT_USE="$(DONT_USE)"

define top_stage_rules
$(BUILD)/vxb_top/$(1)/inputs.sha: $(call top_input,$(1)) $(PAIR_LEF) $(PAIR_LIBS) FORCE
	@scripts/input_hash.sh $$@ $(call top_input,$(1)) $(TOP_FLOW) flow/vxb_top/$(1).tcl \
	  $(vxb_top_$(1)_EXTRA) $(TOP_SDC_SOURCES) $(PAIR_LEF) $(PAIR_LIBS) $(PAIR_VIEWS)/insertion_SS.rpt \
	  -- "$(DONT_USE)" "$(VTS)" "$(call top_corners,$(1))" "$(CLOCKED_STAGES)"

$(BUILD)/vxb_top/$(1)/vxb_top.odb: $(BUILD)/vxb_top/$(1)/inputs.sha
	$(call top_env,$(1)) $$(call run_layout,flow/vxb_top/$(1).tcl,$(BUILD)/vxb_top/$(1)/$(1).log)

$(1)-vxb_top: $(BUILD)/vxb_top/$(1)/vxb_top.odb
endef

$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage_rules,$(stage))))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The kit's cells and the partition's own GDS are merged into the final DEF
# as instances. The kit ships both macros as LEF alone, so they stay
# empty cells, black boxes to the layout checks. The reader takes a relative
# LEF path from the DEF's folder, so the partition's LEF goes by full path.
TOP_FINAL := $(BUILD)/vxb_top/final
PAIR_GDS  := $(BUILD)/vxb_lane_pair/final/vxb_lane_pair.gds

$(TOP_FINAL)/vxb_top.gds: $(TOP_FINAL)/vxb_top.odb $(PAIR_GDS) flow/common/stream_gds.py
	$(PYTHON_KLAYOUT) flow/common/stream_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(TOP_FINAL)/vxb_top.def vxb_top $@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_top) $(abspath $(PAIR_LEF)) \
	  --gds $(CELL_GDS) $(PAIR_GDS) \
	  --black-box $(vxb_top_MACROS) $(vxb_lane_pair_MACROS) > $(TOP_FINAL)/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_FINAL)/gds.log; exit 1; }

gds-vxb_top: $(TOP_FINAL)/vxb_top.gds

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Both levels' final netlists and parasitics, each partition copy annotated
# by its instance path, at the slow and fast corners in both modes. The
# script stops on any missing input and on a failing figure.
FLAT_DIR := $(BUILD)/vxb_top/flat

flat-timing-%: $(TOP_FINAL)/vxb_top.odb $(BUILD)/vxb_lane_pair/final/vxb_lane_pair.odb
	mkdir -p $(FLAT_DIR)
	FLAT_MODE=$* FLAT_DIR=$(FLAT_DIR) FLAT_TOP=$(TOP_FINAL) FLAT_PAIR=$(BUILD)/vxb_lane_pair/final \
	FLAT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_top) $(call macro_lefs,vxb_lane_pair)" \
	FLAT_LIBS_SLOW="$(CELL_LIBS) $(call macro_libs,vxb_top) $(call macro_libs,vxb_lane_pair)" \
	FLAT_LIBS_FAST="$(CELL_LIBS_FAST) $(call macro_libs,vxb_top) $(call macro_libs,vxb_lane_pair)" \
	$(call run_layout,scripts/flat_timing.tcl,$(FLAT_DIR)/flat_timing_$*.log)

flat-timing: flat-timing-func flat-timing-shift

# ----------------------------------------------------------------------------
# Failing endpoints by class
# ----------------------------------------------------------------------------
# Every failing setup end of the flat design at SS, one worst path each,
# with the shares of the cycle on it, sorted into classes by the names of
# its ends, and the top's clk_core tree. CLASS_TOP and CLASS_PAIR may point
# at the final layouts of another build, which are only read. The SLVT
# views let the endpoint script time the failing paths with SLVT cells.
CLASS_TOP  ?= $(TOP_FINAL)
CLASS_PAIR ?= $(BUILD)/vxb_lane_pair/final

class_env = FLAT_MODE=$(1) FLAT_DIR=$(FLAT_DIR) FLAT_TOP=$(CLASS_TOP) FLAT_PAIR=$(CLASS_PAIR) \
  FLAT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_top) $(call macro_lefs,vxb_lane_pair)" \
  FLAT_LIBS_SLOW="$(CELL_LIBS) $(call macro_libs,vxb_top) $(call macro_libs,vxb_lane_pair)" \
  FLAT_LIBS_FAST="$(CELL_LIBS_FAST) $(call macro_libs,vxb_top) $(call macro_libs,vxb_lane_pair)" \
  FLAT_SLVT_LEF="$(call cell_lefs,SLVT)" \
  FLAT_SLVT_LIBS_SLOW="$(call cell_libs,SLVT,SS)" FLAT_SLVT_LIBS_FAST="$(call cell_libs,SLVT,FF)"

timing-classes-%:
	mkdir -p $(FLAT_DIR)
	$(call class_env,$*) $(call run_layout,scripts/endpoint_timing.tcl,$(FLAT_DIR)/endpoint_timing_$*.log)
	python3 scripts/endpoint_classes.py --flat $(FLAT_DIR)/endpoints_$*.tsv --title "Flat design, $*, SS" \
	  --table $(FLAT_DIR)/classes_$*.tsv --summary $(FLAT_DIR)/classes_$*.rpt

clock-tree-%:
	mkdir -p $(FLAT_DIR)
	$(call class_env,$*) $(call run_layout,scripts/clock_tree.tcl,$(FLAT_DIR)/clock_tree_$*.log)

# The same classes for the failing ends of each level alone, from the
# sign-off runs of the 1.1 GHz grade (or the folders given). The reader
# must also stop on a slack table that lacks one of the failing ends that
# the run's report counts.
SIGNOFF_PAIR_FAST ?= $(BUILD)/signoff/vxb_lane_pair_fast
SIGNOFF_TOP_FAST  ?= $(BUILD)/signoff/vxb_top_fast
STALE_SIGNOFF     := $(FLAT_DIR)/stale_signoff

timing-classes-signoff-fast:
	mkdir -p $(FLAT_DIR)
	python3 scripts/endpoint_classes.py --signoff $(SIGNOFF_PAIR_FAST) --level pair \
	  --title "Partition alone, sign-off, func_fast, SS" \
	  --table $(FLAT_DIR)/classes_pair_signoff_fast.tsv --summary $(FLAT_DIR)/classes_pair_signoff_fast.rpt
	python3 scripts/endpoint_classes.py --signoff $(SIGNOFF_TOP_FAST) --level top \
	  --title "Top alone, sign-off, func_fast, SS" \
	  --table $(FLAT_DIR)/classes_top_signoff_fast.tsv --summary $(FLAT_DIR)/classes_top_signoff_fast.rpt
	rm -rf $(STALE_SIGNOFF) && mkdir -p $(STALE_SIGNOFF)/timing/func/SS
	cp $(SIGNOFF_PAIR_FAST)/report.json $(STALE_SIGNOFF)/
	awk -F'\t' '$$1 != "slack" { next } !dropped && $$2 == "max" && $$5 < 0 { dropped = 1; next } { print }' \
	  $(SIGNOFF_PAIR_FAST)/timing/func/SS/sta.tsv > $(STALE_SIGNOFF)/timing/func/SS/sta.tsv
	! python3 scripts/endpoint_classes.py --signoff $(STALE_SIGNOFF) --level pair \
	  --table $(STALE_SIGNOFF)/classes.tsv --summary $(STALE_SIGNOFF)/classes.rpt 2> /dev/null

timing-classes-fast: timing-classes-func_fast timing-classes-signoff-fast clock-tree-func_fast

.PHONY: timing-classes-fast timing-classes-signoff-fast

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# The routed top's picture is drawn by the rule in the Makefile.
picture-vxb_top: runs/vxb_top_routed.png
