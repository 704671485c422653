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
ROUTE_LIB := $(FLOW_LIB) flow/lib/route.tcl

# A constraint that names nothing stops a stage
UNMATCHED := 'WARNING STA-[0-9]+\] [a-z ]+ .[^ ]+. not found'

.PHONY: all flow platform check-withdrawn check-floorplan check-vt check-scan check-reset latency \
	check-flat check-clock checks check-faults-common check-faults signoff signoff-trb_part signoff-trb_top handoff clean-flow \
	trb_part trb_part-synth trb_part-floorplan trb_part-place trb_part-abstract \
	trb_part-cts trb_part-grt trb_part-drt trb_part-eco trb_part-final trb_part-gds \
	trb_top trb_top-synth trb_top-floorplan trb_top-place \
	trb_top-cts trb_top-grt trb_top-drt trb_top-eco trb_top-final trb_top-gds trb_top-abstract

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

trb_part: trb_part-gds trb_part-abstract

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
trb_part-abstract: trb_part-final
	@$(STAGE) --name trb_part-abstract --stamp $(PART_DIR)/views.hash --log $(PART_DIR)/views.log \
	    --inputs "$(PART_DIR)/6_final.odb $(PART_DIR)/6_final.spef flow/abstract.tcl flow/trb_part/setup.tcl constraints/trb_part.func.sdc $(FLOW_LIB)" \
	    --outputs "$(PART_DIR)/views/trb_part.lef $(PART_DIR)/views/trb_part_SS.lib $(PART_DIR)/views/trb_part_TT.lib $(PART_DIR)/views/trb_part_FF.lib $(PART_DIR)/views/trb_part_SS_early.lib $(PART_DIR)/views/trb_part_TT_early.lib $(PART_DIR)/views/trb_part_FF_early.lib $(PART_DIR)/views/trb_part_clock_SS.txt" \
	    -- bash -c 'for corner in SS TT FF; do \
	        BLOCK=trb_part BUILD_DIR=$(PART_DIR) CORNER=$$corner openroad -no_init -exit flow/abstract.tcl || exit 1; \
	    done'

# Top level, timed against the partition's views
TOP_DIR := build/trb_top
TOP_RTL = $(call rtl_files,$(DESIGN_trb_top))
PART_VIEWS := $(PART_DIR)/views/trb_part.lef $(PART_DIR)/views/trb_part_SS.lib $(PART_DIR)/views/trb_part_FF.lib \
	$(PART_DIR)/views/trb_part_SS_early.lib $(PART_DIR)/views/trb_part_FF_early.lib $(PART_DIR)/views/trb_part_clock_SS.txt

trb_top: trb_top-gds trb_top-abstract

trb_top-synth: platform
	@$(STAGE) --name trb_top-synth --stamp $(TOP_DIR)/1_synth.hash --log $(TOP_DIR)/1_synth.log \
	    --inputs "$(PLATFORM_STAMP) flow/synth.tcl flow/lib/platform.tcl flow/trb_top/setup.tcl $(DESIGN_trb_top) $(TOP_RTL)" \
	    --outputs $(TOP_DIR)/1_synth.v \
	    -- env BLOCK=trb_top BUILD_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" yosys -c flow/synth.tcl

trb_top-floorplan: trb_top-synth trb_part-abstract
	@$(STAGE) --name trb_top-floorplan --stamp $(TOP_DIR)/2_floorplan.hash --log $(TOP_DIR)/2_floorplan.log \
	    --inputs "$(TOP_DIR)/1_synth.v $(PART_VIEWS) flow/trb_top/floorplan.tcl flow/trb_top/setup.tcl flow/lib/outline.tcl $(FLOW_LIB)" \
	    --outputs $(TOP_DIR)/2_floorplan.odb \
	    -- env BLOCK=trb_top BUILD_DIR=$(TOP_DIR) VIEW_DIR=$(PART_DIR)/views openroad -no_init -exit flow/trb_top/floorplan.tcl

trb_top-place: trb_top-floorplan
	@$(STAGE) --name trb_top-place --stamp $(TOP_DIR)/3_place.hash --log $(TOP_DIR)/3_place.log \
	    --inputs "$(TOP_DIR)/2_floorplan.odb $(PART_VIEWS) flow/place.tcl flow/trb_top/setup.tcl constraints/trb_top.func.sdc $(FLOW_LIB)" \
	    --outputs "$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def" --fail-on $(UNMATCHED) \
	    -- env BLOCK=trb_top BUILD_DIR=$(TOP_DIR) VIEW_DIR=$(PART_DIR)/views openroad -no_init -exit flow/place.tcl

# Views of the top level for the chip, one session a corner
trb_top-abstract: trb_top-final
	@$(STAGE) --name trb_top-abstract --stamp $(TOP_DIR)/views.hash --log $(TOP_DIR)/views.log \
	    --inputs "$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(PART_VIEWS) flow/abstract.tcl flow/trb_top/setup.tcl constraints/trb_top.func.sdc $(FLOW_LIB)" \
	    --outputs "$(TOP_DIR)/views/trb_top.lef $(TOP_DIR)/views/trb_top_SS.lib $(TOP_DIR)/views/trb_top_TT.lib $(TOP_DIR)/views/trb_top_FF.lib $(TOP_DIR)/views/trb_top_SS_early.lib $(TOP_DIR)/views/trb_top_TT_early.lib $(TOP_DIR)/views/trb_top_FF_early.lib" \
	    -- bash -c 'for corner in SS TT FF; do \
	        BLOCK=trb_top BUILD_DIR=$(TOP_DIR) VIEW_DIR=$(PART_DIR)/views CORNER=$$corner openroad -no_init -exit flow/abstract.tcl || exit 1; \
	    done'

# Clock tree, routing, final database and GDS of a level: $(1) block, $(2) folder,
# $(3) extra inputs, $(4) extra environment, $(5) extra LEFs and GDS for the merge,
# $(6) stage prefix when it is not the block's name
define route_stages
$(or $(6),$(1))-cts: $(or $(6),$(1))-place
	@$$(STAGE) --name $(or $(6),$(1))-cts --stamp $(2)/4_cts.hash --log $(2)/4_cts.log \
	    --inputs "$(2)/3_place.odb $(3) flow/cts.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl flow/$(1)/clock.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(ROUTE_LIB)" \
	    --outputs $(2)/4_cts.odb --fail-on $$(UNMATCHED) \
	    -- env BLOCK=$(1) BUILD_DIR=$(2) $(4) openroad -no_init -exit flow/cts.tcl

$(or $(6),$(1))-grt: $(or $(6),$(1))-cts
	@$$(STAGE) --name $(or $(6),$(1))-grt --stamp $(2)/5_1_grt.hash --log $(2)/5_1_grt.log \
	    --inputs "$(2)/4_cts.odb $(3) flow/grt.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(ROUTE_LIB)" \
	    --outputs $(2)/5_1_grt.odb --fail-on $$(UNMATCHED) \
	    -- env BLOCK=$(1) BUILD_DIR=$(2) $(4) openroad -no_init -exit flow/grt.tcl

$(or $(6),$(1))-drt: $(or $(6),$(1))-grt
	@$$(STAGE) --name $(or $(6),$(1))-drt --stamp $(2)/5_2_route.hash --log $(2)/5_2_route.log \
	    --inputs "$(2)/5_1_grt.odb flow/drt.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl $$(ROUTE_LIB)" \
	    --outputs $(2)/5_2_route.odb \
	    -- env BLOCK=$(1) BUILD_DIR=$(2) $(4) openroad -no_init -exit flow/drt.tcl

# Repairs on the extracted route: two rounds of buffers for slew, capacitance
# and larger hold misses with an incremental route, threshold-voltage swaps
# for the last hold and setup misses, which move no wire, and repeaters on the
# long wires of the setup misses that remain, timed at the slow corner alone
$(or $(6),$(1))-eco: $(or $(6),$(1))-drt
	@$$(STAGE) --name $(or $(6),$(1))-eco --stamp $(2)/5_3_eco.hash --log $(2)/5_3_eco.log \
	    --inputs "$(2)/5_2_route.odb $(3) flow/eco_rc.tcl flow/eco_fix.tcl flow/eco_setup.tcl flow/eco.tcl flow/lib/eco.tcl flow/lib/extract.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(ROUTE_LIB)" \
	    --outputs $(2)/5_3_eco.odb --fail-on $$(UNMATCHED) \
	    -- env BLOCK=$(1) BUILD_DIR=$(2) $(4) bash -c '\
	        ECO_DB=$(2)/5_2_route.odb ECO_SPEF=$(2)/5_3_pre.spef openroad -no_init -exit flow/eco_rc.tcl && \
	        ECO_IN=$(2)/5_2_route.odb ECO_SPEF=$(2)/5_3_pre.spef ECO_OUT=$(2)/5_3_fix1.odb openroad -no_init -exit flow/eco_fix.tcl && \
	        ECO_DB=$(2)/5_3_fix1.odb ECO_SPEF=$(2)/5_3_fix1.spef openroad -no_init -exit flow/eco_rc.tcl && \
	        ECO_IN=$(2)/5_3_fix1.odb ECO_SPEF=$(2)/5_3_fix1.spef ECO_OUT=$(2)/5_3_fix.odb openroad -no_init -exit flow/eco_fix.tcl && \
	        ECO_DB=$(2)/5_3_fix.odb ECO_SPEF=$(2)/5_3_eco.spef openroad -no_init -exit flow/eco_rc.tcl && \
	        openroad -no_init -exit flow/eco.tcl && \
	        ECO_IN=$(2)/5_3_swap.odb ECO_SPEF=$(2)/5_3_eco.spef ECO_OUT=$(2)/5_3_eco.odb openroad -no_init -exit flow/eco_setup.tcl'

$(or $(6),$(1))-final: $(or $(6),$(1))-eco
	@$$(STAGE) --name $(or $(6),$(1))-final --stamp $(2)/6_final.hash --log $(2)/6_final.log \
	    --inputs "$(2)/5_3_eco.odb $(3) flow/final.tcl flow/lib/extract.tcl flow/lib/outline.tcl flow/trb_top/setup.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl constraints/$(1).func.sdc $$(ROUTE_LIB)" \
	    --outputs "$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef" --fail-on $$(UNMATCHED) \
	    -- env BLOCK=$(1) BUILD_DIR=$(2) $(4) openroad -no_init -exit flow/final.tcl

$(or $(6),$(1))-gds: $(or $(6),$(1))-final
	@$$(STAGE) --name $(or $(6),$(1))-gds --stamp $(2)/6_final_gds.hash --log $(2)/6_final_gds.log \
	    --inputs "$(2)/6_final.def $(5) flow/gds.sh" \
	    --outputs $(2)/6_final.gds \
	    -- env EXTRA_LEFS="$(filter %.lef,$(5))" EXTRA_GDS="$(filter %.gds,$(5))" flow/gds.sh $(2) $(1)
endef

$(eval $(call route_stages,trb_part,$(PART_DIR),,,))
# The top merges the partition's GDS
trb_top-gds: trb_part-gds

$(eval $(call route_stages,trb_top,$(TOP_DIR),$(PART_VIEWS),VIEW_DIR=$(PART_DIR)/views,$(PART_DIR)/views/trb_part.lef $(PART_DIR)/6_final.gds))

# Checks of the built levels
check-withdrawn:
	@tclsh scripts/check_withdrawn.tcl $(PART_DIR)/1_synth.v $(PART_DIR)/6_final.v $(PART_DIR)/6_final.def \
	    $(TOP_DIR)/1_synth.v $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.def

check-vt:
	@tclsh scripts/check_vt.tcl $(PART_DIR)/6_final.v $(TOP_DIR)/6_final.v

check-floorplan:
	@env BLOCK=trb_part BUILD_DIR=build/checks/floorplan DB=$(PART_DIR)/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl
	@env BLOCK=trb_top BUILD_DIR=build/checks/floorplan DB=$(TOP_DIR)/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl

# Scan flush through every chain of both levels
check-scan:
	@scripts/scan_flush.sh $(PART_DIR)/6_final.v
	@scripts/scan_flush.sh $(TOP_DIR)/6_final.v $(PART_DIR)/6_final.v

# Four-state reset run of the top level RTL
check-reset:
	@scripts/reset_x.sh

# Both latency bounds on the top level RTL
latency:
	@mkdir -p build/checks
	@set -o pipefail; scripts/latency.sh | tee build/checks/latency.txt

# Flat timing and clock insertion across the hierarchy, every corner
check-flat:
	@scripts/flat_timing.sh
check-clock:
	@scripts/clock_tree.sh

checks: check-withdrawn check-vt check-floorplan check-scan check-reset latency check-flat check-clock

# Each own check on its bad input: the cases that need no layout, then
# those on release 1.0's levels and ECO 1's copy
check-faults-common:
	@echo "checks: each must fail on its bad input"
	! tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_sram.v
	! tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_sram.def
	! tclsh scripts/check_vt.tcl tests/cases/vt_slvt_share.v
	! scripts/latency.sh --log tests/cases/latency_over.txt
	! scripts/latency.sh --log tests/cases/latency_missing.txt
	! tests/cases/reset_x_unreset.sh +no_reset
	! tests/cases/reset_x_unreset.sh +ref_unknown
	! tests/cases/handoff_missing_latency.sh

check-faults: check-faults-common
	! tests/cases/scan_broken_chain.sh $(PART_DIR)/6_final.v
	! tests/cases/flat_missing_spef.sh
	! tests/cases/flat_missing_part.sh
	! tests/cases/clock_late_partition.sh
	! tests/cases/late_ack_lost.sh

# Sign-off of the delivered release's levels (release 1.3: the partition base
# and the top laid out again), then the project's own checks, the mutant
# proofs and the hand-off views. With make -j2 the partition base is signed
# off while the top is built. --record writes each level's figures to
# runs/signoff.csv
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_FLAGS ?= --record
signoff-trb_part: trb_part
	signoff run signoff/trb_part.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-trb_top: trb_top
	signoff run signoff/trb_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff: signoff-trb_part-base12 signoff-trb_top-r13
	$(MAKE) -j1 checks-r13 check-faults-r13 check-faults-base12 proofs
	$(MAKE) -j1 handoff-1.3

# Hand-off views: release 1.1 takes the top from ECO 1, and release 1.0's
# views stay buildable by handoff-1.0. scripts/handoff.sh copies nothing and
# fails when a view, constraint or the passing latency report is missing.
HANDOFF_DIR := build/handoff

handoff: trb_part eco1
	@scripts/handoff.sh --part-dir $(PART_DIR) --top-dir $(ECO_DIR) --latency build/checks/latency_eco1.txt --out $(HANDOFF_DIR)

handoff-1.0: trb_part trb_top
	@scripts/handoff.sh --part-dir $(PART_DIR) --top-dir $(TOP_DIR) --latency build/checks/latency.txt --out build/handoff-1.0

clean-flow:
	rm -rf $(PART_DIR) $(TOP_DIR) build/flow/platform build/flow/platform.*

include eco.mk
include formal.mk
include base12.mk
include eco2.mk
include r13.mk
include ci.mk
