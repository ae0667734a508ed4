.PHONY: eco eco-links eco-counts eco-counts-selftest eco-figures revb-limits revb-limits-check revb-limits-selftest

# REVISION B
# The hold and transition ECO starts from the base revision's final layout and
# sign-off's extraction of it, so it runs after the base sign-off. Each mode is
# repaired in a session of its own, then the changed nets are routed. A
# mending round (eco/mend.tcl) then reads the flow's extraction of that result
# and repairs what it shows, and the nets that it changes are routed again.
# The flow's final report and GDS are written into a variant of their own.
LSC_ECO_VARIANT = base_revb
LSC_ECO_RESULTS = $(CURDIR)/$(LSC_BUILD)/results/ihp-sg13g2/lsc/$(LSC_ECO_VARIANT)
LSC_ECO_LOGS = $(CURDIR)/$(LSC_BUILD)/logs/ihp-sg13g2/lsc/$(LSC_ECO_VARIANT)
LSC_ECO_REPORTS = $(CURDIR)/$(LSC_BUILD)/reports/ihp-sg13g2/lsc/$(LSC_ECO_VARIANT)
LSC_ECO_WORK = $(LSC_ECO_RESULTS)/eco
LSC_ECO_MEND = $(LSC_ECO_WORK)/mend
LSC_ECO_EXCEPT = signoff/lsc_revb.toml
LSC_ECO_LINKS = $(LSC_BUILD)/$(LSC_ECO_VARIANT)
LSC_ECO_BASE_DB ?= $(LSC_BUILD)/final.odb
LSC_ECO_BASE_SPEF ?= build/signoff/lsc/parasitics
LSC_ECO_MODES = func shift
LSC_ECO_LIMIT = 0.08
# The mending round's own transition target, below revision B's 0.8 ns.
LSC_ECO_SLEW_TARGET = 0.76

eco:
	@for file in $(LSC_ECO_BASE_DB) $(LSC_ECO_BASE_SPEF)/slow_1p08V_125C.spef $(LSC_ECO_BASE_SPEF)/fast_1p32V_m40C.spef; do \
	  test -f $$file || { echo "eco: $$file not found"; exit 1; }; \
	done
	rm -rf $(LSC_ECO_WORK) && mkdir -p $(LSC_ECO_WORK) $(LSC_ECO_LOGS) $(LSC_ECO_REPORTS)
	set -o pipefail; db=$(abspath $(LSC_ECO_BASE_DB)); \
	for mode in $(LSC_ECO_MODES); do \
	  LSC_ROOT=$(CURDIR) ECO_MODE=$$mode ECO_DB=$$db ECO_SPEF=$(abspath $(LSC_ECO_BASE_SPEF)) \
	  ECO_BASE_CELLS=$(LSC_ECO_WORK)/base_cells.txt ECO_OUT=$(LSC_ECO_WORK) \
	    openroad -exit -no_init -threads $(NUM_CORES) eco/revb.tcl 2>&1 | tee $(LSC_ECO_LOGS)/6_0_revb_$$mode.log || exit 1; \
	  db=$(LSC_ECO_WORK)/revb_$$mode.odb; \
	done; \
	LSC_ROOT=$(CURDIR) ECO_DB=$$db ECO_BASE_CELLS=$(LSC_ECO_WORK)/base_cells.txt ECO_OUT=$(LSC_ECO_WORK) \
	  openroad -exit -no_init -threads $(NUM_CORES) eco/route.tcl 2>&1 | tee $(LSC_ECO_LOGS)/6_0_revb_route.log
	set -o pipefail; LSC_DB=$(LSC_ECO_WORK)/6_1_fill.odb LSC_SPEF=$(LSC_ECO_WORK)/routed \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/extract.tcl 2>&1 | tee $(LSC_ECO_LOGS)/6_0_revb_extract_routed.log
	mkdir -p $(LSC_ECO_MEND)
	set -o pipefail; db=$(LSC_ECO_WORK)/6_1_fill.odb; \
	for mode in $(LSC_ECO_MODES); do \
	  LSC_ROOT=$(CURDIR) ECO_MODE=$$mode ECO_DB=$$db ECO_SPEF=$(LSC_ECO_WORK)/routed ECO_SLEW_TARGET=$(LSC_ECO_SLEW_TARGET) \
	  ECO_BASE_CELLS=$(LSC_ECO_WORK)/base_cells.txt ECO_MEND_CELLS=$(LSC_ECO_MEND)/mend_cells.txt ECO_OUT=$(LSC_ECO_MEND) \
	    openroad -exit -no_init -threads $(NUM_CORES) eco/mend.tcl 2>&1 | tee $(LSC_ECO_LOGS)/6_0_revb_mend_$$mode.log || exit 1; \
	  db=$(LSC_ECO_MEND)/mend_$$mode.odb; \
	done; \
	LSC_ROOT=$(CURDIR) ECO_DB=$$db ECO_BASE_CELLS=$(LSC_ECO_MEND)/mend_cells.txt ECO_OUT=$(LSC_ECO_MEND) \
	  openroad -exit -no_init -threads $(NUM_CORES) eco/route.tcl 2>&1 | tee $(LSC_ECO_LOGS)/6_0_revb_mend_route.log
	cp $(LSC_ECO_MEND)/6_1_fill.odb $(LSC_ECO_MEND)/6_1_fill.sdc $(LSC_ECO_RESULTS)/
	$(LSC_ORFS) FLOW_VARIANT=$(LSC_ECO_VARIANT) do-6_report do-gds
	$(MAKE) --no-print-directory eco-links
	$(MAKE) --no-print-directory eco-counts

eco-links:
	mkdir -p $(LSC_ECO_LINKS)
	ln -sf $(LSC_ECO_RESULTS)/6_final.odb $(LSC_ECO_LINKS)/final.odb
	ln -sf $(LSC_ECO_RESULTS)/6_final.gds $(LSC_ECO_LINKS)/final.gds

# ECO SIZE
# Cells added or resized, against the base layout's cell count, fill left out.
# The cells that the ECO moved or removed are written under [frozen] except in
# revision B's sign-off configuration; at the commit that ran the ECO the
# committed list is the one that it writes.
eco-counts:
	@mkdir -p $(LSC_ECO_REPORTS)
	set -o pipefail; python3 scripts/eco_counts.py --base $(LSC_ECO_BASE_DB) --eco $(LSC_ECO_RESULTS)/6_final.odb \
	  --limit $(LSC_ECO_LIMIT) --write-except $(LSC_ECO_EXCEPT) --map $(LSC_ECO_REPORTS)/eco_changes.png | tee $(LSC_ECO_REPORTS)/eco_counts.rpt

# The case adds 9% of the base layout's cell count as new buffers.
eco-counts-selftest:
	@mkdir -p $(LSC_BUILD)
	@LSC_DB=$(abspath $(LSC_ECO_BASE_DB)) LSC_BAD_DB=$(CURDIR)/$(LSC_BUILD)/eco_overgrown.odb LSC_SHARE=0.09 \
	  openroad -no_init -no_splash -python -exit tests/cases/eco_overgrown.py > $(LSC_BUILD)/eco_counts_case.log 2>&1 \
	  || { tail -20 $(LSC_BUILD)/eco_counts_case.log; echo "eco-counts-selftest: the case was not written"; exit 1; }
	@python3 scripts/eco_counts.py --base $(LSC_ECO_BASE_DB) --eco $(LSC_BUILD)/eco_overgrown.odb --limit $(LSC_ECO_LIMIT) \
	  > $(LSC_BUILD)/eco_counts_selftest.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL .* added or resized" $(LSC_BUILD)/eco_counts_selftest.log; then \
	  grep "^FAIL" $(LSC_BUILD)/eco_counts_selftest.log; echo "eco-counts-selftest: caught"; \
	else \
	  cat $(LSC_BUILD)/eco_counts_selftest.log; echo "eco-counts-selftest: exit $$status, the overgrown ECO was not caught"; exit 1; \
	fi

# BEFORE AND AFTER
# Setup, hold with 60 ps and nets over 0.8 ns, each mode at the slow and fast
# corners. The base layout is read with sign-off's extraction. The ECO's
# layout has none until its own sign-off run, so it is read with the flow's
# (flow/extract.tcl), scaled per corner as sign-off scales its own.
eco-figures:
	@mkdir -p $(LSC_ECO_REPORTS)
	set -o pipefail; python3 eco/figures.py --db $(LSC_ECO_BASE_DB) \
	  --slow $(LSC_ECO_BASE_SPEF)/slow_1p08V_125C.spef --fast $(LSC_ECO_BASE_SPEF)/fast_1p32V_m40C.spef \
	  | tee $(LSC_ECO_REPORTS)/figures_before.rpt
	set -o pipefail; LSC_DB=$(LSC_ECO_RESULTS)/6_final.odb LSC_SPEF=$(LSC_ECO_REPORTS)/revb \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/extract.tcl 2>&1 | tee $(LSC_ECO_LOGS)/6_0_revb_extract.log
	set -o pipefail; python3 eco/figures.py --db $(LSC_ECO_RESULTS)/6_final.odb --check \
	  --slow $(LSC_ECO_REPORTS)/revb_slow.spef --fast $(LSC_ECO_REPORTS)/revb_fast.spef \
	  | tee $(LSC_ECO_REPORTS)/figures_after.rpt

# REVISION B LIMITS
# signoff/lsc_revb.limits.toml is generated from the base revision's limits
# with the two revision B targets, 60 ps of hold uncertainty on every clock and
# 0.8 ns of transition, and committed. revb-limits writes it; revb-limits-check
# writes it again into the build folder and fails on any difference from the
# committed file.
LSC_REVB_LIMITS_BASE = signoff/lsc.limits.toml
LSC_REVB_LIMITS = signoff/lsc_revb.limits.toml
LSC_REVB_LIMITS_DIR = $(LSC_BUILD)/revb_limits

revb-limits:
	python3 scripts/revb_limits.py $(LSC_REVB_LIMITS_BASE) $(LSC_REVB_LIMITS)

revb-limits-check:
	@mkdir -p $(LSC_REVB_LIMITS_DIR)
	python3 scripts/revb_limits.py $(LSC_REVB_LIMITS_BASE) $(LSC_REVB_LIMITS_DIR)/lsc_revb.limits.toml
	@if cmp -s $(LSC_REVB_LIMITS_DIR)/lsc_revb.limits.toml $(LSC_REVB_LIMITS); then \
	  echo "PASS revb-limits-check: $(LSC_REVB_LIMITS) is what make revb-limits writes"; \
	else \
	  diff $(LSC_REVB_LIMITS) $(LSC_REVB_LIMITS_DIR)/lsc_revb.limits.toml; \
	  echo "FAIL revb-limits-check: $(LSC_REVB_LIMITS) differs from what make revb-limits writes"; exit 1; \
	fi

# Two bad inputs: base limits with another clock period, against which the
# committed file must differ, and base limits whose hold uncertainty is
# already 0.06 ns, which the generator must refuse.
revb-limits-selftest:
	@mkdir -p $(LSC_REVB_LIMITS_DIR)/case
	@sed 's/^period_ns = 7.518$$/period_ns = 7.6/' $(LSC_REVB_LIMITS_BASE) > $(LSC_REVB_LIMITS_DIR)/case/period.toml
	@sed 's/^uncertainty_ns = \[0.04,/uncertainty_ns = [0.06,/' $(LSC_REVB_LIMITS_BASE) > $(LSC_REVB_LIMITS_DIR)/case/hold.toml
	@! cmp -s $(LSC_REVB_LIMITS_BASE) $(LSC_REVB_LIMITS_DIR)/case/period.toml || { echo "revb-limits-selftest: the period case is not a change"; exit 1; }
	@! cmp -s $(LSC_REVB_LIMITS_BASE) $(LSC_REVB_LIMITS_DIR)/case/hold.toml || { echo "revb-limits-selftest: the hold case is not a change"; exit 1; }
	@if $(MAKE) --no-print-directory revb-limits-check LSC_REVB_LIMITS_BASE=$(LSC_REVB_LIMITS_DIR)/case/period.toml \
	    LSC_REVB_LIMITS_DIR=$(LSC_REVB_LIMITS_DIR)/case/period > $(LSC_REVB_LIMITS_DIR)/case/period.log 2>&1; then \
	  cat $(LSC_REVB_LIMITS_DIR)/case/period.log; echo "revb-limits-selftest: period case not caught"; exit 1; \
	fi
	@grep -q "^FAIL revb-limits-check" $(LSC_REVB_LIMITS_DIR)/case/period.log && echo "revb-limits-selftest: period case caught"
	@if python3 scripts/revb_limits.py $(LSC_REVB_LIMITS_DIR)/case/hold.toml $(LSC_REVB_LIMITS_DIR)/case/hold_out.toml > $(LSC_REVB_LIMITS_DIR)/case/hold.log 2>&1; then \
	  cat $(LSC_REVB_LIMITS_DIR)/case/hold.log; echo "revb-limits-selftest: hold case not caught"; exit 1; \
	fi
	@grep -q "^revb_limits: FAIL: clock clk: base hold uncertainty 0.06" $(LSC_REVB_LIMITS_DIR)/case/hold.log && echo "revb-limits-selftest: hold case caught"
