# ============================================================================
# stages.mk
# Stage rules of the top level
# ============================================================================
# Included by the Makefile after tools/tools.mk and its kit and level
# variables. Each stage keeps a stamp with a hash of its inputs, as the
# partition's stages do.

.PHONY: abstract-vxb_lane_pair floorplan-vxb_top pdn-vxb_top place-vxb_top \
        groute-vxb_top picture-vxb_top

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# LEF and one timing view per corner from the partition's latest layout,
# each corner in a session of its own. PAIR_STAGE names the stage of that
# layout (place, cts or route), which sets how its clocks and wires are read.
PAIR_STAGE   ?= place
PAIR_LAYOUT  ?= $(BUILD)/vxb_lane_pair/$(PAIR_STAGE)/vxb_lane_pair.odb
PAIR_VIEWS   := $(BUILD)/vxb_lane_pair/abstract
PAIR_CORNERS := SS TT FF
PAIR_LIBS    := $(foreach corner,$(PAIR_CORNERS),$(PAIR_VIEWS)/vxb_lane_pair_$(corner).lib)

$(PAIR_VIEWS)/inputs.sha: $(PAIR_LAYOUT) FORCE
	@scripts/input_hash.sh $@ $(PAIR_LAYOUT) scripts/abstract/abstract.tcl \
	  constraints/vxb_lane_pair.func.sdc -- "$(PAIR_STAGE)"

$(PAIR_VIEWS)/vxb_lane_pair_%.lib: $(PAIR_VIEWS)/inputs.sha
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* ABSTRACT_DIR=$(PAIR_VIEWS) \
	PAIR_LAYOUT=$(PAIR_LAYOUT) PAIR_STAGE=$(PAIR_STAGE) PAIR_SDC=constraints/vxb_lane_pair.func.sdc \
	$(call run_layout,scripts/abstract/abstract.tcl,$(PAIR_VIEWS)/abstract_$*.log)

$(PAIR_VIEWS)/vxb_lane_pair.lef: $(PAIR_VIEWS)/vxb_lane_pair_SS.lib

abstract-vxb_lane_pair: $(PAIR_VIEWS)/vxb_lane_pair.lef $(PAIR_LIBS)

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------
# As the partition's stages, with the partition's LEF and slow view beside
# the kit's, on ideal clocks at the slow corner. groute follows placement
# here and adds the global route that the corridor's load and the partition
# port budgets are read from. The layout takes the top's flow constraints
# once they exist, the functional ones until then.
TOP_STAGES          := floorplan pdn place groute
TOP_FLOW            := $(COMMON_FLOW) flow/vxb_top/setup.tcl
TOP_SDC             := $(firstword $(wildcard constraints/vxb_top.flow.sdc) constraints/vxb_top.func.sdc)
vxb_top_groute_FROM := place
vxb_top_place_FROM  := pdn
vxb_top_pdn_FROM    := floorplan
vxb_top_floorplan_EXTRA := scripts/scan_swap.tcl

top_input = $(if $(filter floorplan,$(1)),$(BUILD)/vxb_top/synth/vxb_top.v,$(BUILD)/vxb_top/$(vxb_top_$(1)_FROM)/vxb_top.odb)

top_env = FLOW_LEVEL=vxb_top FLOW_STAGE=$(1) FLOW_BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
          FLOW_INPUT=$(call top_input,$(1)) FLOW_SDC=$(TOP_SDC) FLOW_CORNERS=slow \
          FLOW_LIBS="$(CELL_LIBS) $(call macro_libs,vxb_top) $(PAIR_VIEWS)/vxb_lane_pair_SS.lib" \
          FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_top) $(PAIR_VIEWS)/vxb_lane_pair.lef" \
          FLOW_DONT_USE="$(DONT_USE)"

define top_stage_rules
$(BUILD)/vxb_top/$(1)/inputs.sha: $(call top_input,$(1)) $(PAIR_VIEWS)/vxb_lane_pair.lef $(PAIR_LIBS) FORCE
	@scripts/input_hash.sh $$@ $(call top_input,$(1)) $(TOP_FLOW) flow/vxb_top/$(1).tcl \
	  $(vxb_top_$(1)_EXTRA) $(TOP_SDC) $(PAIR_VIEWS)/vxb_lane_pair.lef \
	  $(PAIR_VIEWS)/vxb_lane_pair_SS.lib -- "$(DONT_USE)" "$(VTS)"

$(BUILD)/vxb_top/$(1)/vxb_top.odb: $(BUILD)/vxb_top/$(1)/inputs.sha
	$(call top_env,$(1)) $$(call run_layout,flow/vxb_top/$(1).tcl,$(BUILD)/vxb_top/$(1)/$(1).log)

$(1)-vxb_top: $(BUILD)/vxb_top/$(1)/vxb_top.odb
endef

$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage_rules,$(stage))))

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# The placed top as a cell density map, for the documents. The PNG is
# committed with this rule and flow/vxb_top/picture.tcl, which make it.
picture-vxb_top: $(BUILD)/vxb_top/place/vxb_top.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,vxb_top) $(PAIR_VIEWS)/vxb_lane_pair.lef" \
	PICTURE_DEF=$(BUILD)/vxb_top/place/vxb_top.def PICTURE_PNG=runs/top_placement.png PICTURE_WIDTH=1200 \
	openroad -no_splash -exit flow/vxb_top/picture.tcl > $(BUILD)/vxb_top/place/picture.log 2>&1 \
	|| { tail -n 20 $(BUILD)/vxb_top/place/picture.log; exit 1; }
