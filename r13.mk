# Release 1.3: the top laid out again from the repaired RTL
#
# The three patches are applied in order to a copy, and the copy goes
# through the top's flow on the partition's views, as T16 did. Spare groups
# are then placed as in the top base of release 1.2, timed against the
# partition base's views, which the top merges.

R13_DIR := build/r13
R13_ROUTE_DIR := $(R13_DIR)/route
R13_SLEW_DIR := $(R13_DIR)/final
R13_FILL_DIR := $(R13_DIR)/layout
R13_FINAL_DIR := $(R13_DIR)/clock
R13_PATCHES := eco/trb_eco1.patch eco/trb_eco2.patch eco/trb_eco3.patch
R13_RUNS := eco/trb_eco3.runs
R13_DESIGN := $(R13_DIR)/trb_top.json
R13_ENV := BLOCK=trb_top BUILD_DIR=$(R13_ROUTE_DIR) VIEW_DIR=$(PART_DIR)/views
r13_rtl = $$(jq -r '.files | join(" ")' $(R13_DESIGN))

.PHONY: r13 r13-src r13-synth r13-floorplan r13-place r13-cts r13-grt r13-drt r13-eco r13-final \
	r13-base-spares r13-slew r13-fill r13-clock r13-layout-final r13-layout-gds r13-layout-abstract signoff-trb_top-r13 checks-r13 check-faults-r13 handoff-1.3

r13: r13-layout-gds r13-layout-abstract

r13-src:
	@mkdir -p $(R13_DIR)
	@$(STAGE) --name r13-src --stamp $(R13_DIR)/src.hash --log $(R13_DIR)/src.log \
	    --inputs "eco/apply.sh $(R13_PATCHES) $(R13_RUNS) $(DESIGN_trb_top) $(TOP_RTL) model/trb_model.sv tb/trb_tb_pkg.sv tb/trb_tb.sv doc/spec.rst doc/interface.rst" \
	    --outputs $(R13_DESIGN) \
	    -- eco/apply.sh $(R13_PATCHES) $(DESIGN_trb_top) $(R13_DIR)

r13-synth: r13-src platform
	@mkdir -p $(R13_ROUTE_DIR)
	@$(STAGE) --name r13-synth --stamp $(R13_ROUTE_DIR)/1_synth.hash --log $(R13_ROUTE_DIR)/1_synth.log \
	    --inputs "$(PLATFORM_STAMP) flow/synth.tcl flow/lib/platform.tcl flow/trb_top/setup.tcl $(R13_DESIGN) $(r13_rtl)" \
	    --outputs $(R13_ROUTE_DIR)/1_synth.v \
	    -- env $(R13_ENV) RTL_FILES="$(r13_rtl)" yosys -c flow/synth.tcl

# The row channel's southern rows get a VDD M8 strap of their own
# (flow/trb_top/floorplan.tcl, CHANNEL_VDD_STRAP)
r13-floorplan: r13-synth trb_part-abstract
	@$(STAGE) --name r13-floorplan --stamp $(R13_ROUTE_DIR)/2_floorplan.hash --log $(R13_ROUTE_DIR)/2_floorplan.log \
	    --inputs "$(R13_ROUTE_DIR)/1_synth.v $(PART_VIEWS) flow/trb_top/floorplan.tcl flow/trb_top/setup.tcl flow/lib/outline.tcl $(FLOW_LIB)" \
	    --outputs $(R13_ROUTE_DIR)/2_floorplan.odb \
	    -- env $(R13_ENV) CHANNEL_VDD_STRAP=1 openroad -no_init -exit flow/trb_top/floorplan.tcl

# The refclk chain's scan input wire crosses u_part1 to the north-east
# corner, and a repair buffer on it fell 89 um from the nearest free row
r13-place: r13-floorplan
	@$(STAGE) --name r13-place --stamp $(R13_ROUTE_DIR)/3_place.hash --log $(R13_ROUTE_DIR)/3_place.log \
	    --inputs "$(R13_ROUTE_DIR)/2_floorplan.odb $(PART_VIEWS) flow/place.tcl flow/trb_top/setup.tcl constraints/trb_top.func.sdc $(FLOW_LIB)" \
	    --outputs "$(R13_ROUTE_DIR)/3_place.odb $(R13_ROUTE_DIR)/3_place.def" --fail-on $(UNMATCHED) \
	    -- env $(R13_ENV) PLACE_MAX_DISPLACEMENT="100 100" openroad -no_init -exit flow/place.tcl

$(eval $(call route_stages,trb_top,$(R13_ROUTE_DIR),$(PART_VIEWS),VIEW_DIR=$(PART_DIR)/views,,r13))

# Spare groups on the routed top, as in release 1.2's top base, legalized
# with a reach of 60 um (flow/trb_top/spares.tcl)
r13-base-spares: base12-part-abstract

$(eval $(call spare_stage,r13-base,trb_top,r13-final,$(R13_ROUTE_DIR)/6_final.odb,$(R13_DIR),$(BASE_PART_VIEWS),$(BASE_TOP_ENV) SPARES_MAX_DISPLACEMENT=60))

# Repeaters on the wires whose load pins come within 20 ps of the slew limit
# at SS on the extracted route (flow/eco_slew.tcl), in build/r13/final
r13-slew: r13-base-spares
	@mkdir -p $(R13_SLEW_DIR)/reports
	@$(STAGE) --name r13-slew --stamp $(R13_SLEW_DIR)/5_3_eco.hash --log $(R13_SLEW_DIR)/5_3_eco.log \
	    --inputs "$(R13_DIR)/5_3_eco.odb $(BASE_PART_VIEWS) flow/eco_rc.tcl flow/eco_slew.tcl flow/lib/eco.tcl flow/lib/extract.tcl flow/trb_top/setup.tcl flow/trb_top/route.tcl constraints/trb_top.func.sdc $(ROUTE_LIB)" \
	    --outputs $(R13_SLEW_DIR)/5_3_eco.odb --fail-on $(UNMATCHED) \
	    -- env BLOCK=trb_top BUILD_DIR=$(R13_SLEW_DIR) $(BASE_TOP_ENV) bash -c '\
	        ECO_DB=$(R13_DIR)/5_3_eco.odb ECO_SPEF=$(R13_SLEW_DIR)/5_3_pre.spef openroad -no_init -exit flow/eco_rc.tcl && \
	        ECO_IN=$(R13_DIR)/5_3_eco.odb ECO_SPEF=$(R13_SLEW_DIR)/5_3_pre.spef ECO_OUT=$(R13_SLEW_DIR)/5_3_eco.odb openroad -no_init -exit flow/eco_slew.tcl'

# M6 fill on the via stacks of the channel's VDD strap, with an incremental
# route that mends the wires it crowds (flow/trb_top/strap_fill.tcl), in
# build/r13/layout
r13-fill: r13-slew
	@mkdir -p $(R13_FILL_DIR)/reports
	@$(STAGE) --name r13-fill --stamp $(R13_FILL_DIR)/5_3_eco.hash --log $(R13_FILL_DIR)/5_3_eco.log \
	    --inputs "$(R13_SLEW_DIR)/5_3_eco.odb flow/trb_top/strap_fill.tcl flow/lib/eco.tcl flow/trb_top/setup.tcl flow/trb_top/route.tcl $(ROUTE_LIB)" \
	    --outputs $(R13_FILL_DIR)/5_3_eco.odb \
	    -- env BLOCK=trb_top BUILD_DIR=$(R13_FILL_DIR) $(BASE_TOP_ENV) \
	        ECO_IN=$(R13_SLEW_DIR)/5_3_eco.odb ECO_OUT=$(R13_FILL_DIR)/5_3_eco.odb openroad -no_init -exit flow/trb_top/strap_fill.tcl

# The partitions' clock branch balanced against the top's registers on the
# extracted route (flow/trb_top/eco_partition_clock.tcl), then the final
# database, GDS and views in build/r13/clock
r13-clock: r13-fill
	@mkdir -p $(R13_FINAL_DIR)/reports
	@$(STAGE) --name r13-clock --stamp $(R13_FINAL_DIR)/5_3_eco.hash --log $(R13_FINAL_DIR)/5_3_eco.log \
	    --inputs "$(R13_FILL_DIR)/5_3_eco.odb $(BASE_PART_VIEWS) flow/eco_rc.tcl flow/trb_top/eco_partition_clock.tcl flow/lib/eco.tcl flow/lib/extract.tcl flow/trb_top/setup.tcl flow/trb_top/route.tcl constraints/trb_top.func.sdc $(ROUTE_LIB)" \
	    --outputs $(R13_FINAL_DIR)/5_3_eco.odb --fail-on $(UNMATCHED) \
	    -- env BLOCK=trb_top BUILD_DIR=$(R13_FINAL_DIR) $(BASE_TOP_ENV) bash -c '\
	        ECO_DB=$(R13_FILL_DIR)/5_3_eco.odb ECO_SPEF=$(R13_FINAL_DIR)/5_3_pre.spef openroad -no_init -exit flow/eco_rc.tcl && \
	        ECO_IN=$(R13_FILL_DIR)/5_3_eco.odb ECO_SPEF=$(R13_FINAL_DIR)/5_3_pre.spef ECO_OUT=$(R13_FINAL_DIR)/5_3_eco.odb openroad -no_init -exit flow/trb_top/eco_partition_clock.tcl'

r13-layout-gds: base12-part-gds

$(eval $(call layout_stages,r13-layout,trb_top,r13-clock,,$(R13_FINAL_DIR),$(BASE_PART_VIEWS),$(BASE_TOP_ENV),$(BASE_PART_DIR)/views/trb_part.lef $(BASE_PART_DIR)/6_final.gds))

signoff-trb_top-r13: r13 base12-part signoff-trb_part-base12
	signoff run signoff/trb_top_r13.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Project checks on the top over the partition base
checks-r13: r13 base12-part
	@tclsh scripts/check_withdrawn.tcl $(R13_ROUTE_DIR)/1_synth.v $(R13_FINAL_DIR)/6_final.v $(R13_FINAL_DIR)/6_final.def
	@tclsh scripts/check_vt.tcl $(BASE_PART_DIR)/6_final.v $(R13_FINAL_DIR)/6_final.v
	@env BLOCK=trb_top SPARES=1 BUILD_DIR=build/checks/floorplan_r13 DB=$(R13_FINAL_DIR)/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl
	@scripts/scan_flush.sh -o build/dft/scan_flush/r13_6_final $(R13_FINAL_DIR)/6_final.v $(BASE_PART_DIR)/6_final.v
	@scripts/reset_x.sh -d $(R13_DESIGN)
	@mkdir -p build/checks
	@set -o pipefail; scripts/latency.sh -d $(R13_DESIGN) | tee build/checks/latency_r13.txt
	@scripts/flat_timing.sh --top-dir $(R13_FINAL_DIR) --part-dir $(BASE_PART_DIR) --out build/sta/flat_r13
	@scripts/clock_tree.sh --top-dir $(R13_FINAL_DIR) --part-dir $(BASE_PART_DIR) --out build/sta/clock_r13

# Each own check on its bad input, on release 1.3's levels and copy
check-faults-r13: check-faults-common r13 base12-part r13-src
	! tests/cases/scan_broken_chain.sh $(BASE_PART_DIR)/6_final.v
	! env TOP_DIR=$(R13_FINAL_DIR) PART_DIR=$(BASE_PART_DIR) tests/cases/flat_missing_spef.sh
	! env TOP_DIR=$(R13_FINAL_DIR) PART_DIR=$(BASE_PART_DIR) tests/cases/flat_missing_part.sh
	! tests/cases/clock_late_partition.sh --top-dir $(R13_FINAL_DIR) --part-dir $(BASE_PART_DIR)
	! env DESIGN=$(R13_DESIGN) tests/cases/late_ack_lost.sh

# Hand-off views of release 1.3, or nothing when a view or the passing
# latency report of checks-r13 is missing
handoff-1.3: base12-part r13
	@scripts/handoff.sh --part-dir $(BASE_PART_DIR) --top-dir $(R13_FINAL_DIR) --latency build/checks/latency_r13.txt --out build/handoff-1.3
