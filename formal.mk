# Proofs of the surviving mutants

FORMAL_MUTANTS := build/formal/mutants

# Mutant miters, then the assumptions they use, each proved on the level
# that drives the inputs
PROOFS := m9 m15 m91 m25 m105 m14 pilot_runs part_clear part_fit top_clear top_clear_eco1 top_clear_r13 top_pass top_pass_eco1 top_pass_r13 top_load top_load_eco1 top_load_r13 loop_counted_eco2
PROOFS_QUICK := m105 pilot_runs part_clear part_fit top_load top_clear_r13 top_pass_r13 top_load_r13

.PHONY: proofs proofs-quick formal-mutants

# Mutated copies from the kept patches
formal-mutants: eco1-src eco2-src r13-src
	@rm -rf $(FORMAL_MUTANTS)
	@for patch in formal/mutants/*.patch; do formal/mutate.sh $$patch $(FORMAL_MUTANTS) || exit 1; done

proofs: eco1-src eco2-src r13-src formal-mutants
	@formal/run.sh $(PROOFS)

proofs-quick: formal-mutants
	@formal/run.sh $(PROOFS_QUICK)
