# hint_mapper: RTL to placed database, with sign-off and CI entry points

SHELL = /bin/bash
FLOW_DIR ?= build/flow
export FLOW_DIR
include flow/config.mk
NETLIST ?= $(FLOW_DIR)/1_synth.v
export NETLIST
LOGS = $(FLOW_DIR)/logs
REPORTS = $(FLOW_DIR)/reports
OPENROAD = openroad -no_init -no_splash -exit
SIGNOFF_CONFIG = signoff/hint_mapper.toml

# Stage settings that go into the stamps
FLOORPLAN_VARS = DESIGN CORE_UTILIZATION ASPECT_RATIO WEST_ZONE_WIDTH MACRO_HALO FIELD_COLUMN_GAP \
  FIELD_ROW_GAP FIELD_CHANNEL FIELD_BACK_GAP FIELD_ORIENT FIELD_DENSITY NODE_SRAM_OFFSET WALKER_X WALKER_Y \
  WALKER_DENSITY PIN_LAYER TAP_DISTANCE THREADS
PDN_VARS = RAIL_PITCH STRAP_PITCH TOP_STRAP_PITCH TOP_STRAP_WIDTH TOP_CUT_PITCH MACRO_HALO THREADS
PLACE_VARS = PLACE_CORNERS PLACE_DENSITY DONT_USE OCV_DERATE TYPICAL_ONLY_DERATE ROUTING_LAYERS \
  CLOCK_ROUTING_LAYERS THREADS

.PHONY: all synth floorplan pdn gpl place sram-trial check-floorplan early test clean \
  cts route finish views signoff FORCE
all: place

# A stamp holds the hash of a stage's inputs and settings. It is rewritten
# only when that hash changes, so a stage reruns on new content, not on dates.
define stamp
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@{ sha256sum $(sort $(wildcard $(1))); $(foreach v,$(2),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Runs one OpenROAD stage with its log and its time
define run_stage
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(3) > $(LOGS)/$(1).log 2>&1 || { tail -25 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log" >&2; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(1).log
endef

define require
	@test -f $(1) || { echo "$(1) is missing: $(2)" >&2; exit 1; }
endef

# Synthesis
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_SCRIPT) design.json rtl/*.sv,DESIGN)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	$(call require,$(SYNTH_SCRIPT),synthesis is not written yet)
	$(call run_stage,1_synth,yosys,yosys -c $(SYNTH_SCRIPT))

# Floorplan: die, SRAMs, keep-outs, taps, pins, scan flops
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.stamp: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FUNC_SDC) $(SCAN_SWAP_TCL) flow/common.tcl flow/2_floorplan.tcl,$(FLOORPLAN_VARS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(call require,$(FUNC_SDC),the functional constraints are not written yet)
	$(call require,$(SCAN_SWAP_TCL),the scan swap is not written yet)
	$(call run_stage,2_floorplan,floorplan,$(OPENROAD) flow/2_floorplan.tcl)

# Power grid
pdn: $(FLOW_DIR)/3_pdn.odb

$(FLOW_DIR)/3_pdn.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/common.tcl flow/3_pdn.tcl,$(PDN_VARS))

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.stamp
	$(call run_stage,3_pdn,power grid,$(OPENROAD) flow/3_pdn.tcl)

# Pin access to a field SRAM, tried by detailed routing on a copy
sram-trial: $(FLOW_DIR)/3_pdn.odb
	$(call run_stage,sram_access_trial,pin-access trial,$(OPENROAD) flow/sram_access_trial.tcl)
	@grep "^Pin-access trial" $(LOGS)/sram_access_trial.log

# Global placement, scan stitching and the CI checks
gpl: $(FLOW_DIR)/4_1_gpl.odb

$(FLOW_DIR)/4_1_gpl.stamp: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp,$< $(FUNC_SDC) $(SCAN_STITCH_TCL) flow/common.tcl flow/4_place.tcl,$(PLACE_VARS))

$(FLOW_DIR)/4_1_gpl.odb: $(FLOW_DIR)/4_1_gpl.stamp
	$(call require,$(SCAN_STITCH_TCL),scan stitching is not written yet)
	$(call run_stage,4_1_gpl,global placement,PLACE_STEP=global $(OPENROAD) flow/4_place.tcl)

# Repair, detailed placement, reports, congestion trial and picture
place: $(FLOW_DIR)/4_place.odb

$(FLOW_DIR)/4_place.stamp: $(FLOW_DIR)/4_1_gpl.odb FORCE
	$(call stamp,$< $(FUNC_SDC) flow/common.tcl flow/4_place.tcl flow/layout_image.py,$(PLACE_VARS))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.stamp
	$(call run_stage,4_place,detailed placement,PLACE_STEP=detail $(OPENROAD) flow/4_place.tcl)
	$(call run_stage,4_place_image,layout picture,klayout -zz -r flow/layout_image.py \
	  -rd def_file=$(FLOW_DIR)/4_place.def -rd png_file=$(FLOW_DIR)/4_place.png)

# Floorplan and scan targets, on the database that CI places
CHECK_ODB ?= $(FLOW_DIR)/4_1_gpl.odb
check-floorplan: $(CHECK_ODB)
	python3 scripts/check_floorplan.py $(CHECK_ODB)

# Sign-off entry points
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

early: $(FLOW_DIR)/4_1_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_1_gpl.odb

# Later stages
cts route finish views signoff:
	@echo "make $@: not built yet" >&2
	@exit 1

clean:
	rm -rf $(FLOW_DIR)

FORCE:
