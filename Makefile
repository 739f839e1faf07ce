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
VTS          ?= RVT LVT
SYNTH_EFFORT ?= medium

.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all synth floorplan place model ci ci-flow ci-equiv ci-floorplan ci-early picture clean FORCE \
        equiv-vxb_lane_pair \
        synth-vxb_lane_pair synth-vxb_top floorplan-vxb_lane_pair floorplan-vxb_top \
        pdn-vxb_lane_pair pdn-vxb_top place-vxb_lane_pair place-vxb_top

all: place

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR   := $(PLATFORM_DIR)/lef
TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef

vt_tag     = $(patsubst %VT,%,$(1))
cell_libs  = $(foreach vt,$(1),\
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
cell_lefs  = $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

CELL_LIBS := $(call cell_libs,$(VTS))
CELL_LEFS := $(call cell_lefs,$(VTS))

# Small cells with poor pin access, flops without a scan twin (DFFHQx4,
# DFFLQx4), latches, and scan flops and clock gates, which the flow places
# itself.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* SDF* ICG*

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

# The partition is a black box at the top until its timing view exists.
vxb_top_RTL              := $(TOP_RTL)
vxb_top_BLACKBOXES       := vxb_lane_pair
vxb_top_MACROS           := fakeregfile_32x46

macro_libs = $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
define synthesis_rules
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	@scripts/input_hash.sh $$@ $$($(1)_RTL) tools/synth.tcl constraints/$(1).func.sdc \
	  $(CELL_LIBS) $(call macro_libs,$(1)) -- "$(DONT_USE)" "$(SYNTH_EFFORT)" "$$($(1)_BLACKBOXES)"

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	rm -rf $(BUILD)/$(1)/synth/stages
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(1))" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(call macro_lefs,$(1))" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_RTL="$$($(1)_RTL)" SYNTH_SDC=constraints/$(1).func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$$(call run_synthesis,$(BUILD)/$(1)/synth/synth.log)

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef

$(foreach level,vxb_lane_pair vxb_top,$(eval $(call synthesis_rules,$(level))))

synth: synth-vxb_lane_pair synth-vxb_top

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Stages run in order, each from the database of the one before, and each
# writes its database and a DEF under build/LEVEL/STAGE/.
STAGES       := floorplan pdn place
COMMON_FLOW  := $(sort $(wildcard flow/common/*.tcl))

floorplan_FROM := synth
pdn_FROM       := floorplan
place_FROM     := pdn

floorplan_EXTRA := scripts/scan_swap.tcl

stage_input = $(if $(filter synth,$($(2)_FROM)),$(BUILD)/$(1)/synth/$(1).v,$(BUILD)/$(1)/$($(2)_FROM)/$(1).odb)

layout_env = FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
             FLOW_INPUT=$(call stage_input,$(1),$(2)) FLOW_SDC=constraints/$(1).func.sdc \
             FLOW_LIBS="$(CELL_LIBS) $(call macro_libs,$(1))" \
             FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1))" \
             FLOW_DONT_USE="$(DONT_USE)"

define layout_rules
$(BUILD)/$(1)/$(2)/inputs.sha: $(call stage_input,$(1),$(2)) FORCE
	@scripts/input_hash.sh $$@ $(call stage_input,$(1),$(2)) $(COMMON_FLOW) flow/$(1)/$(2).tcl \
	  $($(2)_EXTRA) constraints/$(1).func.sdc -- "$(DONT_USE)" "$(VTS)"

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	$(layout_env) $$(call run_layout,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/$(2)/$(2).log)

$(2)-$(1): $(BUILD)/$(1)/$(2)/$(1).odb
endef

$(foreach stage,$(STAGES),$(eval $(call layout_rules,vxb_lane_pair,$(stage))))

# The top's stages, which take the partition's abstract views, have rules of
# their own.
-include flow/vxb_top/stages.mk

floorplan: floorplan-vxb_lane_pair floorplan-vxb_top
place: place-vxb_lane_pair place-vxb_top

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The last netlist of the partition's flow against its RTL.
PAIR_PLACED := $(BUILD)/vxb_lane_pair/place/vxb_lane_pair.odb
PAIR_EQUIV  := $(BUILD)/vxb_lane_pair/equiv

$(PAIR_EQUIV).sha: $(PAIR_PLACED) FORCE
	@scripts/input_hash.sh $@ $(BUILD)/vxb_lane_pair/place/vxb_lane_pair.v $(PAIR_RTL) \
	  tools/eqcheck/vxb_lane_pair.yaml $(CELL_LIBS) $(call macro_libs,vxb_lane_pair)

$(PAIR_EQUIV).passed: $(PAIR_EQUIV).sha
	$(call run_equivalence,$(PAIR_EQUIV),vxb_lane_pair,$(BUILD)/vxb_lane_pair/place/vxb_lane_pair.v,\
	  $(BUILD)/vxb_lane_pair/synth/stages,$(CELL_LIBS) $(call macro_libs,vxb_lane_pair),$(PAIR_RTL))
	touch $@

equiv-vxb_lane_pair: $(PAIR_EQUIV).passed

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The partition through global placement. Its stages stop on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin. Its last netlist is then proved equal to the RTL.
ci-flow: place-vxb_lane_pair

ci-equiv: equiv-vxb_lane_pair

# The sign-off command's early checks, on the partition's placed DEF and on
# the top's synthesized netlist.
ci-early: $(PAIR_PLACED) $(BUILD)/vxb_top/synth/vxb_top.v
	signoff run signoff/vxb_lane_pair.toml --early $(BUILD)/vxb_lane_pair/place/vxb_lane_pair.def
	signoff run signoff/vxb_top.toml --early $(BUILD)/vxb_top/synth/vxb_top.v

# The placed partition held to the floorplan and scan targets, with the
# check's own test on broken copies of the same DEF.
FLOORPLAN_CHECK_ARGS = $(foreach lef,$(CELL_LEFS) $(call macro_lefs,vxb_lane_pair),--lef $(lef)) \
                       --flow flow/vxb_lane_pair/place.tcl

ci-floorplan: $(PAIR_PLACED)
	python3 scripts/check_floorplan.py vxb_lane_pair $(BUILD)/vxb_lane_pair/place/vxb_lane_pair.def \
	  $(FLOORPLAN_CHECK_ARGS)
	scripts/check_floorplan_selftest.sh $(BUILD)/vxb_lane_pair/place/vxb_lane_pair.def \
	  $(BUILD)/vxb_lane_pair/floorplan_check -- $(FLOORPLAN_CHECK_ARGS)

ci: ci-flow ci-equiv ci-floorplan ci-early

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

picture: runs/vxb_lane_pair_placed.png

# ----------------------------------------------------------------------------
# Models and cleaning
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model murphi

clean:
	rm -rf $(BUILD)/vxb_lane_pair $(BUILD)/vxb_top

FORCE:
