# Continuous integration

CI_DIR := build/ci
CI_PART_DIR := $(CI_DIR)/trb_part

.PHONY: ci ci-function ci-function-eco ci-early ci-flow ci-top-synth ci-checks ci-proofs

ci: ci-function ci-function-eco ci-flow ci-early ci-checks ci-proofs
	@echo "ci: every check passed"

# Bench, coverage and mutants on the RTL of both levels
ci-function:
	@echo "ci: function of trb_part"
	signoff run signoff/trb_part.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/trb_part.function -j $(THREADS)
	@echo "ci: function of trb_top"
	signoff run signoff/trb_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/trb_top.function -j $(THREADS)

# Bench, coverage and mutants on the patched RTL of the delivered release
ci-function-eco: r13-src
	@echo "ci: function of trb_top of release 1.3"
	signoff run signoff/trb_top_r13.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/trb_top_r13.function -j $(THREADS)

# The quick mutant proofs, each with its fault case, on one thread
ci-proofs: r13-src
	@echo "ci: quick mutant proofs"
	$(MAKE) proofs-quick

# Partition through placement, in a folder of its own
ci-flow:
	@echo "ci: flow of trb_part through placement"
	$(MAKE) trb_part-place PART_DIR=$(CI_PART_DIR)

# Top level through synthesis, release 1.0 and the delivered release
ci-top-synth: ci-flow r13-src
	@echo "ci: synthesis of trb_top"
	$(MAKE) trb_top-synth
	$(MAKE) r13-synth

# Constraints and taps before routing
ci-early: ci-flow ci-top-synth r13-src
	@echo "ci: early checks"
	signoff run signoff/trb_part.toml --early $(CI_PART_DIR)/3_place.odb --out $(CI_DIR)/trb_part.early -j $(THREADS)
	signoff run signoff/trb_top.toml --early build/trb_top/1_synth.v --out $(CI_DIR)/trb_top.early -j $(THREADS)
	signoff run signoff/trb_top_r13.toml --early build/r13/route/1_synth.v --out $(CI_DIR)/trb_top_r13.early -j $(THREADS)
	@echo "ci: the patched copy must fail on a patch that does not apply"
	! eco/apply.sh tests/cases/eco_stale.patch designs/trb_top.json $(CI_DIR)/eco_stale

# Floorplan, scan and memory release
ci-checks: ci-flow ci-top-synth r13-src
	@echo "ci: floorplan and scan of the placed partition"
	env BLOCK=trb_part BUILD_DIR=$(CI_DIR)/check DB=$(CI_PART_DIR)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
	@echo "ci: the floorplan check must fail on a turned bank and a moved pin"
	env BUILD_DIR=$(CI_DIR)/check DB=$(CI_PART_DIR)/3_place.odb FAULTY_DB=$(CI_DIR)/trb_part_faults.odb openroad -no_init -exit tests/cases/floorplan_faults.tcl
	! env BLOCK=trb_part BUILD_DIR=$(CI_DIR)/check DB=$(CI_DIR)/trb_part_faults.odb openroad -no_init -exit scripts/check_floorplan.tcl
	@echo "ci: withdrawn SRAM"
	tclsh scripts/check_withdrawn.tcl $(CI_PART_DIR)/1_synth.v $(CI_PART_DIR)/3_place.v $(CI_PART_DIR)/3_place.def build/trb_top/1_synth.v build/r13/route/1_synth.v
	@echo "ci: the withdrawn-SRAM check must fail on its bad inputs"
	! tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_sram.v
	! tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_sram.def
	@echo "ci: SLVT share of the placed partition, and a netlist over the share"
	tclsh scripts/check_vt.tcl $(CI_PART_DIR)/3_place.v
	! tclsh scripts/check_vt.tcl tests/cases/vt_slvt_share.v
	@echo "ci: scan flush of the placed partition, and one broken chain"
	scripts/scan_flush.sh -o $(CI_DIR)/scan $(CI_PART_DIR)/3_place.v
	! tests/cases/scan_broken_chain.sh $(CI_PART_DIR)/3_place.v
	@echo "ci: four-state reset run, and runs without a full reset"
	scripts/reset_x.sh
	! tests/cases/reset_x_unreset.sh +no_reset
	! tests/cases/reset_x_unreset.sh +ref_unknown
	@echo "ci: latency bounds, and recorded runs beyond them"
	scripts/latency.sh
	@echo "ci: four-state reset run and latency bounds of release 1.3"
	scripts/reset_x.sh -d build/r13/trb_top.json
	scripts/latency.sh -d build/r13/trb_top.json
	! scripts/latency.sh --log tests/cases/latency_over.txt
	! scripts/latency.sh --log tests/cases/latency_missing.txt
