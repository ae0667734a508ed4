.PHONY: eco eco-counts eco-counts-selftest eco-figures revb-sdc revb-sdc-selftest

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
	  LSC_ROOT=$(CURDIR) ECO_MODE=$$mode ECO_DB=$$db ECO_SPEF=$(LSC_ECO_WORK)/routed \
	  ECO_BASE_CELLS=$(LSC_ECO_WORK)/base_cells.txt ECO_MEND_CELLS=$(LSC_ECO_MEND)/mend_cells.txt ECO_OUT=$(LSC_ECO_MEND) \
	    openroad -exit -no_init -threads $(NUM_CORES) eco/mend.tcl 2>&1 | tee $(LSC_ECO_LOGS)/6_0_revb_mend_$$mode.log || exit 1; \
	  db=$(LSC_ECO_MEND)/mend_$$mode.odb; \
	done; \
	LSC_ROOT=$(CURDIR) ECO_DB=$$db ECO_BASE_CELLS=$(LSC_ECO_MEND)/mend_cells.txt ECO_OUT=$(LSC_ECO_MEND) \
	  openroad -exit -no_init -threads $(NUM_CORES) eco/route.tcl 2>&1 | tee $(LSC_ECO_LOGS)/6_0_revb_mend_route.log
	cp $(LSC_ECO_MEND)/6_1_fill.odb $(LSC_ECO_MEND)/6_1_fill.sdc $(LSC_ECO_RESULTS)/
	$(LSC_ORFS) FLOW_VARIANT=$(LSC_ECO_VARIANT) do-6_report do-gds
	mkdir -p $(LSC_ECO_LINKS)
	ln -sf $(LSC_ECO_RESULTS)/6_final.odb $(LSC_ECO_LINKS)/final.odb
	ln -sf $(LSC_ECO_RESULTS)/6_final.gds $(LSC_ECO_LINKS)/final.gds
	$(MAKE) --no-print-directory eco-counts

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

# REVISION B CONSTRAINTS
# Sign-off holds revision B's SDC only to the base revision's hold uncertainty
# and transition, because the locked clock entries bind first, so this check
# stands in: every clock of each mode at 60 ps of hold uncertainty or more, and
# the design and clock paths at 0.8 ns of transition or less.
LSC_REVB_SDC = constraints/revb.sdc
LSC_REVB_MODE_FILES = func=constraints/clocks_func.sdc,constraints/mode_func.sdc,constraints/lsc.sdc,constraints/scan.sdc,$(LSC_REVB_SDC) \
  shift=constraints/clocks_shift.sdc,constraints/mode_shift.sdc,constraints/lsc.sdc,constraints/scan.sdc,$(LSC_REVB_SDC)

revb-sdc:
	python3 scripts/revb_sdc.py $(addprefix --mode ,$(LSC_REVB_MODE_FILES)) --hold 0.06 --max-transition 0.8

# The two cases are the faults of signoff/lsc_revb.toml: the base hold
# uncertainty, and the base transition. Each must fail with its own line.
revb-sdc-selftest:
	@mkdir -p $(LSC_BUILD)/revb_sdc_case
	@sed 's/-hold 0.06/-hold 0.04/' constraints/revb.sdc > $(LSC_BUILD)/revb_sdc_case/hold.sdc
	@sed 's/^set_max_transition 0.8 /set_max_transition 1.2 /' constraints/revb.sdc > $(LSC_BUILD)/revb_sdc_case/slew.sdc
	@for case in hold:"hold uncertainty 0.04 ns" slew:"maximum transition on the design 1.2 ns"; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  $(MAKE) --no-print-directory revb-sdc LSC_REVB_SDC=$(LSC_BUILD)/revb_sdc_case/$$name.sdc > $(LSC_BUILD)/revb_sdc_case/$$name.log 2>&1; \
	  if grep -q "^FAIL .*$$expect" $(LSC_BUILD)/revb_sdc_case/$$name.log && grep -q "^FAIL revision B constraints" $(LSC_BUILD)/revb_sdc_case/$$name.log; then \
	    echo "revb-sdc-selftest: $$name caught"; \
	  else \
	    cat $(LSC_BUILD)/revb_sdc_case/$$name.log; echo "revb-sdc-selftest: $$name not caught"; exit 1; \
	  fi; \
	done
