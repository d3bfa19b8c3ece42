# CHANGE MUTANTS OF RELEASE 3.2'S FUNCTION
# Each mutant in CHANGE_MUTANTS is written into a copy of its file of main's RTL and run on main's bench at
# the 1.0625 GHz grade's period, one simulation a run, until a run fails. The target passes only if the
# unmutated RTL passes every run and every mutant fails one. The list's texts are those of release 3.2's
# change (coherence code 3 allows no candidate, ID 0x52534C03), now in main's RTL, so a change there may
# need the list changed too.
CHANGE_MUTANTS ?= tests/change/change_mutants.toml
CHANGE_MUTANTS_DIR ?= build/change_mutants
CHANGE_MUTANTS_OUT ?= $(CHANGE_MUTANTS_DIR)/run
CHANGE_MUTANTS_JOBS ?= 2
CHANGE_MUTANTS_PERIOD_NS ?= 0.941

.PHONY: change-mutants change-mutants-selftest change-mutant-run

change-mutants:
	python3 tests/change/change_mutants.py --src . --list $(CHANGE_MUTANTS) \
	  --out $(CHANGE_MUTANTS_OUT) --jobs $(CHANGE_MUTANTS_JOBS) --period-ns $(CHANGE_MUTANTS_PERIOD_NS) \
	  --first test=reserved --make "$(MAKE)"

# A list holding a mutant that changes nothing must fail the check, with that mutant as the survivor.
CHANGE_MUTANTS_SELFTEST_LOG = $(CHANGE_MUTANTS_DIR)/selftest.log

change-mutants-selftest:
	@mkdir -p $(CHANGE_MUTANTS_DIR)
	@! $(MAKE) --no-print-directory change-mutants CHANGE_MUTANTS=tests/change/noop_mutant.toml \
	  CHANGE_MUTANTS_OUT=$(CHANGE_MUTANTS_DIR)/selftest > $(CHANGE_MUTANTS_SELFTEST_LOG) 2>&1 \
	  || { echo "change-mutants-selftest FAIL: the list with a no-op mutant passed"; exit 1; }
	@grep -E '^(original|mutant|CHANGE MUTANTS)' $(CHANGE_MUTANTS_SELFTEST_LOG)
	@grep -q '^mutant code3_written_in_binary: SURVIVED' $(CHANGE_MUTANTS_SELFTEST_LOG) \
	  && grep -q '^CHANGE MUTANTS FAIL: 1 of 2 mutants killed' $(CHANGE_MUTANTS_SELFTEST_LOG) \
	  || { echo "change-mutants-selftest FAIL: the check failed for another reason"; exit 1; }
	@echo "change-mutants-selftest PASS: the no-op mutant survived and failed the check"

# One simulation of the bench, called by the mutant script
change-mutant-run:
	@test -n "$(CHANGE_MUTANT_FILES)" -a -n "$(CHANGE_MUTANT_LOG)" || { echo "give CHANGE_MUTANT_FILES and CHANGE_MUTANT_LOG"; exit 2; }
	@$(call simulate,$(CHANGE_MUTANT_FILES) $(CHANGE_MUTANT_ARGS),boldo_rsel_tb) > $(CHANGE_MUTANT_LOG) 2>&1
