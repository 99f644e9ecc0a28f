# Side-by-side runs of the surviving mutants

MUTANTS_DIR := $(BUILD)/mutants
LOCKSTEP := python3 tests/mutants/lockstep.py --make "$(MAKE)"

.PHONY: mutant-lockstep mutant-lockstep-bad

# Run both survivors of the sign-off draw beside the RTL on every bench run.
# Mutant 22 also runs with the slave variant, because the plain bench never lets it act.
mutant-lockstep:
	@status=0; \
	$(LOCKSTEP) --out $(MUTANTS_DIR)/96 tests/mutants/96.patch || status=1; \
	$(LOCKSTEP) --out $(MUTANTS_DIR)/22 --bench-variant tests/mutants/slave_sync_reset.patch \
		tests/mutants/22.patch || status=1; \
	exit $$status

# The side-by-side run must find two mutants that the bench catches, one at each survivor's register.
mutant-lockstep-bad:
	@status=0; \
	$(LOCKSTEP) --out $(MUTANTS_DIR)/rvalid_reset_high --expect differ tests/mutants/rvalid_reset_high.patch \
		|| status=1; \
	$(LOCKSTEP) --out $(MUTANTS_DIR)/new_chunk_wrong --expect differ tests/mutants/new_chunk_wrong.patch \
		|| status=1; \
	exit $$status
