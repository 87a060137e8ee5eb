PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
SCRIPTS     := $(FLOW_DIR)/scripts
BUILD       := $(PROJECT_DIR)/build/flow
FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 6
PYTHON      ?= python3
LEVELS      := rxp_lane rxp_top

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all images FORCE $(foreach level,$(LEVELS),$(level) $(level)-synth $(level)-floorplan $(level)-place)

all: rxp_lane-place rxp_top-place

# The platform sets DONT_USE_CELLS itself, so the list must come from the command line.
# DFFHQx4 is left out because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1)/orfs \
	PROJECT_DIR=$(PROJECT_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@source $(@D)/vars.sh && { echo '$(2)'; sha256sum $(1) $$SDC_FILE | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

SCAN_DIR ?= $(SCRIPTS)/scan

OPENROAD = source $(BUILD)/$(1)/vars.sh && cd $(BUILD)/$(1) && \
	LEVEL=$(1) PROJECT_DIR=$(PROJECT_DIR) FLOW_SCRIPTS=$(SCRIPTS) STAGE=$(2) PREVIOUS_DB=$(call previous,$(1),$(2)) SCAN_DIR=$(SCAN_DIR) \
	openroad -no_init -exit -threads $(NUM_CORES) -log $(BUILD)/$(1)/logs/$(2).log $(SCRIPTS)/$(or $(SCRIPT_$(2)_$(1)),$(2)).tcl

# SETTINGS
# The platform and level settings are dumped once per run and kept only when they change.
# ABSTRACT_SOURCE (which lane database the views come from), RESULTS_V (empty until
# synthesis has run) and OPENROAD_ARGS (which holds the thread count) would make a second
# invocation rerun every stage, so they stay out.
$(BUILD)/%/vars.sh: FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@$(call ORFS,$*) vars > $(@D)/logs/vars.log
	@sed -e 's|^export FLOW_HOME=.*|export FLOW_HOME=$(FLOW_HOME)|' -e '/^export \(ABSTRACT_SOURCE\|RESULTS_V\|OPENROAD_ARGS\)=/d' \
		$(@D)/orfs/objects/asap7/$*/base/vars.sh > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "settings: $@ changed"; fi

# SYNTHESIS
SYNTH_SETTINGS := VERILOG_FILES|SDC_FILE|CORNER|ASAP7_USE_VT|ADDER_MAP_FILE|SYNTH_[A-Z_]+|ABC_[A-Z_]+|DONT_USE_CELLS|ADDITIONAL_LIBS|ADDITIONAL_LEFS|LIB_FILES|DESIGN_NAME
$(BUILD)/%/synth.sha: $(BUILD)/%/vars.sh FORCE
	@mkdir -p $(@D)
	@source $< && { grep -E '^export ($(SYNTH_SETTINGS))=' $<; sha256sum $$VERILOG_FILES $$SDC_FILE $$ADDITIONAL_LIBS | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.sha
	$(call ORFS,$*) clean_synth > /dev/null
	$(call ORFS,$*) synth > $(@D)/logs/1_synth.log 2>&1
	cp $(@D)/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp $(@D)/orfs/reports/asap7/$*/base/synth_stat.txt $(@D)/reports/synth_stat.txt
	$(PYTHON) $(SCRIPTS)/cell_count.py $@ $(@D)/reports/synth_cells.txt


# OPENROAD STAGES
# Each stage reads the database of the stage before and writes its own.
STAGES := 2_floorplan 3_macros 4_pins 5_pdn 6_scan 7_place 8_cts 9_grt 10_route 10_top_eco 10_eco 11_final
PREVIOUS_2_floorplan := 1_synth.v
PREVIOUS_3_macros    := 2_floorplan.odb
PREVIOUS_4_pins      := 3_macros.odb
PREVIOUS_5_pdn       := 4_pins.odb
PREVIOUS_6_scan      := 5_pdn.odb
PREVIOUS_7_place     := 6_scan.odb
PREVIOUS_8_cts       := 7_place.odb
PREVIOUS_9_grt       := 8_cts.odb
PREVIOUS_10_route    := 9_grt.odb
PREVIOUS_10_top_eco := 10_route.odb
PREVIOUS_10_eco      := 10_route.odb
# The top's own ECO (port register clocks and hold, 10_top_eco.tcl) runs on
# the routed database ahead of the ECO stage; the lane goes straight on.
PREVIOUS_10_eco_rxp_top := 10_top_eco.odb
previous = $(or $(PREVIOUS_$(2)_$(1)),$(PREVIOUS_$(2)))
PREVIOUS_11_final    := 10_eco.odb

INPUTS_3_macros := $(SCRIPTS)/macros_LEVEL.tcl
INPUTS_5_pdn   := $(SCRIPTS)/pdn_LEVEL.tcl
INPUTS_6_scan  := $(SCAN_DIR)/swap.tcl
INPUTS_6_scan  += $(SCAN_DIR)/common.tcl
INPUTS_7_place := $(SCAN_DIR)/stitch.tcl $(SCAN_DIR)/common.tcl $(SCRIPTS)/feedthrough_rxp_top.tcl
INPUTS_8_cts   := $(SCAN_DIR)/restitch.tcl $(SCAN_DIR)/common.tcl
INPUTS_10_eco  := $(SCRIPTS)/10_eco_swaps.tcl
# The top builds its tree by query in a script of its own.
INPUTS_8_cts_rxp_top := $(SCRIPTS)/clock_tree_rxp_top.tcl
# The top's global-route stage runs the shared one inside a script of its
# own (hold repair on free delay cells), which leaves the lane's stage as
# it is.
SCRIPT_9_grt_rxp_top := 9_grt_rxp_top
INPUTS_9_grt_rxp_top := $(SCRIPTS)/9_grt_rxp_top.tcl

# Every top stage times against the lane's views, so their content is in the
# top's stamps (a top placed on the placed lane's views read -178.8 ps, and
# -82.7 ps on the routed lane's; run 038).
LEVEL_INPUTS_rxp_top := $(foreach view,rxp_lane.lef rxp_lane_slow.lib rxp_lane_fast.lib rxp_lane_typical.lib,$(BUILD)/rxp_lane/$(view))

define stage_rules
$(BUILD)/$(1)/$(2).sha: $(BUILD)/$(1)/$(call previous,$(1),$(2)) $(BUILD)/$(1)/vars.sh FORCE
	$$(call stamp,$$< $(BUILD)/$(1)/vars.sh $(SCRIPTS)/$(2).tcl $(SCRIPTS)/setup.tcl $(subst LEVEL,$(1),$(INPUTS_$(2))) $(INPUTS_$(2)_$(1)) $(LEVEL_INPUTS_$(1)),$(2))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	rm -f $$@
	$$(call OPENROAD,$(1),$(2))
	test -s $$@
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# GDS
# KLayout reads a run-time copy of the platform's layer technology, whose LEF
# paths are written out in full.
$(BUILD)/%/11_final.gds: $(BUILD)/%/11_final.odb
	source $(BUILD)/$*/vars.sh && cd $(BUILD)/$* && \
		$(PYTHON) $$FLOW_HOME/util/generate_klayout_tech.py --template $${KLAYOUT_TECH_FILE:-$$PLATFORM_DIR/KLayout/asap7.lyt} --output klayout.lyt \
			--lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --reference-dir $(BUILD)/$* \
			--map-files $$(ls $$PLATFORM_DIR/*map 2>/dev/null) && \
		GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$* -rd in_def=11_final.def \
			-rd in_files="$$GDSOAS_FILES $(GDS_$*)" -rd seal_file= -rd out_file=$(@:.gds=.part.gds) \
			-rd tech_file=klayout.lyt -rd layer_map= -r $$FLOW_HOME/util/def2stream.py > logs/11_gds.log 2>&1
	mv $(@:.gds=.part.gds) $@

GDS_rxp_top = $(BUILD)/rxp_lane/11_final.gds
$(BUILD)/rxp_top/11_final.gds: $(BUILD)/rxp_lane/11_final.gds

# LANE VIEWS FOR THE TOP
# One corner per session, so that each view keeps its own clock-to-output.
# CI takes them from the placed lane (ABSTRACT_SOURCE=7_place).
ABSTRACT_SOURCE ?= 11_final
$(BUILD)/rxp_lane/views.sha: $(BUILD)/rxp_lane/$(ABSTRACT_SOURCE).odb FORCE
	$(call stamp,$< $(SCRIPTS)/abstract.tcl $(SCRIPTS)/setup.tcl,abstract)

$(BUILD)/rxp_lane/rxp_lane.lef: $(BUILD)/rxp_lane/views.sha
	for corner in slow fast typical; do \
		( source $(BUILD)/rxp_lane/vars.sh && cd $(BUILD)/rxp_lane && CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
		  TYPICAL_LIB_FILES="$$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" \
		  LEVEL=rxp_lane PROJECT_DIR=$(PROJECT_DIR) FLOW_SCRIPTS=$(SCRIPTS) \
		  openroad -no_init -exit -threads $(NUM_CORES) -log logs/abstract_$$corner.log $(SCRIPTS)/abstract.tcl ); \
	done
	test -s $(BUILD)/rxp_lane/rxp_lane_slow.lib -a -s $(BUILD)/rxp_lane/rxp_lane_fast.lib -a -s $(BUILD)/rxp_lane/rxp_lane_typical.lib -a -s $@

$(BUILD)/rxp_top/vars.sh: $(BUILD)/rxp_lane/rxp_lane.lef

# LAYOUT PICTURES
$(PROJECT_DIR)/doc/images/%_placed.png: $(BUILD)/%/7_place.odb $(SCRIPTS)/image.py
	mkdir -p $(@D)
	source $(BUILD)/$*/vars.sh && cd $(BUILD)/$* && \
		openroad -no_init -exit -log logs/write_def.log $(SCRIPTS)/write_def.tcl && \
		QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=7_place.def -rd "lefs=$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
			-rd out=$@ -rd width=600 -r $(SCRIPTS)/image.py
	test -s $@

$(PROJECT_DIR)/doc/images/%_routed.png: $(BUILD)/%/11_final.odb $(SCRIPTS)/image.py
	mkdir -p $(@D)
	source $(BUILD)/$*/vars.sh && cd $(BUILD)/$* && \
		QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=11_final.def -rd "lefs=$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
			-rd out=$@ -rd width=600 -r $(SCRIPTS)/image.py
	test -s $@

images: $(PROJECT_DIR)/doc/images/rxp_lane_placed.png $(PROJECT_DIR)/doc/images/rxp_top_placed.png
routed-images: $(PROJECT_DIR)/doc/images/rxp_lane_routed.png $(PROJECT_DIR)/doc/images/rxp_top_routed.png

# LEVEL TARGETS
$(foreach level,$(LEVELS),$(eval $(level)-synth: $(BUILD)/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/5_pdn.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(BUILD)/$(level)/7_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-final: $(BUILD)/$(level)/11_final.odb $(BUILD)/$(level)/11_final.gds))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(level)-$(stage): $(BUILD)/$(level)/$(stage).odb)))
rxp_lane: rxp_lane-place
rxp_top: rxp_top-place
rxp_lane-views: $(BUILD)/rxp_lane/rxp_lane.lef

FORCE:

include $(FLOW_DIR)/handoff.mk
