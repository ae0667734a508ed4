FLOW_HOME ?= /opt/orfs/flow
LSC_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk
LSC_BUILD = build/lsc

# A variant keeps its own results, logs and reports under build/lsc, so a trial
# run never overwrites the base run. Base links sit at the top of build/lsc,
# where sign-off reads them; other variants link from a folder of their own.
FLOW_VARIANT ?= base
export FLOW_VARIANT
LSC_RESULTS = $(CURDIR)/$(LSC_BUILD)/results/ihp-sg13g2/lsc/$(FLOW_VARIANT)
LSC_REPORTS = $(CURDIR)/$(LSC_BUILD)/reports/ihp-sg13g2/lsc/$(FLOW_VARIANT)
LSC_LINKS = $(LSC_BUILD)$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))
LSC_LINK = mkdir -p $(LSC_LINKS) && ln -sf
LSC_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk

.PHONY: synth floorplan place cts route final repair final-links check-floorplan check-floorplan-selftest

# STAGES
# Each stage reruns from the database that the previous stage saved under
# build/lsc, which is built first if it is missing. Only a missing database is
# built again here, never one that is merely older than its sources, since
# file dates change whenever the checkout is laid anew; make signoff decides by
# content which stages to build again (scripts/stage.sh).
synth:
	$(LSC_ORFS) synth
	$(LSC_LINK) $(LSC_RESULTS)/1_2_yosys.v $(LSC_LINKS)/synth.v

floorplan:
	test -f $(LSC_RESULTS)/1_synth.odb || $(LSC_ORFS) $(LSC_RESULTS)/1_synth.odb
	$(LSC_ORFS) do-floorplan
	$(LSC_LINK) $(LSC_RESULTS)/2_floorplan.odb $(LSC_LINKS)/floorplan.odb

place:
	test -f $(LSC_RESULTS)/2_floorplan.odb -a -f $(LSC_RESULTS)/2_floorplan.sdc || $(LSC_ORFS) $(LSC_RESULTS)/2_floorplan.odb $(LSC_RESULTS)/2_floorplan.sdc
	$(LSC_ORFS) do-place
	$(LSC_LINK) $(LSC_RESULTS)/3_place.odb $(LSC_LINKS)/placed.odb

cts:
	test -f $(LSC_RESULTS)/3_place.odb -a -f $(LSC_RESULTS)/3_place.sdc || $(LSC_ORFS) $(LSC_RESULTS)/3_place.odb $(LSC_RESULTS)/3_place.sdc
	$(LSC_ORFS) do-cts
	$(LSC_LINK) $(LSC_RESULTS)/4_cts.odb $(LSC_LINKS)/cts.odb

route:
	test -f $(LSC_RESULTS)/4_cts.odb -a -f $(LSC_RESULTS)/4_cts.sdc || $(LSC_ORFS) $(LSC_RESULTS)/4_cts.odb $(LSC_RESULTS)/4_cts.sdc
	$(LSC_ORFS) do-route
	$(LSC_LINK) $(LSC_RESULTS)/5_route.odb $(LSC_LINKS)/routed.odb

final:
	test -f $(LSC_RESULTS)/5_route.odb -a -f $(LSC_RESULTS)/5_route.sdc || $(LSC_ORFS) $(LSC_RESULTS)/5_route.odb $(LSC_RESULTS)/5_route.sdc
	$(LSC_ORFS) do-finish do-gds
	$(LSC_LINK) $(LSC_RESULTS)/6_final.odb $(LSC_LINKS)/final.odb
	$(LSC_LINK) $(LSC_RESULTS)/6_final.gds $(LSC_LINKS)/final.gds

# ROUTED REPAIR
# Slew, capacitance, setup and hold are repaired on the final layout with
# parasitics extracted from it, into a variant of its own (the name with
# _repair), and the final links then point at its database and GDS. Each round
# starts from the routed and extracted result of the one before. The second
# round mends: slew and capacitance on the nets that the first round's antenna
# diodes loaded, and setup and hold only at endpoints near their limits. In
# run r16 a second round that repaired every net rerouted 2,150 nets and took
# setup from -0.0002 to -0.064 ns at sign-off.
LSC_REPAIR_VARIANT = $(FLOW_VARIANT)_repair
LSC_REPAIR_RESULTS = $(CURDIR)/$(LSC_BUILD)/results/ihp-sg13g2/lsc/$(LSC_REPAIR_VARIANT)
LSC_REPAIR_LOGS = $(CURDIR)/$(LSC_BUILD)/logs/ihp-sg13g2/lsc/$(LSC_REPAIR_VARIANT)
LSC_REPAIR_ROUNDS = 1 2

repair:
	@test -f $(LSC_RESULTS)/6_final.odb || { echo "repair: no final layout in $(LSC_RESULTS)"; exit 1; }
	mkdir -p $(LSC_REPAIR_RESULTS) $(LSC_REPAIR_LOGS)
	set -o pipefail; LSC_DB=$(LSC_RESULTS)/6_final.odb LSC_SPEF=$(LSC_REPAIR_RESULTS)/final \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/extract.tcl 2>&1 | tee $(LSC_REPAIR_LOGS)/6_0_extract.log
	set -o pipefail; db=$(LSC_RESULTS)/6_final.odb; spef=$(LSC_REPAIR_RESULTS)/final; \
	for round in $(LSC_REPAIR_ROUNDS); do \
	  out=$(LSC_REPAIR_RESULTS)/round$$round; mkdir -p $$out; \
	  design_only=$$([ $$round = 1 ] || echo LSC_REPAIR_DESIGN_ONLY=1); \
	  env $$design_only LSC_ROOT=$(CURDIR) LSC_DB=$$db LSC_SPEF=$$spef LSC_OUT=$$out \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/route_repair.tcl 2>&1 \
	    | tee $(LSC_REPAIR_LOGS)/6_0_route_repair_$$round.log || exit 1; \
	  db=$$out/6_1_fill.odb; spef=$$out/after; \
	done; \
	cp $$db $(LSC_REPAIR_RESULTS)/6_1_fill.odb; cp $${db%.odb}.sdc $(LSC_REPAIR_RESULTS)/6_1_fill.sdc
	$(LSC_ORFS) FLOW_VARIANT=$(LSC_REPAIR_VARIANT) do-6_report do-gds
	$(LSC_LINK) $(LSC_REPAIR_RESULTS)/6_final.odb $(LSC_LINKS)/final.odb
	$(LSC_LINK) $(LSC_REPAIR_RESULTS)/6_final.gds $(LSC_LINKS)/final.gds

# The links that sign-off reads, made again after a make signoff that kept
# some stages: the synthesis netlist, and the repaired final layout.
final-links:
	$(LSC_LINK) $(LSC_RESULTS)/1_2_yosys.v $(LSC_LINKS)/synth.v
	$(LSC_LINK) $(LSC_REPAIR_RESULTS)/6_final.odb $(LSC_LINKS)/final.odb
	$(LSC_LINK) $(LSC_REPAIR_RESULTS)/6_final.gds $(LSC_LINKS)/final.gds

# FLOORPLAN CHECK
check-floorplan:
	$(LSC_CHECK) --db $(LSC_RESULTS)/3_place.odb

# The case holds one core A port on the south edge; the check must name it.
check-floorplan-selftest:
	@mkdir -p $(LSC_BUILD)
	@if $(LSC_CHECK) --def tests/cases/wrong_pin_side.def --only pins > $(LSC_BUILD)/check_floorplan_selftest.log 2>&1; then \
	  cat $(LSC_BUILD)/check_floorplan_selftest.log; echo "check-floorplan-selftest: a port on the wrong edge passed"; exit 1; \
	elif grep -q "a_ld_valid.*south" $(LSC_BUILD)/check_floorplan_selftest.log; then \
	  grep "FAIL" $(LSC_BUILD)/check_floorplan_selftest.log; echo "check-floorplan-selftest: caught"; \
	else \
	  cat $(LSC_BUILD)/check_floorplan_selftest.log; echo "check-floorplan-selftest: failed for another reason"; exit 1; \
	fi
