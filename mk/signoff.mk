.PHONY: views views-revb signoff signoff-flow power-sources

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF for each corner and the SDC
# of each mode. The slow and fast corners take sign-off's own extraction of the
# layout (LSC_VIEW_PARASITICS), whose capacitance is scaled for the corner, and
# the typical corner takes the flow's extraction at the platform rules. The
# timing models are written from the functional SDC without its driving cells,
# which would otherwise be counted into every arc of the model.
LSC_VIEWS = $(LSC_BUILD)/views
LSC_VIEW_EXTRA_SDC =
LSC_VIEW_LIMITS = signoff/lsc.limits.toml
LSC_VIEW_PARASITICS = build/signoff/lsc/parasitics

views:
	@for file in $(LSC_FINAL_DB) $(LSC_FINAL_SPEF) $(LSC_FINAL_GDS) \
	    $(LSC_VIEW_PARASITICS)/slow_1p08V_125C.spef $(LSC_VIEW_PARASITICS)/fast_1p32V_m40C.spef; do \
	  test -f $$file || { echo "views: $$file not found"; exit 1; }; \
	done
	rm -rf $(LSC_VIEWS) && mkdir -p $(LSC_VIEWS)
	cat constraints/clocks_func.sdc constraints/mode_func.sdc constraints/lsc.sdc constraints/scan.sdc $(LSC_VIEW_EXTRA_SDC) \
	  | grep -v '^set_driving_cell' > $(LSC_VIEWS)/lsc_view.sdc
	for corner in slow typ fast; do \
	  case $$corner in \
	    slow) spef=$(LSC_VIEW_PARASITICS)/slow_1p08V_125C.spef ;; \
	    fast) spef=$(LSC_VIEW_PARASITICS)/fast_1p32V_m40C.spef ;; \
	    *) spef=$(LSC_FINAL_SPEF) ;; \
	  esac; \
	  LSC_CORNER=$$corner LSC_DB=$(LSC_FINAL_DB) LSC_SPEF=$$spef LSC_VIEW_SDC=$(LSC_VIEWS)/lsc_view.sdc \
	  LSC_VIEWS=$(LSC_VIEWS) openroad -exit -no_init scripts/write_views.tcl > $(LSC_VIEWS)/write_$$corner.log 2>&1 \
	  || { tail -20 $(LSC_VIEWS)/write_$$corner.log; exit 1; }; \
	  cp $$spef $(LSC_VIEWS)/lsc_$$corner.spef || exit 1; \
	done
	cp $(LSC_FINAL_GDS) $(LSC_VIEWS)/lsc.gds
	for mode in func shift; do \
	  cat constraints/clocks_$$mode.sdc constraints/mode_$$mode.sdc constraints/lsc.sdc constraints/scan.sdc $(LSC_VIEW_EXTRA_SDC) \
	    > $(LSC_VIEWS)/lsc_$$mode.sdc; \
	done
	cp $(LSC_VIEW_LIMITS) $(LSC_VIEWS)/
	ls -l $(LSC_VIEWS)

# Revision B's views come from the ECO's layout and revision B's sign-off
# extraction, with its own constraints after the base ones, its own limits and
# its configuration.
views-revb:
	$(MAKE) --no-print-directory views FLOW_VARIANT=base_revb LSC_VIEWS=$(LSC_BUILD)/views_revb \
	  LSC_VIEW_PARASITICS=build/signoff/lsc_revb/parasitics \
	  LSC_VIEW_EXTRA_SDC=constraints/revb.sdc LSC_VIEW_LIMITS="signoff/lsc_revb.limits.toml signoff/lsc_revb.toml"

# WHOLE SIGN-OFF
# The flow is rebuilt stage by stage into build/lsc and repaired on the routed
# layout, the views are written from sign-off's extraction of it, and the
# project's own checks run on the repaired layout. Revision B follows on
# that layout and extraction: the ECO, its own checks, its sign-off, and its
# views from that sign-off's extraction. An
# own check that fails must stand in signoff/pending under its exact target
# name as the first field of a row, or make signoff fails. Revision B's own
# checks have names of their own (with -revb), so a row for the base layout
# never forgives revision B's figure. Both sign-off runs write their figures to
# runs/signoff.csv, which is committed with the run's record.
#
# Each stage of the flow, the views, sign-off's extraction for the ECO and the
# ECO itself are stamped with the content of their inputs (scripts/stage.sh),
# and a stage whose inputs are unchanged since it was built is kept. So a
# make signoff that was stopped goes on from the stage that it had not
# finished, in the same build folder at the same commit, whatever the files'
# dates. The own checks and both sign-off runs run every time. The ECO reads
# sign-off's extraction from a run of the parasitics check alone, so the base
# revision's whole sign-off (LSC_SIGNOFF_JOBS threads) and its own checks
# (logs in build/signoff/own_checks) run beside the ECO. Revision B's checks
# wait for the base ones, since both use the same simulation folders.
LSC_OWN_CHECKS = $(LSC_CHECKS) scan-sim xsim $(LSC_CHECK_SELFTESTS) scan-sim-selftest xsim-selftest
LSC_REVB_OWN = check-clock-slew check-clock-skew check-tm2 check-utilization check-hold-buffers check-pins scan-sim
LSC_REVB_CHECKS = revb-limits-check eco-counts eco-counts-selftest eco-figures $(addsuffix -revb,$(LSC_REVB_OWN))

LSC_SIGNOFF_CHECK_ARGS = FLOW_VARIANT=base_close \
  LSC_SCAN_NETLIST=$(CURDIR)/$(LSC_BUILD)/results/ihp-sg13g2/lsc/base_close/6_final.v \
  LSC_SCAN_CHAINS=$(CURDIR)/$(LSC_BUILD)/reports/ihp-sg13g2/lsc/base/scan_chains.rpt
LSC_REVB_CHECK_ARGS = FLOW_VARIANT=base_revb \
  LSC_SCAN_NETLIST=$(CURDIR)/$(LSC_BUILD)/results/ihp-sg13g2/lsc/base_revb/6_final.v \
  LSC_SCAN_CHAINS=$(CURDIR)/$(LSC_BUILD)/reports/ihp-sg13g2/lsc/base/scan_chains.rpt

# REVISION B'S OWN CHECKS
# The base revision's check on the ECO's layout.
.PHONY: $(addsuffix -revb,$(LSC_REVB_OWN))
$(addsuffix -revb,$(LSC_REVB_OWN)): %-revb:
	$(MAKE) --no-print-directory $* $(LSC_REVB_CHECK_ARGS)

LSC_SIGNOFF_JOBS ?= 6
LSC_BASE_DIR = $(CURDIR)/$(LSC_BUILD)/results/ihp-sg13g2/lsc/base
LSC_REPAIRED_DIR = $(CURDIR)/$(LSC_BUILD)/results/ihp-sg13g2/lsc/base_repair
LSC_CLOSED_DIR = $(CURDIR)/$(LSC_BUILD)/results/ihp-sg13g2/lsc/base_close
LSC_REVB_DIR = $(CURDIR)/$(LSC_BUILD)/results/ihp-sg13g2/lsc/base_revb
LSC_PARASITICS = build/signoff/lsc_parasitics
# The closing round's script is read by its own stage alone.
LSC_FLOW_SOURCES = $(filter-out flow/route_close.tcl,$(sort $(wildcard rtl/*.sv flow/* constraints/*.sdc))) design.json mk/flow.mk
# Synthesis, floorplan and placement do not read the hooks of the tree, routing and repair
# stages, so a change there keeps them.
LSC_LATE_HOOKS = flow/pre_cts.tcl flow/post_cts.tcl flow/gate_regroup.tcl flow/pre_global_route.tcl \
  flow/post_global_route.tcl flow/route_repair.tcl
LSC_PLACE_SOURCES = $(filter-out $(LSC_LATE_HOOKS),$(LSC_FLOW_SOURCES))
# The tree stage does not read the hooks of routing and repair either.
LSC_CTS_SOURCES = $(filter-out flow/pre_global_route.tcl flow/post_global_route.tcl flow/route_repair.tcl,$(LSC_FLOW_SOURCES))
LSC_CLOSE_SOURCES = flow/route_close.tcl flow/extract.tcl flow/layer_rc.tcl $(sort $(wildcard constraints/*.sdc)) mk/close.mk
LSC_ECO_SOURCES = $(LSC_FLOW_SOURCES) $(sort $(wildcard eco/*)) mk/eco.mk scripts/eco_counts.py
LSC_VIEW_SOURCES = $(sort $(wildcard constraints/*.sdc)) scripts/write_views.tcl mk/signoff.mk
LSC_STAGE = LSC_STAMP_ENV="openroad $$(openroad -version 2>&1 | head -1); $$(yosys -V); threads $(NUM_CORES)" \
  bash scripts/stage.sh
# Sign-off's extraction depends on the sign-off command's version as well.
LSC_STAGE_SIGNOFF = LSC_STAMP_ENV="openroad $$(openroad -version 2>&1 | head -1); $$(signoff --version); threads $(NUM_CORES)" \
  bash scripts/stage.sh

# The flow's stages of the base revision, in order, each kept while its inputs
# are unchanged. Synthesis starts from no result of its own when it runs.
signoff-flow:
	$(LSC_STAGE) synth $(LSC_BASE_DIR)/1_synth.odb $(LSC_PLACE_SOURCES) -- \
	  bash -c 'rm -f $(LSC_BASE_DIR)/1_* && $(MAKE) --no-print-directory synth FLOW_VARIANT=base'
	$(LSC_STAGE) floorplan $(LSC_BASE_DIR)/2_floorplan.odb $(LSC_PLACE_SOURCES) $(LSC_BASE_DIR)/1_synth.odb -- \
	  $(MAKE) --no-print-directory floorplan FLOW_VARIANT=base
	$(LSC_STAGE) place $(LSC_BASE_DIR)/3_place.odb $(LSC_PLACE_SOURCES) $(LSC_BASE_DIR)/2_floorplan.odb -- \
	  $(MAKE) --no-print-directory place FLOW_VARIANT=base
	$(LSC_STAGE) cts $(LSC_BASE_DIR)/4_cts.odb $(LSC_CTS_SOURCES) $(LSC_BASE_DIR)/3_place.odb -- \
	  $(MAKE) --no-print-directory cts FLOW_VARIANT=base
	$(LSC_STAGE) route $(LSC_BASE_DIR)/5_route.odb $(LSC_FLOW_SOURCES) $(LSC_BASE_DIR)/4_cts.odb -- \
	  $(MAKE) --no-print-directory route FLOW_VARIANT=base
	$(LSC_STAGE) final $(LSC_BASE_DIR)/6_final.gds $(LSC_FLOW_SOURCES) $(LSC_BASE_DIR)/5_route.odb -- \
	  $(MAKE) --no-print-directory final FLOW_VARIANT=base
	$(LSC_STAGE) repair $(LSC_REPAIRED_DIR)/6_final.gds $(LSC_FLOW_SOURCES) $(LSC_BASE_DIR)/6_final.odb -- \
	  $(MAKE) --no-print-directory repair FLOW_VARIANT=base
	$(LSC_STAGE) close $(LSC_CLOSED_DIR)/6_final.gds $(LSC_CLOSE_SOURCES) $(LSC_REPAIRED_DIR)/6_final.odb -- \
	  $(MAKE) --no-print-directory close FLOW_VARIANT=base
	$(MAKE) --no-print-directory final-links close-links FLOW_VARIANT=base

signoff: signoff-flow
	@status=0; revb=1; failed=""; \
	$(LSC_STAGE_SIGNOFF) parasitics $(LSC_PARASITICS)/parasitics/fast_1p32V_m40C.spef \
	  signoff/lsc.toml signoff/lsc.limits.toml $(LSC_CLOSED_DIR)/6_final.odb -- \
	  bash -c 'signoff run signoff/lsc.toml --only parasitics --out $(LSC_PARASITICS) -j $(NUM_CORES) || true' || revb=0; \
	$(LSC_STAGE) views $(LSC_VIEWS)/lsc.limits.toml $(LSC_VIEW_SOURCES) signoff/lsc.limits.toml \
	  $(LSC_CLOSED_DIR)/6_final.odb $(LSC_CLOSED_DIR)/6_final.spef $(LSC_CLOSED_DIR)/6_final.gds \
	  $(LSC_PARASITICS)/parasitics/slow_1p08V_125C.spef $(LSC_PARASITICS)/parasitics/fast_1p32V_m40C.spef -- \
	  $(MAKE) --no-print-directory views FLOW_VARIANT=base_close LSC_VIEW_PARASITICS=$(LSC_PARASITICS)/parasitics \
	  || { echo "views: not written"; status=1; }; \
	mkdir -p build/signoff/own_checks; \
	for check in $(LSC_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(LSC_SIGNOFF_CHECK_ARGS) > build/signoff/own_checks/$$check.log 2>&1 \
	    && echo "own check $$check: passed" || echo "own check $$check: failed"; \
	done > build/signoff/own_checks/summary.txt & own=$$!; \
	mkdir -p build/signoff; \
	signoff run signoff/lsc.toml --record -j $(LSC_SIGNOFF_JOBS) > build/signoff/lsc_run.log 2>&1 & base=$$!; \
	if [ $$revb = 1 ] && $(LSC_STAGE) eco $(LSC_REVB_DIR)/6_final.gds $(LSC_ECO_SOURCES) $(LSC_CLOSED_DIR)/6_final.odb \
	     $(LSC_PARASITICS)/parasitics/slow_1p08V_125C.spef $(LSC_PARASITICS)/parasitics/fast_1p32V_m40C.spef -- \
	     $(MAKE) --no-print-directory eco LSC_ECO_BASE_SPEF=$(LSC_PARASITICS)/parasitics \
	   && $(MAKE) --no-print-directory eco-links; then \
	  wait $$own; \
	  for check in $(LSC_REVB_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(LSC_REVB_CHECK_ARGS) || failed="$$failed $$check"; \
	  done; \
	else \
	  echo "revision B: the ECO did not complete"; revb=0; status=1; \
	fi; \
	wait $$own 2>/dev/null; \
	cat build/signoff/own_checks/summary.txt; \
	failed="$$(sed -n 's/^own check \(.*\): failed$$/\1/p' build/signoff/own_checks/summary.txt) $$failed"; \
	wait $$base || status=1; \
	cat build/signoff/lsc_run.log; \
	if [ $$revb = 1 ]; then \
	  signoff run signoff/lsc_revb.toml --record -j $(NUM_CORES) || status=1; \
	  $(LSC_STAGE) views-revb $(LSC_BUILD)/views_revb/lsc_revb.toml $(LSC_VIEW_SOURCES) signoff/lsc_revb.limits.toml \
	    signoff/lsc_revb.toml $(LSC_REVB_DIR)/6_final.odb $(LSC_REVB_DIR)/6_final.spef $(LSC_REVB_DIR)/6_final.gds \
	    build/signoff/lsc_revb/parasitics/slow_1p08V_125C.spef build/signoff/lsc_revb/parasitics/fast_1p32V_m40C.spef -- \
	    $(MAKE) --no-print-directory views-revb \
	    || { echo "views-revb: not written"; status=1; }; \
	fi; \
	for check in $$failed; do \
	  if awk -v check=$$check '$$1 == check && NF > 1 { found = 1 } END { exit !found }' signoff/pending 2>/dev/null; then \
	    echo "own check $$check failed; listed in signoff/pending"; \
	  else \
	    echo "own check $$check failed and is not listed in signoff/pending"; status=1; \
	  fi; \
	done; \
	exit $$status

# IR-DROP FEED POINTS
# signoff/lsc.power.toml is generated from the floorplan database and
# committed; it is written again whenever the grid or the outline changes.
LSC_TM2_PITCH = 200

power-sources:
	LSC_DB=$(LSC_RESULTS)/2_floorplan.odb LSC_TM2_PITCH=$(LSC_TM2_PITCH) LSC_OUT=signoff/lsc.power.toml \
	  openroad -exit -no_init scripts/power_sources.tcl
