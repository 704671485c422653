# ECO 1 on the routed top
#
# The patch in eco/ is applied to a copy of the RTL, model, bench and
# documents, the copy is synthesized, and the cones that it changes are
# brought into the top's final database. Release 1.0's stages stay as they
# are and still build its databases.

ECO_DIR := build/eco1
ECO_PATCH := eco/trb_eco1.patch
ECO_DESIGN := $(ECO_DIR)/trb_top.json
ECO_ENV := BLOCK=trb_top BUILD_DIR=$(ECO_DIR) VIEW_DIR=$(PART_DIR)/views
eco_rtl = $$(jq -r '.files | join(" ")' $(ECO_DESIGN))

.PHONY: eco1 eco1-src eco1-synth eco1-cones eco1-edit eco1-eco eco1-final eco1-gds eco1-abstract \
	signoff-trb_top-eco1 checks-eco1 handoff-1.0

eco1: eco1-gds eco1-abstract

eco1-src:
	@mkdir -p $(ECO_DIR)
	@$(STAGE) --name eco1-src --stamp $(ECO_DIR)/src.hash --log $(ECO_DIR)/src.log \
	    --inputs "eco/apply.sh $(ECO_PATCH) $(DESIGN_trb_top) $(TOP_RTL) model/trb_model.sv tb/trb_tb_pkg.sv tb/trb_tb.sv doc/spec.rst doc/interface.rst" \
	    --outputs $(ECO_DESIGN) \
	    -- eco/apply.sh $(ECO_PATCH) $(DESIGN_trb_top) $(ECO_DIR)

eco1-synth: eco1-src platform
	@$(STAGE) --name eco1-synth --stamp $(ECO_DIR)/1_synth.hash --log $(ECO_DIR)/1_synth.log \
	    --inputs "$(PLATFORM_STAMP) flow/synth.tcl flow/lib/platform.tcl flow/trb_top/setup.tcl $(ECO_DESIGN) $(eco_rtl)" \
	    --outputs $(ECO_DIR)/1_synth.v \
	    -- env $(ECO_ENV) RTL_FILES="$(eco_rtl)" yosys -c flow/synth.tcl

# Cones whose function the patch changes, against the routed netlist. The
# scan outputs are left out, since the flow stitches the chains after synthesis.
eco1-cones: eco1-synth trb_top-final
	@$(STAGE) --name eco1-cones --stamp $(ECO_DIR)/cones.hash --log $(ECO_DIR)/cones.log \
	    --inputs "eco/cones.py $(TOP_DIR)/6_final.v $(ECO_DIR)/1_synth.v $(PLATFORM_STAMP)" \
	    --outputs "$(ECO_DIR)/cones.tcl $(ECO_DIR)/cones.txt" \
	    -- python3 eco/cones.py $(TOP_DIR)/6_final.v $(ECO_DIR)/1_synth.v --liberty $(PLATFORM_DIR)/lib/NLDM \
	        --tcl $(ECO_DIR)/cones.tcl --report $(ECO_DIR)/cones.txt --ignore-ports 'scan_out*'

# New cells beside their registers, every start cell locked, and only the
# nets whose pins changed routed again. The edited netlist must then give
# every sink the function that the changed synthesis gives it.
eco1-edit: eco1-cones
	@$(STAGE) --name eco1-edit --stamp $(ECO_DIR)/5_2_edit.hash --log $(ECO_DIR)/5_2_edit.log \
	    --inputs "$(TOP_DIR)/6_final.odb $(ECO_DIR)/cones.tcl eco/edit.tcl eco/cones.py flow/lib/eco.tcl flow/trb_top/setup.tcl flow/trb_top/route.tcl $(ROUTE_LIB)" \
	    --outputs "$(ECO_DIR)/5_2_edit.odb $(ECO_DIR)/5_2_edit.v" \
	    -- bash -c 'env $(ECO_ENV) ECO_START=$(TOP_DIR)/6_final.odb ECO_CONES=$(ECO_DIR)/cones.tcl ECO_PREFIX=eco1 \
	        ECO_OUT=$(ECO_DIR)/5_2_edit.odb openroad -no_init -exit eco/edit.tcl && \
	        python3 eco/cones.py $(ECO_DIR)/5_2_edit.v $(ECO_DIR)/1_synth.v --liberty $(PLATFORM_DIR)/lib/NLDM \
	            --check --ignore-ports "scan_out*"'

# Repairs on the extracted route, as the flow's eco stage makes them
eco1-eco: eco1-edit
	@$(STAGE) --name eco1-eco --stamp $(ECO_DIR)/5_3_eco.hash --log $(ECO_DIR)/5_3_eco.log \
	    --inputs "$(ECO_DIR)/5_2_edit.odb $(PART_VIEWS) flow/eco_rc.tcl flow/eco_fix.tcl flow/eco_setup.tcl flow/eco.tcl flow/lib/eco.tcl flow/lib/extract.tcl flow/trb_top/setup.tcl flow/trb_top/route.tcl constraints/trb_top.func.sdc constraints/trb_top.shift.sdc $(ROUTE_LIB)" \
	    --outputs $(ECO_DIR)/5_3_eco.odb --fail-on $(UNMATCHED) \
	    -- env $(ECO_ENV) bash -c '\
	        ECO_DB=$(ECO_DIR)/5_2_edit.odb ECO_SPEF=$(ECO_DIR)/5_3_pre.spef openroad -no_init -exit flow/eco_rc.tcl && \
	        ECO_IN=$(ECO_DIR)/5_2_edit.odb ECO_SPEF=$(ECO_DIR)/5_3_pre.spef ECO_OUT=$(ECO_DIR)/5_3_fix1.odb openroad -no_init -exit flow/eco_fix.tcl && \
	        ECO_DB=$(ECO_DIR)/5_3_fix1.odb ECO_SPEF=$(ECO_DIR)/5_3_fix1.spef openroad -no_init -exit flow/eco_rc.tcl && \
	        ECO_IN=$(ECO_DIR)/5_3_fix1.odb ECO_SPEF=$(ECO_DIR)/5_3_fix1.spef ECO_OUT=$(ECO_DIR)/5_3_fix.odb openroad -no_init -exit flow/eco_fix.tcl && \
	        ECO_DB=$(ECO_DIR)/5_3_fix.odb ECO_SPEF=$(ECO_DIR)/5_3_eco.spef openroad -no_init -exit flow/eco_rc.tcl && \
	        openroad -no_init -exit flow/eco.tcl && \
	        ECO_IN=$(ECO_DIR)/5_3_swap.odb ECO_SPEF=$(ECO_DIR)/5_3_eco.spef ECO_OUT=$(ECO_DIR)/5_3_eco.odb openroad -no_init -exit flow/eco_setup.tcl'

eco1-final: eco1-eco
	@$(STAGE) --name eco1-final --stamp $(ECO_DIR)/6_final.hash --log $(ECO_DIR)/6_final.log \
	    --inputs "$(ECO_DIR)/5_3_eco.odb $(PART_VIEWS) flow/final.tcl flow/lib/extract.tcl flow/lib/outline.tcl flow/trb_top/setup.tcl flow/trb_top/route.tcl constraints/trb_top.func.sdc $(ROUTE_LIB)" \
	    --outputs "$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef" --fail-on $(UNMATCHED) \
	    -- env $(ECO_ENV) openroad -no_init -exit flow/final.tcl

eco1-gds: eco1-final trb_part-gds
	@$(STAGE) --name eco1-gds --stamp $(ECO_DIR)/6_final_gds.hash --log $(ECO_DIR)/6_final_gds.log \
	    --inputs "$(ECO_DIR)/6_final.def $(PART_DIR)/views/trb_part.lef $(PART_DIR)/6_final.gds flow/gds.sh" \
	    --outputs $(ECO_DIR)/6_final.gds \
	    -- env EXTRA_LEFS="$(PART_DIR)/views/trb_part.lef" EXTRA_GDS="$(PART_DIR)/6_final.gds" flow/gds.sh $(ECO_DIR) trb_top

eco1-abstract: eco1-final
	@$(STAGE) --name eco1-abstract --stamp $(ECO_DIR)/views.hash --log $(ECO_DIR)/views.log \
	    --inputs "$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(PART_VIEWS) flow/abstract.tcl flow/trb_top/setup.tcl constraints/trb_top.func.sdc $(FLOW_LIB)" \
	    --outputs "$(ECO_DIR)/views/trb_top.lef $(ECO_DIR)/views/trb_top_SS.lib $(ECO_DIR)/views/trb_top_TT.lib $(ECO_DIR)/views/trb_top_FF.lib $(ECO_DIR)/views/trb_top_SS_early.lib $(ECO_DIR)/views/trb_top_TT_early.lib $(ECO_DIR)/views/trb_top_FF_early.lib" \
	    -- bash -c 'for corner in SS TT FF; do \
	        $(ECO_ENV) CORNER=$$corner openroad -no_init -exit flow/abstract.tcl || exit 1; \
	    done'

signoff-trb_top-eco1: eco1 trb_part
	signoff run signoff/trb_top_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Project checks on the ECO'd top with the partition
checks-eco1: eco1 trb_part
	@tclsh scripts/check_withdrawn.tcl $(ECO_DIR)/1_synth.v $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.def
	@tclsh scripts/check_vt.tcl $(PART_DIR)/6_final.v $(ECO_DIR)/6_final.v
	@env BLOCK=trb_top BUILD_DIR=build/checks/floorplan_eco1 DB=$(ECO_DIR)/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl
	@scripts/scan_flush.sh -o build/dft/scan_flush/eco1_6_final $(ECO_DIR)/6_final.v $(PART_DIR)/6_final.v
	@scripts/reset_x.sh -d $(ECO_DESIGN)
	@mkdir -p build/checks
	@set -o pipefail; scripts/latency.sh -d $(ECO_DESIGN) | tee build/checks/latency_eco1.txt
	@scripts/flat_timing.sh --top-dir $(ECO_DIR) --out build/sta/flat_eco1
	@scripts/clock_tree.sh --top-dir $(ECO_DIR) --out build/sta/clock_eco1

# ECO 2 on the ECO 1 copy
#
# Both patches are applied in order to a fresh copy, and the copy is
# synthesized. Later stages join once the cone search has a database to
# work on.

ECO2_DIR := build/eco2
ECO2_PATCHES := eco/trb_eco1.patch eco/trb_eco2.patch
ECO2_DESIGN := $(ECO2_DIR)/trb_top.json
ECO2_ENV := BLOCK=trb_top BUILD_DIR=$(ECO2_DIR) VIEW_DIR=$(PART_DIR)/views
eco2_rtl = $$(jq -r '.files | join(" ")' $(ECO2_DESIGN))

.PHONY: eco2-src eco2-synth

eco2-src:
	@mkdir -p $(ECO2_DIR)
	@$(STAGE) --name eco2-src --stamp $(ECO2_DIR)/src.hash --log $(ECO2_DIR)/src.log \
	    --inputs "eco/apply.sh $(ECO2_PATCHES) $(DESIGN_trb_top) $(TOP_RTL) model/trb_model.sv tb/trb_tb_pkg.sv tb/trb_tb.sv doc/spec.rst doc/interface.rst" \
	    --outputs $(ECO2_DESIGN) \
	    -- eco/apply.sh $(ECO2_PATCHES) $(DESIGN_trb_top) $(ECO2_DIR)

eco2-synth: eco2-src platform
	@$(STAGE) --name eco2-synth --stamp $(ECO2_DIR)/1_synth.hash --log $(ECO2_DIR)/1_synth.log \
	    --inputs "$(PLATFORM_STAMP) flow/synth.tcl flow/lib/platform.tcl flow/trb_top/setup.tcl $(ECO2_DESIGN) $(eco2_rtl)" \
	    --outputs $(ECO2_DIR)/1_synth.v \
	    -- env $(ECO2_ENV) RTL_FILES="$(eco2_rtl)" yosys -c flow/synth.tcl
