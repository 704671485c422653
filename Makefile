# Bongor-TRB build

SHELL := /bin/bash
THREADS ?= 8
export THREADS

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := build/flow/platform/asap7
export PLATFORM_DIR

STAGE := flow/lib/run_stage.sh
PLATFORM_STAMP := build/flow/platform.hash

# RTL file lists come from each level's design description
DESIGN_trb_part ?= designs/trb_part.json
DESIGN_trb_top ?= designs/trb_top.json
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

FLOW_LIB := flow/lib/platform.tcl flow/lib/openroad.tcl flow/lib/scan.tcl

# A constraint that names nothing stops a stage
UNMATCHED := 'WARNING STA-[0-9]+\] .* not found'

.PHONY: all flow platform check-withdrawn check-floorplan clean-flow \
	trb_part trb_part-synth trb_part-floorplan trb_part-place trb_part-abstract \
	trb_top trb_top-synth trb_top-floorplan trb_top-place

all: flow

flow: trb_part trb_top

# Run-time copy of the platform without the withdrawn SRAM
platform:
	@$(STAGE) --name platform --stamp $(PLATFORM_STAMP) --log build/flow/platform.log \
	    --inputs scripts/setup_platform.sh --tree $(FLOW_HOME)/platforms/asap7 \
	    --outputs $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    -- scripts/setup_platform.sh $(PLATFORM_DIR)

# Partition
PART_DIR := build/trb_part
PART_RTL = $(call rtl_files,$(DESIGN_trb_part))

trb_part: trb_part-place trb_part-abstract

trb_part-synth: platform
	@$(STAGE) --name trb_part-synth --stamp $(PART_DIR)/1_synth.hash --log $(PART_DIR)/1_synth.log \
	    --inputs "$(PLATFORM_STAMP) flow/synth.tcl flow/lib/platform.tcl flow/trb_part/setup.tcl $(DESIGN_trb_part) $(PART_RTL)" \
	    --outputs $(PART_DIR)/1_synth.v \
	    -- env BLOCK=trb_part BUILD_DIR=$(PART_DIR) RTL_FILES="$(PART_RTL)" yosys -c flow/synth.tcl

trb_part-floorplan: trb_part-synth
	@$(STAGE) --name trb_part-floorplan --stamp $(PART_DIR)/2_floorplan.hash --log $(PART_DIR)/2_floorplan.log \
	    --inputs "$(PART_DIR)/1_synth.v flow/trb_part/floorplan.tcl flow/trb_part/setup.tcl $(FLOW_LIB)" \
	    --outputs $(PART_DIR)/2_floorplan.odb \
	    -- env BLOCK=trb_part BUILD_DIR=$(PART_DIR) openroad -no_init -exit flow/trb_part/floorplan.tcl

trb_part-place: trb_part-floorplan
	@$(STAGE) --name trb_part-place --stamp $(PART_DIR)/3_place.hash --log $(PART_DIR)/3_place.log \
	    --inputs "$(PART_DIR)/2_floorplan.odb flow/place.tcl flow/trb_part/setup.tcl constraints/trb_part.func.sdc $(FLOW_LIB)" \
	    --outputs "$(PART_DIR)/3_place.odb $(PART_DIR)/3_place.def" --fail-on $(UNMATCHED) \
	    -- env BLOCK=trb_part BUILD_DIR=$(PART_DIR) openroad -no_init -exit flow/place.tcl

# One session a corner, as views written together all get the slow clock-to-output
trb_part-abstract: trb_part-place
	@$(STAGE) --name trb_part-abstract --stamp $(PART_DIR)/views.hash --log $(PART_DIR)/views.log \
	    --inputs "$(PART_DIR)/3_place.odb flow/abstract.tcl flow/trb_part/setup.tcl constraints/trb_part.func.sdc $(FLOW_LIB)" \
	    --outputs "$(PART_DIR)/views/trb_part.lef $(PART_DIR)/views/trb_part_SS.lib $(PART_DIR)/views/trb_part_TT.lib $(PART_DIR)/views/trb_part_FF.lib" \
	    -- bash -c 'for corner in SS TT FF; do \
	        BLOCK=trb_part BUILD_DIR=$(PART_DIR) CORNER=$$corner openroad -no_init -exit flow/abstract.tcl || exit 1; \
	    done'

# Top level, timed against the partition's views
TOP_DIR := build/trb_top
TOP_RTL = $(call rtl_files,$(DESIGN_trb_top))
PART_VIEWS := $(PART_DIR)/views/trb_part.lef $(PART_DIR)/views/trb_part_SS.lib

trb_top: trb_top-place

trb_top-synth: platform
	@$(STAGE) --name trb_top-synth --stamp $(TOP_DIR)/1_synth.hash --log $(TOP_DIR)/1_synth.log \
	    --inputs "$(PLATFORM_STAMP) flow/synth.tcl flow/lib/platform.tcl flow/trb_top/setup.tcl $(DESIGN_trb_top) $(TOP_RTL)" \
	    --outputs $(TOP_DIR)/1_synth.v \
	    -- env BLOCK=trb_top BUILD_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" yosys -c flow/synth.tcl

trb_top-floorplan: trb_top-synth trb_part-abstract
	@$(STAGE) --name trb_top-floorplan --stamp $(TOP_DIR)/2_floorplan.hash --log $(TOP_DIR)/2_floorplan.log \
	    --inputs "$(TOP_DIR)/1_synth.v $(PART_VIEWS) flow/trb_top/floorplan.tcl flow/trb_top/setup.tcl $(FLOW_LIB)" \
	    --outputs $(TOP_DIR)/2_floorplan.odb \
	    -- env BLOCK=trb_top BUILD_DIR=$(TOP_DIR) VIEW_DIR=$(PART_DIR)/views openroad -no_init -exit flow/trb_top/floorplan.tcl

trb_top-place: trb_top-floorplan
	@$(STAGE) --name trb_top-place --stamp $(TOP_DIR)/3_place.hash --log $(TOP_DIR)/3_place.log \
	    --inputs "$(TOP_DIR)/2_floorplan.odb $(PART_VIEWS) flow/place.tcl flow/trb_top/setup.tcl constraints/trb_top.func.sdc $(FLOW_LIB)" \
	    --outputs "$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def" --fail-on $(UNMATCHED) \
	    -- env BLOCK=trb_top BUILD_DIR=$(TOP_DIR) VIEW_DIR=$(PART_DIR)/views openroad -no_init -exit flow/place.tcl

# Checks of the built levels
check-withdrawn:
	@tclsh scripts/check_withdrawn.tcl $(PART_DIR)/1_synth.v $(PART_DIR)/3_place.v $(PART_DIR)/3_place.def \
	    $(TOP_DIR)/1_synth.v $(TOP_DIR)/3_place.v $(TOP_DIR)/3_place.def

check-floorplan:
	@env BLOCK=trb_part openroad -no_init -exit scripts/check_floorplan.tcl
	@env BLOCK=trb_top openroad -no_init -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(PART_DIR) $(TOP_DIR) build/flow/platform build/flow/platform.*

include ci.mk
