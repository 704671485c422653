# Release 1.2 bases: spare groups in the signed-off layouts
#
# The partition's base starts from its final database, and the top's from
# the final database of ECO 1, timed against the partition base's views.
# Release 1.1's stages stay as they are and still build its databases.

BASE_DIR := build/base12
BASE_PART_DIR := $(BASE_DIR)/trb_part
BASE_TOP_DIR := $(BASE_DIR)/trb_top
BASE_PART_VIEWS := $(BASE_PART_DIR)/views/trb_part.lef $(BASE_PART_DIR)/views/trb_part_SS.lib $(BASE_PART_DIR)/views/trb_part_FF.lib \
	$(BASE_PART_DIR)/views/trb_part_SS_early.lib $(BASE_PART_DIR)/views/trb_part_FF_early.lib $(BASE_PART_DIR)/views/trb_part_clock_SS.txt
BASE_TOP_ENV := VIEW_DIR=$(BASE_PART_DIR)/views

# Longest new net of ECO 1's cones rebuilt on the top's spares, and the
# length beyond which such a net takes a spare repeater, in um
SPARE_MAX_WIRE ?= 200
SPARE_REPEAT_OVER ?= 100

.PHONY: base12 check-faults-base12 base12-part base12-top base12-part-spares base12-part-final base12-part-gds base12-part-abstract \
	base12-top-spares base12-top-final base12-top-gds base12-top-abstract base12-top-map \
	signoff-trb_part-base12 signoff-trb_top-base12 signoff-base12 checks-base12

base12: base12-part base12-top

base12-part: base12-part-gds base12-part-abstract

base12-top: base12-top-gds base12-top-abstract base12-top-map

# Spare groups of a level: $(1) stage prefix, $(2) block, $(3) stage of the
# start database, $(4) start database, $(5) base folder, $(6) extra inputs,
# $(7) extra environment
define spare_stage
$(1)-spares: $(3)
	@$$(STAGE) --name $(1)-spares --stamp $(5)/5_3_eco.hash --log $(5)/5_3_eco.log \
	    --inputs "$(4) $(6) flow/spares.tcl flow/$(2)/spares.tcl flow/lib/eco.tcl flow/$(2)/setup.tcl flow/$(2)/route.tcl $$(ROUTE_LIB)" \
	    --outputs $(5)/5_3_eco.odb \
	    -- env BLOCK=$(2) BUILD_DIR=$(5) $(7) SPARES_START=$(4) SPARES_OUT=$(5)/5_3_eco.odb openroad -no_init -exit flow/spares.tcl
endef

# Final database, GDS and views of a level from $(5)/5_3_eco.odb: $(1) stage
# prefix, $(2) block, $(3) stage that writes the database, $(5) folder, $(6)
# extra inputs, $(7) extra environment, $(8) extra LEFs and GDS for the merge
define layout_stages
$(1)-final: $(3)
	@$$(STAGE) --name $(1)-final --stamp $(5)/6_final.hash --log $(5)/6_final.log \
	    --inputs "$(5)/5_3_eco.odb $(6) flow/final.tcl flow/lib/extract.tcl flow/lib/outline.tcl flow/trb_top/setup.tcl flow/$(2)/setup.tcl flow/$(2)/route.tcl constraints/$(2).func.sdc $$(ROUTE_LIB)" \
	    --outputs "$(5)/6_final.odb $(5)/6_final.def $(5)/6_final.v $(5)/6_final.spef" --fail-on $$(UNMATCHED) \
	    -- env BLOCK=$(2) BUILD_DIR=$(5) $(7) openroad -no_init -exit flow/final.tcl

$(1)-gds: $(1)-final
	@$$(STAGE) --name $(1)-gds --stamp $(5)/6_final_gds.hash --log $(5)/6_final_gds.log \
	    --inputs "$(5)/6_final.def $(8) flow/gds.sh" \
	    --outputs $(5)/6_final.gds \
	    -- env EXTRA_LEFS="$(filter %.lef,$(8))" EXTRA_GDS="$(filter %.gds,$(8))" flow/gds.sh $(5) $(2)

$(1)-abstract: $(1)-final
	@$$(STAGE) --name $(1)-abstract --stamp $(5)/views.hash --log $(5)/views.log \
	    --inputs "$(5)/6_final.odb $(5)/6_final.spef $(6) flow/abstract.tcl flow/$(2)/setup.tcl constraints/$(2).func.sdc $$(FLOW_LIB)" \
	    --outputs "$(5)/views/$(2).lef $(5)/views/$(2)_SS.lib $(5)/views/$(2)_TT.lib $(5)/views/$(2)_FF.lib $(5)/views/$(2)_SS_early.lib $(5)/views/$(2)_TT_early.lib $(5)/views/$(2)_FF_early.lib" \
	    -- bash -c 'for corner in SS TT FF; do \
	        BLOCK=$(2) BUILD_DIR=$(5) $(7) CORNER=$$$$corner openroad -no_init -exit flow/abstract.tcl || exit 1; \
	    done'
endef

# Spare groups, final database, GDS and views of a level, with the arguments
# of spare_stage and $(8) extra LEFs and GDS for the merge
define base_stages
$(call spare_stage,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
$(call layout_stages,$(1),$(2),$(1)-spares,,$(5),$(6),$(7),$(8))
endef

$(eval $(call base_stages,base12-part,trb_part,trb_part-final,$(PART_DIR)/6_final.odb,$(BASE_PART_DIR),,,))

# P13-base12 was routed on two threads, and the router repeats its result
# only at the same count
base12-part-spares: private override THREADS := 2

# The top is timed against the partition base's views and merges its GDS
base12-top-spares: base12-part-abstract
base12-top-gds: base12-part-gds

$(eval $(call base_stages,base12-top,trb_top,eco1-final,$(ECO_DIR)/6_final.odb,$(BASE_TOP_DIR),$(BASE_PART_VIEWS),$(BASE_TOP_ENV),$(BASE_PART_DIR)/views/trb_part.lef $(BASE_PART_DIR)/6_final.gds))

# The top's spares must rebuild ECO 1's cones gate by gate
base12-top-map: base12-top-final eco1-cones
	@$(STAGE) --name base12-top-map --stamp $(BASE_TOP_DIR)/spare_map.hash --log $(BASE_TOP_DIR)/spare_map.log \
	    --inputs "eco/spare_map.py eco/cones.py $(ECO_DIR)/cones.tcl $(BASE_TOP_DIR)/6_final.def $(BASE_PART_DIR)/views/trb_part.lef" \
	    --outputs $(BASE_TOP_DIR)/spare_map.txt \
	    -- python3 eco/spare_map.py $(ECO_DIR)/cones.tcl $(BASE_TOP_DIR)/6_final.def --liberty $(PLATFORM_DIR)/lib/NLDM \
	        --lef $(BASE_PART_DIR)/views/trb_part.lef --max-wire $(SPARE_MAX_WIRE) --repeat-over $(SPARE_REPEAT_OVER) --built eco1_ --report $(BASE_TOP_DIR)/spare_map.txt

signoff-trb_part-base12: base12-part
	signoff run signoff/trb_part_base12.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-trb_top-base12: base12-top base12-part
	signoff run signoff/trb_top_base12.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Project checks on both bases
checks-base12: base12
	@tclsh scripts/check_withdrawn.tcl $(BASE_PART_DIR)/6_final.v $(BASE_PART_DIR)/6_final.def $(BASE_TOP_DIR)/6_final.v $(BASE_TOP_DIR)/6_final.def
	@tclsh scripts/check_vt.tcl $(BASE_PART_DIR)/6_final.v $(BASE_TOP_DIR)/6_final.v
	@env BLOCK=trb_part SPARES=1 BUILD_DIR=build/checks/floorplan_base12 DB=$(BASE_PART_DIR)/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl
	@env BLOCK=trb_top SPARES=1 BUILD_DIR=build/checks/floorplan_base12 DB=$(BASE_TOP_DIR)/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl
	@scripts/scan_flush.sh -o build/dft/scan_flush/base12_part $(BASE_PART_DIR)/6_final.v
	@scripts/scan_flush.sh -o build/dft/scan_flush/base12_top $(BASE_TOP_DIR)/6_final.v $(BASE_PART_DIR)/6_final.v
	@scripts/flat_timing.sh --top-dir $(BASE_TOP_DIR) --part-dir $(BASE_PART_DIR) --out build/sta/flat_base12
	@scripts/clock_tree.sh --top-dir $(BASE_TOP_DIR) --part-dir $(BASE_PART_DIR) --out build/sta/clock_base12

# Spare distribution check on groups removed from the partition base, which must fail
check-faults-base12: base12-part
	env BUILD_DIR=build/checks/cases DB=$(BASE_PART_DIR)/6_final.odb FAULTY_DB=build/checks/cases/trb_part_spare_faults.odb \
	    openroad -no_init -exit tests/cases/spare_faults.tcl
	! env BLOCK=trb_part SPARES=1 BUILD_DIR=build/checks/cases DB=build/checks/cases/trb_part_spare_faults.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# Sign-off of both bases, then the project's checks on them
signoff-base12: signoff-trb_part-base12 signoff-trb_top-base12
	$(MAKE) -j1 checks-base12 check-faults check-faults-base12
