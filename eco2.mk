# ECO 2 in metal on the top base of release 1.2
#
# eco/eco2_map.py writes the patched RTL's change gate by gate onto the
# spare cells of the top base, and the edit only moves pins and routes the
# nets that changed. The map must equal the committed table eco/eco2_map.rst.

ECO2_MAP_TABLE := eco/eco2_map.rst
ECO2_LAYOUT_ENV := BLOCK=trb_top BUILD_DIR=$(ECO2_DIR) VIEW_DIR=$(BASE_PART_DIR)/views

.PHONY: eco2 eco2-slack eco2-map eco2-edit eco2-eco eco2-final eco2-gds eco2-abstract signoff-trb_top-eco2 checks-eco2 check-faults-eco2 handoff-1.2 eco2-pictures

eco2: eco2-gds eco2-abstract

# Setup slack of the base's nets at SS, by which the map picks the nets
# that can take a new load
eco2-slack: base12-top-final base12-part-abstract
	@mkdir -p $(ECO2_DIR)
	@$(STAGE) --name eco2-slack --stamp $(ECO2_DIR)/slack.hash --log $(ECO2_DIR)/slack.log \
	    --inputs "$(BASE_TOP_DIR)/6_final.odb $(BASE_TOP_DIR)/6_final.spef $(BASE_PART_VIEWS) eco/eco2_slack.tcl flow/trb_top/setup.tcl constraints/trb_top.func.sdc $(ROUTE_LIB)" \
	    --outputs $(ECO2_DIR)/slack.txt --fail-on $(UNMATCHED) \
	    -- env $(ECO2_LAYOUT_ENV) ECO_START=$(BASE_TOP_DIR)/6_final.odb ECO_SPEF=$(BASE_TOP_DIR)/6_final.spef \
	        ECO_SLACK=$(ECO2_DIR)/slack.txt openroad -no_init -exit eco/eco2_slack.tcl

eco2-map: eco2-slack
	@$(STAGE) --name eco2-map --stamp $(ECO2_DIR)/map.hash --log $(ECO2_DIR)/map.log \
	    --inputs "eco/eco2_map.py eco/drive.py eco/cones.py eco/spare_map.py eco/eco2_fix.txt $(ECO2_MAP_TABLE) $(ECO2_DIR)/slack.txt $(BASE_TOP_DIR)/6_final.v $(BASE_TOP_DIR)/6_final.def $(BASE_TOP_DIR)/6_final.spef $(BASE_PART_DIR)/views/trb_part.lef $(PLATFORM_STAMP)" \
	    --outputs "$(ECO2_DIR)/map.tcl $(ECO2_DIR)/map.rst $(ECO2_DIR)/pairs.txt $(ECO2_DIR)/spares_used.txt" \
	    -- bash -c 'python3 eco/eco2_map.py $(BASE_TOP_DIR)/6_final.v $(BASE_TOP_DIR)/6_final.def \
	            --lef $(BASE_PART_DIR)/views/trb_part.lef --lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_*.lef" --liberty $(PLATFORM_DIR)/lib/NLDM \
	            --slack $(ECO2_DIR)/slack.txt --spef $(BASE_TOP_DIR)/6_final.spef --fixes eco/eco2_fix.txt --tcl $(ECO2_DIR)/map.tcl --table $(ECO2_DIR)/map.rst --pairs $(ECO2_DIR)/pairs.txt --used $(ECO2_DIR)/spares_used.txt && \
	        diff -u $(ECO2_MAP_TABLE) $(ECO2_DIR)/map.rst'

# Spares wired, pins moved, unloaded gates tied, changed nets routed again.
# Every sink of the edited netlist must then have the function that the
# patched RTL's synthesis gives it.
eco2-edit: eco2-map eco2-synth
	@$(STAGE) --name eco2-edit --stamp $(ECO2_DIR)/5_2_edit.hash --log $(ECO2_DIR)/5_2_edit.log \
	    --inputs "$(BASE_TOP_DIR)/6_final.odb $(ECO2_DIR)/map.tcl $(ECO2_DIR)/pairs.txt $(ECO2_DIR)/1_synth.v eco/eco2_edit.tcl eco/eco2_check.py eco/cones.py flow/lib/eco.tcl flow/trb_top/setup.tcl flow/trb_top/route.tcl $(ROUTE_LIB)" \
	    --outputs "$(ECO2_DIR)/5_2_edit.odb $(ECO2_DIR)/5_2_edit.v" \
	    -- bash -c 'mkdir -p $(ECO2_DIR)/reports && env $(ECO2_LAYOUT_ENV) ECO_START=$(BASE_TOP_DIR)/6_final.odb ECO_MAP=$(ECO2_DIR)/map.tcl \
	        ECO_OUT=$(ECO2_DIR)/5_2_edit.odb openroad -no_init -exit eco/eco2_edit.tcl && \
	        python3 eco/eco2_check.py $(ECO2_DIR)/5_2_edit.v $(ECO2_DIR)/1_synth.v --liberty $(PLATFORM_DIR)/lib/NLDM \
	            --pairs $(ECO2_DIR)/pairs.txt --ignore-ports "scan_out*"'

# Setup fixes on the routed edit, with spares alone (eco/eco2_fix.txt), and
# the function check again on the fixed netlist
eco2-eco: eco2-edit
	@$(STAGE) --name eco2-eco --stamp $(ECO2_DIR)/5_3_eco.hash --log $(ECO2_DIR)/5_3_eco.log \
	    --inputs "$(ECO2_DIR)/5_2_edit.odb $(ECO2_DIR)/1_synth.v $(ECO2_DIR)/pairs.txt eco/eco2_fix.txt eco/eco2_fix.tcl eco/eco2_check.py eco/cones.py flow/lib/eco.tcl flow/trb_top/setup.tcl flow/trb_top/route.tcl $(ROUTE_LIB)" \
	    --outputs "$(ECO2_DIR)/5_3_eco.odb $(ECO2_DIR)/5_3_eco.v" \
	    -- bash -c 'env $(ECO2_LAYOUT_ENV) ECO_START=$(ECO2_DIR)/5_2_edit.odb ECO_FIXES=eco/eco2_fix.txt \
	        ECO_OUT=$(ECO2_DIR)/5_3_eco.odb openroad -no_init -exit eco/eco2_fix.tcl && \
	        python3 eco/eco2_check.py $(ECO2_DIR)/5_3_eco.v $(ECO2_DIR)/1_synth.v --liberty $(PLATFORM_DIR)/lib/NLDM \
	            --pairs $(ECO2_DIR)/pairs.txt --ignore-ports "scan_out*"'

eco2-final: eco2-eco
	@$(STAGE) --name eco2-final --stamp $(ECO2_DIR)/6_final.hash --log $(ECO2_DIR)/6_final.log \
	    --inputs "$(ECO2_DIR)/5_3_eco.odb $(BASE_PART_VIEWS) flow/final.tcl flow/lib/extract.tcl flow/lib/outline.tcl flow/trb_top/setup.tcl flow/trb_top/route.tcl constraints/trb_top.func.sdc $(ROUTE_LIB)" \
	    --outputs "$(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.v $(ECO2_DIR)/6_final.spef" --fail-on $(UNMATCHED) \
	    -- env $(ECO2_LAYOUT_ENV) openroad -no_init -exit flow/final.tcl

eco2-gds: eco2-final base12-part-gds
	@$(STAGE) --name eco2-gds --stamp $(ECO2_DIR)/6_final_gds.hash --log $(ECO2_DIR)/6_final_gds.log \
	    --inputs "$(ECO2_DIR)/6_final.def $(BASE_PART_DIR)/views/trb_part.lef $(BASE_PART_DIR)/6_final.gds flow/gds.sh" \
	    --outputs $(ECO2_DIR)/6_final.gds \
	    -- env EXTRA_LEFS="$(BASE_PART_DIR)/views/trb_part.lef" EXTRA_GDS="$(BASE_PART_DIR)/6_final.gds" flow/gds.sh $(ECO2_DIR) trb_top

eco2-abstract: eco2-final
	@$(STAGE) --name eco2-abstract --stamp $(ECO2_DIR)/views.hash --log $(ECO2_DIR)/views.log \
	    --inputs "$(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.spef $(BASE_PART_VIEWS) flow/abstract.tcl flow/trb_top/setup.tcl constraints/trb_top.func.sdc $(FLOW_LIB)" \
	    --outputs "$(ECO2_DIR)/views/trb_top.lef $(ECO2_DIR)/views/trb_top_SS.lib $(ECO2_DIR)/views/trb_top_TT.lib $(ECO2_DIR)/views/trb_top_FF.lib $(ECO2_DIR)/views/trb_top_SS_early.lib $(ECO2_DIR)/views/trb_top_TT_early.lib $(ECO2_DIR)/views/trb_top_FF_early.lib" \
	    -- bash -c 'for corner in SS TT FF; do \
	        $(ECO2_LAYOUT_ENV) CORNER=$$corner openroad -no_init -exit flow/abstract.tcl || exit 1; \
	    done'

signoff-trb_top-eco2: eco2 base12-part
	signoff run signoff/trb_top_eco2.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Project checks on the ECO'd top over the partition base
checks-eco2: eco2 base12-part
	@tclsh scripts/check_withdrawn.tcl $(ECO2_DIR)/1_synth.v $(ECO2_DIR)/6_final.v $(ECO2_DIR)/6_final.def
	@tclsh scripts/check_vt.tcl $(BASE_PART_DIR)/6_final.v $(ECO2_DIR)/6_final.v
	@env BLOCK=trb_top SPARES=1 BUILD_DIR=build/checks/floorplan_eco2 DB=$(ECO2_DIR)/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl
	@scripts/scan_flush.sh -o build/dft/scan_flush/eco2_6_final $(ECO2_DIR)/6_final.v $(BASE_PART_DIR)/6_final.v
	@scripts/reset_x.sh -d $(ECO2_DESIGN)
	@mkdir -p build/checks
	@set -o pipefail; scripts/latency.sh -d $(ECO2_DESIGN) | tee build/checks/latency_eco2.txt
	@scripts/flat_timing.sh --top-dir $(ECO2_DIR) --part-dir $(BASE_PART_DIR) --out build/sta/flat_eco2
	@scripts/clock_tree.sh --top-dir $(ECO2_DIR) --part-dir $(BASE_PART_DIR) --out build/sta/clock_eco2

# The edit's function check on an edited netlist with one report unmapped,
# and the map on a wire twice as heavy as its bound, each of which must fail
check-faults-eco2: eco2-edit
	! tests/cases/eco2_unmapped_report.sh
	! tests/cases/eco2_map_bounds.sh

# Hand-off views of release 1.2: the partition base and the ECO'd top, with
# the latency report of checks-eco2
handoff-1.2: base12-part eco2
	@scripts/handoff.sh --part-dir $(BASE_PART_DIR) --top-dir $(ECO2_DIR) --latency build/checks/latency_eco2.txt --out build/handoff-1.2

# Pictures of the spares that ECO 2 takes after its fixes, on the whole top
# and zoomed on the loop's flags and hit terms
eco2-pictures: eco2
	python3 eco/eco2_spares.py $(ECO2_DIR)/spares_used.txt eco/eco2_fix.txt $(ECO2_MAP_TABLE) \
	    --all $(ECO2_DIR)/spares_final.txt --flags $(ECO2_DIR)/spares_flags.txt
	$(PYTHON_EXE) scripts/layout_png.py $(ECO2_DIR)/6_final.def runs/images/trb_top_eco2_spares.png \
	    --lef $(BASE_PART_DIR)/views/trb_part.lef --highlight-names $(ECO2_DIR)/spares_final.txt --grey
	$(PYTHON_EXE) scripts/layout_png.py $(ECO2_DIR)/6_final.def runs/images/trb_top_eco2_flags.png \
	    --lef $(BASE_PART_DIR)/views/trb_part.lef --highlight-names $(ECO2_DIR)/spares_flags.txt --grey --margin 15 --width 1000
