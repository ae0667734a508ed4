# ROUTED CLOSING ROUNDS
# Three more rounds on the repaired layout and its extraction, into a variant
# of its own (the name with _close): slew, capacitance, the tree's long wires,
# clock slew at the registers, setup and hold are repaired where they still
# fail (flow/route_close.tcl), and the nets that a round changed are routed
# again. Each round starts from the one before and its extraction, because
# every reroute moves a few paths: in run r35 the one round ended at -0.062 ns
# (13 endpoints), with one macro output over its capacitance limit, and in run
# r36 the second round's reroute left a hold miss of 39 ps at a macro input.
# The final links then point at the last round's database and GDS.
LSC_CLOSE_VARIANT = $(FLOW_VARIANT)_close
LSC_CLOSE_RESULTS = $(CURDIR)/$(LSC_BUILD)/results/ihp-sg13g2/lsc/$(LSC_CLOSE_VARIANT)
LSC_CLOSE_LOGS = $(CURDIR)/$(LSC_BUILD)/logs/ihp-sg13g2/lsc/$(LSC_CLOSE_VARIANT)

.PHONY: close close-links

close:
	@test -f $(LSC_REPAIR_RESULTS)/6_final.odb || { echo "close: no repaired layout in $(LSC_REPAIR_RESULTS)"; exit 1; }
	rm -rf $(LSC_CLOSE_RESULTS) && mkdir -p $(LSC_CLOSE_RESULTS)/first $(LSC_CLOSE_RESULTS)/second $(LSC_CLOSE_LOGS)
	set -o pipefail; LSC_DB=$(LSC_REPAIR_RESULTS)/6_final.odb LSC_SPEF=$(LSC_CLOSE_RESULTS)/repaired \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/extract.tcl 2>&1 | tee $(LSC_CLOSE_LOGS)/6_0_extract.log
	set -o pipefail; LSC_ROOT=$(CURDIR) LSC_DB=$(LSC_REPAIR_RESULTS)/6_final.odb LSC_SPEF=$(LSC_CLOSE_RESULTS)/repaired \
	  LSC_OUT=$(LSC_CLOSE_RESULTS)/first openroad -exit -no_init -threads $(NUM_CORES) flow/route_close.tcl 2>&1 \
	  | tee $(LSC_CLOSE_LOGS)/6_0_route_close.log
	set -o pipefail; LSC_ROOT=$(CURDIR) LSC_DB=$(LSC_CLOSE_RESULTS)/first/6_1_fill.odb LSC_SPEF=$(LSC_CLOSE_RESULTS)/first/after \
	  LSC_OUT=$(LSC_CLOSE_RESULTS)/second openroad -exit -no_init -threads $(NUM_CORES) flow/route_close.tcl 2>&1 \
	  | tee $(LSC_CLOSE_LOGS)/6_0_route_close_second.log
	set -o pipefail; LSC_ROOT=$(CURDIR) LSC_DB=$(LSC_CLOSE_RESULTS)/second/6_1_fill.odb LSC_SPEF=$(LSC_CLOSE_RESULTS)/second/after \
	  LSC_OUT=$(LSC_CLOSE_RESULTS) openroad -exit -no_init -threads $(NUM_CORES) flow/route_close.tcl 2>&1 \
	  | tee $(LSC_CLOSE_LOGS)/6_0_route_close_third.log
	$(LSC_ORFS) FLOW_VARIANT=$(LSC_CLOSE_VARIANT) do-6_report do-gds
	$(MAKE) --no-print-directory close-links

close-links:
	$(LSC_LINK) $(LSC_CLOSE_RESULTS)/6_final.odb $(LSC_LINKS)/final.odb
	$(LSC_LINK) $(LSC_CLOSE_RESULTS)/6_final.gds $(LSC_LINKS)/final.gds
