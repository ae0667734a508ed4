.PHONY: views views-revb signoff power-sources

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode.
# The timing models are written from the functional SDC without its driving
# cells, which would otherwise be counted into every arc of the model.
LSC_VIEWS = $(LSC_BUILD)/views
LSC_VIEW_EXTRA_SDC =
LSC_VIEW_LIMITS = signoff/lsc.limits.toml

views:
	@test -f $(LSC_FINAL_DB) -a -f $(LSC_FINAL_SPEF) -a -f $(LSC_FINAL_GDS) || { echo "views: no final layout in $(LSC_RESULTS)"; exit 1; }
	rm -rf $(LSC_VIEWS) && mkdir -p $(LSC_VIEWS)
	cat constraints/clocks_func.sdc constraints/mode_func.sdc constraints/lsc.sdc constraints/scan.sdc $(LSC_VIEW_EXTRA_SDC) \
	  | grep -v '^set_driving_cell' > $(LSC_VIEWS)/lsc_view.sdc
	for corner in slow typ fast; do \
	  LSC_CORNER=$$corner LSC_DB=$(LSC_FINAL_DB) LSC_SPEF=$(LSC_FINAL_SPEF) LSC_VIEW_SDC=$(LSC_VIEWS)/lsc_view.sdc \
	  LSC_VIEWS=$(LSC_VIEWS) openroad -exit -no_init scripts/write_views.tcl > $(LSC_VIEWS)/write_$$corner.log 2>&1 \
	  || { tail -20 $(LSC_VIEWS)/write_$$corner.log; exit 1; }; \
	done
	cp $(LSC_FINAL_GDS) $(LSC_VIEWS)/lsc.gds
	cp $(LSC_FINAL_SPEF) $(LSC_VIEWS)/lsc.spef
	for mode in func shift; do \
	  cat constraints/clocks_$$mode.sdc constraints/mode_$$mode.sdc constraints/lsc.sdc constraints/scan.sdc $(LSC_VIEW_EXTRA_SDC) \
	    > $(LSC_VIEWS)/lsc_$$mode.sdc; \
	done
	cp $(LSC_VIEW_LIMITS) $(LSC_VIEWS)/
	ls -l $(LSC_VIEWS)

# Revision B's views come from the ECO's layout, with its own constraints
# after the base ones, its own limits and its configuration.
views-revb:
	$(MAKE) --no-print-directory views FLOW_VARIANT=base_revb LSC_VIEWS=$(LSC_BUILD)/views_revb \
	  LSC_VIEW_EXTRA_SDC=constraints/revb.sdc LSC_VIEW_LIMITS="signoff/lsc_revb.limits.toml signoff/lsc_revb.toml"

# WHOLE SIGN-OFF
# The flow is rebuilt stage by stage into build/lsc and repaired on the routed
# layout, then the project's own checks run on the repaired layout, then the
# sign-off command. Revision B follows on that layout and sign-off's
# extraction of it: the ECO, its views, its own checks and its sign-off. An
# own check that fails must stand in signoff/pending under its target name,
# or make signoff fails. Both sign-off runs write their figures to
# runs/signoff.csv, which is committed with the run's record.
LSC_OWN_CHECKS = check-clock check-tm2 check-final revb-figures scan-sim xsim checks-selftest scan-sim-selftest xsim-selftest
LSC_REVB_CHECKS = revb-limits-check eco-counts eco-counts-selftest eco-figures check-clock check-tm2 check-final scan-sim

LSC_SIGNOFF_CHECK_ARGS = FLOW_VARIANT=base_repair \
  LSC_SCAN_NETLIST=$(CURDIR)/$(LSC_BUILD)/results/ihp-sg13g2/lsc/base_repair/6_final.v \
  LSC_SCAN_CHAINS=$(CURDIR)/$(LSC_BUILD)/reports/ihp-sg13g2/lsc/base/scan_chains.rpt
LSC_REVB_CHECK_ARGS = FLOW_VARIANT=base_revb \
  LSC_SCAN_NETLIST=$(CURDIR)/$(LSC_BUILD)/results/ihp-sg13g2/lsc/base_revb/6_final.v \
  LSC_SCAN_CHAINS=$(CURDIR)/$(LSC_BUILD)/reports/ihp-sg13g2/lsc/base/scan_chains.rpt

signoff:
	$(MAKE) --no-print-directory synth floorplan place cts route final repair FLOW_VARIANT=base
	$(MAKE) --no-print-directory views FLOW_VARIANT=base_repair
	@failed=""; \
	for check in $(LSC_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(LSC_SIGNOFF_CHECK_ARGS) || failed="$$failed $$check"; \
	done; \
	signoff run signoff/lsc.toml --record -j $(NUM_CORES); status=$$?; \
	if $(MAKE) --no-print-directory eco views-revb; then \
	  for check in $(LSC_REVB_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(LSC_REVB_CHECK_ARGS) || failed="$$failed $$check"; \
	  done; \
	  signoff run signoff/lsc_revb.toml --record -j $(NUM_CORES) || status=1; \
	else \
	  echo "revision B: the ECO did not complete"; status=1; \
	fi; \
	for check in $$failed; do \
	  if grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null; then \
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
