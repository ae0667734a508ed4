# FORMAL PROOFS
# The memories, buffers, commit engine, TCM and register file are cut out and their outputs
# left free, so a proof holds for any value they can give.

PDK_ROOT   ?= /opt/pdk
FORMAL_DIR ?= build/formal
export PDK_ROOT

.PHONY: formal formal-selftest

# Closed-interval queue of both lanes, abc pdr from reset with every other input free
formal:
	rm -rf $(FORMAL_DIR)/queue
	mkdir -p $(FORMAL_DIR)
	cd formal && sby -f -d $(abspath $(FORMAL_DIR))/queue lsc_queue.sby > $(abspath $(FORMAL_DIR))/queue.log 2>&1 || true
	grep -E "summary|DONE" $(FORMAL_DIR)/queue.log
	grep -q "^PASS" $(FORMAL_DIR)/queue/status

# A copy of the RTL without the hold of interval k+2 must fail the same proof.
formal-selftest:
	rm -rf $(FORMAL_DIR)/selftest
	mkdir -p $(FORMAL_DIR)/selftest
	cp -r rtl formal $(FORMAL_DIR)/selftest/
	sed -i -f tests/cases/formal_no_interval_hold.sed $(FORMAL_DIR)/selftest/rtl/lsc_lane.sv
	! diff -q rtl/lsc_lane.sv $(FORMAL_DIR)/selftest/rtl/lsc_lane.sv > /dev/null
	cd $(FORMAL_DIR)/selftest/formal && sby -f -d ../run lsc_queue.sby > ../run.log 2>&1 || true
	grep -q "^FAIL" $(FORMAL_DIR)/selftest/run/status
	grep "failed assertion" $(FORMAL_DIR)/selftest/run.log
	@echo "formal-selftest: caught"

# COMMIT ENGINE EQUIVALENCE
# The commit engine before 9d0e500 is kept as formal/lsc_commit_prev.sv, so the proof
# reads no git history on a clean clone.

.PHONY: formal-commit-prev formal-commit-equiv formal-commit-equiv-selftest

# Engine of the commit before 9d0e500 under its own module name
formal-commit-prev:
	{ echo "// Written by make formal-commit-prev from the commit engine of the commit before 9d0e500 (git show 9d0e500^:rtl/lsc_commit.sv)."; \
	  git show 9d0e500^:rtl/lsc_commit.sv | sed 's/^module lsc_commit (/module lsc_commit_prev (/'; } > formal/lsc_commit_prev.sv
	grep -q "^module lsc_commit_prev (" formal/lsc_commit_prev.sv

COMMIT_EQUIV_TASKS = compare reread occupancy order interval head

# Every task of the proof must pass: the output comparison and the five property groups
formal-commit-equiv:
	rm -rf $(FORMAL_DIR)/commit_equiv
	mkdir -p $(FORMAL_DIR)/commit_equiv
	cd formal && sby -f -j 2 --prefix $(abspath $(FORMAL_DIR))/commit_equiv/lsc_commit_equiv lsc_commit_equiv.sby \
	  > $(abspath $(FORMAL_DIR))/commit_equiv.log 2>&1 || true
	grep -E "summary: successful|DONE" $(FORMAL_DIR)/commit_equiv.log
	for task in $(COMMIT_EQUIV_TASKS); do \
	  grep -q "^PASS" $(FORMAL_DIR)/commit_equiv/lsc_commit_equiv_$$task/status || { echo "formal-commit-equiv: $$task did not pass"; exit 1; }; \
	done

# A copy of the RTL that rereads the log the bad copy came from must fail the same proof.
formal-commit-equiv-selftest:
	rm -rf $(FORMAL_DIR)/commit_equiv_selftest
	mkdir -p $(FORMAL_DIR)/commit_equiv_selftest
	cp -r rtl formal $(FORMAL_DIR)/commit_equiv_selftest/
	sed -i -f tests/cases/commit_equiv_log_choice.sed $(FORMAL_DIR)/commit_equiv_selftest/rtl/lsc_commit.sv
	! diff -q rtl/lsc_commit.sv $(FORMAL_DIR)/commit_equiv_selftest/rtl/lsc_commit.sv > /dev/null
	cd $(FORMAL_DIR)/commit_equiv_selftest/formal && sby -f -j 2 --prefix ../run/lsc_commit_equiv lsc_commit_equiv.sby > ../run.log 2>&1 || true
	grep -q "^FAIL" $(FORMAL_DIR)/commit_equiv_selftest/run/lsc_commit_equiv_reread/status
	grep "failed assertion" $(FORMAL_DIR)/commit_equiv_selftest/run.log
	@echo "formal-commit-equiv-selftest: caught"
