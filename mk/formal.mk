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
