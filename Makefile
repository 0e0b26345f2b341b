# Build of the utr block

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD := build/utr
FUNC_SDC ?= constraints/func.sdc
RTL := $(sort $(wildcard rtl/*.sv))
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef $(SRAM_DIR)/lib/$(name)_TT_1p8V_25C.lib)
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
LAYOUT_VIEWS := $(foreach name,$(SRAM_NAMES),$(BUILD)/views/$(name).lef $(BUILD)/views/$(name).lib) \
  $(BUILD)/views/$(notdir $(CELL_LEF))
CONSTRAINTS := $(FUNC_SDC) $(filter-out $(FUNC_SDC),$(wildcard constraints/*.sdc))

.PHONY: all synth floorplan place cts route eco finish ci-flow clean FORCE
all: finish
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb

# through detailed routing, as far as it goes
ci-flow: route

# Content stamps
# A stamp holds the hash of a step's command and the contents of its inputs,
# and is rewritten only when that hash changes. Steps depend on stamps, so a
# step runs again when its inputs change in content, not in time.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# views of the SRAMs and cells for layout
VIEWS_INPUTS := flow/views.tcl $(SRAM_KIT) $(CELL_LEF)
$(BUILD)/views.stamp: FORCE
	$(call stamp,$(TCLSH),$(VIEWS_INPUTS))
$(LAYOUT_VIEWS) &: $(BUILD)/views.stamp
	$(TCLSH) flow/views.tcl $(SRAM_DIR) $(BUILD)/views $(CELL_LEF)

# synthesis
SYNTH_INPUTS := $(RTL) tools/synth.tcl tools/tools.mk $(CONSTRAINTS)
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(SYNTH) rtl $(FUNC_SDC) $(THREADS),$(SYNTH_INPUTS))
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/logs
	$(SYNTH) rtl $(FUNC_SDC) $(BUILD) $(THREADS) 2>&1 | tee $(BUILD)/logs/synth.log
	@cat $(BUILD)/synth_units.rpt

# floorplan, scan replacement, pins, taps and power grid
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(LAYOUT_VIEWS) flow/config.tcl flow/floorplan.tcl \
  flow/scan_common.tcl flow/scan_replace.tcl flow/pins.tcl flow/pdn.tcl tools/tools.mk $(CONSTRAINTS)
$(BUILD)/floorplan.stamp: FORCE $(BUILD)/synth.v $(LAYOUT_VIEWS)
	$(call stamp,$(LAYOUT),$(FLOORPLAN_INPUTS))
$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(BUILD)/floorplan.stamp
	@mkdir -p $(BUILD)/logs
	FLOW_SDC=$(FUNC_SDC) $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

# placement, scan stitching, design repair and the picture
PLACE_INPUTS := $(BUILD)/floorplan.odb flow/config.tcl flow/place.tcl flow/scan_common.tcl \
  flow/scan_stitch.tcl flow/image.tcl tools/tools.mk $(CONSTRAINTS)
$(BUILD)/place.stamp: FORCE $(BUILD)/floorplan.odb
	$(call stamp,$(LAYOUT),$(PLACE_INPUTS))
$(BUILD)/placed.odb $(BUILD)/placed.def &: $(BUILD)/place.stamp
	@mkdir -p $(BUILD)/logs
	FLOW_SDC=$(FUNC_SDC) $(LAYOUT) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log
	$(IMAGE) flow/image.tcl 2>&1 | tee $(BUILD)/logs/image.log

# clock trees and timing repair at both corners
CTS_INPUTS := $(BUILD)/placed.odb flow/config.tcl flow/cts.tcl flow/scan_common.tcl flow/scan_reorder.tcl \
  tools/tools.mk $(CONSTRAINTS)
$(BUILD)/cts.stamp: FORCE $(BUILD)/placed.odb
	$(call stamp,$(LAYOUT),$(CTS_INPUTS))
$(BUILD)/cts.odb $(BUILD)/cts.def &: $(BUILD)/cts.stamp
	@mkdir -p $(BUILD)/logs
	FLOW_SDC=$(FUNC_SDC) $(LAYOUT) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log

# global route, repair, antennas and detailed route
ROUTE_INPUTS := $(BUILD)/cts.odb flow/config.tcl flow/route.tcl tools/tools.mk $(HOOKS) $(CONSTRAINTS)
$(BUILD)/route.stamp: FORCE $(BUILD)/cts.odb
	$(call stamp,$(LAYOUT),$(ROUTE_INPUTS))
$(BUILD)/route.odb $(BUILD)/route.def &: $(BUILD)/route.stamp
	@mkdir -p $(BUILD)/logs
	FLOW_SDC=$(FUNC_SDC) $(LAYOUT) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log

# repair on sign-off's parasitics: two rounds of clock leaf balance, shift
# and capture hold, then the functional mode's slew, capacitance, setup and
# hold, which the hold rounds' resizing would otherwise undo, twice, since the
# first functional round's own routes leave a few long nets. Each round
# extracts the layout that it starts from at every corner.
ECO_INPUTS := $(BUILD)/route.odb flow/config.tcl flow/eco.tcl flow/extract.tcl tools/tools.mk $(CONSTRAINTS)
ECO_ROUNDS := balance balance shift capture func func
$(BUILD)/eco.stamp: FORCE $(BUILD)/route.odb
	$(call stamp,$(LAYOUT) $(EXTRACT) $(ECO_ROUNDS),$(ECO_INPUTS))
$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	@mkdir -p $(BUILD)/logs
	@input=$(BUILD)/route; round=0; \
	for mode in $(ECO_ROUNDS); do \
	  round=$$((round + 1)); output=$(BUILD)/eco_$${round}_$$mode; \
	  EXTRACT_DEF=$$input.def EXTRACT_PREFIX=$$input $(EXTRACT) flow/extract.tcl 2>&1 \
	    | tee $(BUILD)/logs/extract_$${round}.log || exit 1; \
	  ECO_MODE=$$mode ECO_INPUT=$$input.odb ECO_PARASITICS=$$input ECO_OUTPUT=$$output.odb \
	    $(LAYOUT) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco_$${round}_$$mode.log || exit 1; \
	  input=$$output; \
	done; \
	cp $$input.odb $(BUILD)/eco.odb

# fill, final database, netlist, GDS, picture and parasitics at every corner
FINISH_INPUTS := $(BUILD)/eco.odb $(LAYOUT_VIEWS) flow/config.tcl flow/finish.tcl flow/pin_shapes.py \
  flow/final_image.tcl flow/extract.tcl tools/tools.mk $(HOOKS) $(CONSTRAINTS)
$(BUILD)/finish.stamp: FORCE $(BUILD)/eco.odb
	$(call stamp,$(LAYOUT) $(KLAYOUT),$(FINISH_INPUTS))
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds &: $(BUILD)/finish.stamp
	@mkdir -p $(BUILD)/logs
	FLOW_SDC=$(FUNC_SDC) $(LAYOUT) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/finish.log
	$(KLAYOUT) -rd gds=$(BUILD)/final.gds -r flow/pin_shapes.py 2>&1 | tee $(BUILD)/logs/pin_shapes.log
	$(IMAGE) flow/final_image.tcl 2>&1 | tee $(BUILD)/logs/final_image.log
	EXTRACT_DEF=$(BUILD)/final.def EXTRACT_PREFIX=$(BUILD)/final $(EXTRACT) flow/extract.tcl 2>&1 \
	  | tee $(BUILD)/logs/extract_final.log

# hand-off views, one session a corner and mode
# Each corner's functional session comes first, since it extracts the
# parasitics that the test modes' sessions read.
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture
.PHONY: handoff
handoff: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/handoff
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(LAYOUT) flow/handoff.tcl 2>&1 \
	      | tee $(BUILD)/logs/handoff_$${mode}_$$corner.log || exit 1; \
	  done; \
	done

clean:
	rm -rf $(BUILD)

FORCE:

# the project's own checks, where present
include checks/checks.mk

# equivalence of the last netlist with the RTL
include tools/equiv.mk

# checks of every landing and the whole sign-off
include ci.mk
