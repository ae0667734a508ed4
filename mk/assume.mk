# ASSUMPTIONS OF THE COMMIT ENGINE EQUIVALENCE PROOF, OVER THE BENCH
# The bench is built again with tb/assume/lsc_commit_assume.sv bound into
# lsc_commit, and every run must pass and report no decision that breaks the
# proof's two environment assumptions: the bench's twelve runs, then every test
# again with the seeds of ASSUME_SEEDS. This checks those runs only; it is no
# proof.
ASSUME_DIR      ?= build/tb_assume
ASSUME_SOURCES  := tb/lsc_tb_pkg.sv tb/lsc_tb.sv tb/assume/lsc_commit_assume.sv
ASSUME_TESTS    := workload random mismatch partial errors limits order regs reset model held
ASSUME_SEEDS    ?= $(shell seq 100 129)
ASSUME_CASES    := tests/cases/assume_waiting.sed:"ASSUMPTION FAIL waiting intervals" \
                   tests/cases/assume_decided_end.sed:"ASSUMPTION FAIL decided end"

.PHONY: bench-assume bench-assume-selftest

bench-assume:
	@mkdir -p $(ASSUME_DIR)
	$(MAKE) -s bench-build BENCH_DIR=$(ASSUME_DIR) BENCH_SOURCES="$(ASSUME_SOURCES)" > $(ASSUME_DIR)/build.log 2>&1 \
	  || { tail -20 $(ASSUME_DIR)/build.log; exit 1; }
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); log=$(ASSUME_DIR)/$$name.log; \
	  $(ASSUME_DIR)/Vlsc_tb +verilator+seed+1 $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE' -e '^ASSUMPTION' $$log | tail -1); \
	  line=$$(grep '^ASSUMPTION PASS' $$log); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    echo "bench-assume: $$name: bench run did not pass ($$verdict)"; status=1; \
	  elif grep -q '^ASSUMPTION FAIL' $$log || [ -z "$$line" ]; then \
	    grep '^ASSUMPTION' $$log | head -5; echo "bench-assume: $$name: FAIL"; status=1; \
	  else echo "bench-assume: $$name: $${line#ASSUMPTION PASS }"; fi; \
	done; \
	mkdir -p $(ASSUME_DIR)/seeds; runs=0; bad=0; \
	for test in $(ASSUME_TESTS); do \
	  for seed in $(ASSUME_SEEDS); do \
	    log=$(ASSUME_DIR)/seeds/$$test.$$seed.log; runs=$$((runs + 1)); \
	    $(ASSUME_DIR)/Vlsc_tb +verilator+seed+1 +test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    verdict=$$(grep -v -e '^- ' -e '^FIGURE' -e '^ASSUMPTION' $$log | tail -1); \
	    if [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL\|^ASSUMPTION FAIL' $$log || ! grep -q '^ASSUMPTION PASS' $$log; then \
	      grep '^ASSUMPTION FAIL' $$log | head -3; echo "bench-assume: $$test seed $$seed: FAIL ($$verdict)"; bad=$$((bad + 1)); status=1; \
	    fi; \
	  done; \
	done; \
	decisions=$$(cat $(ASSUME_DIR)/seeds/*.log | sed -n 's/^ASSUMPTION PASS .*: \([0-9]*\) agreed decisions.*/\1/p' | awk '{s += $$1} END {print s + 0}'); \
	full=$$(grep -l '^ASSUMPTION PASS .*at most 4 agreed' $(ASSUME_DIR)/seeds/*.log | wc -l); \
	echo "bench-assume: seeds $(firstword $(ASSUME_SEEDS)) to $(lastword $(ASSUME_SEEDS)) of every test: $$runs runs, $$bad failed, $$decisions agreed decisions, $$full runs with a decision while three agreed intervals waited"; \
	if [ $$status = 0 ]; then echo "PASS bench-assume"; else echo "FAIL bench-assume"; fi; \
	exit $$status

# Each case changes one line of a copy of rtl/ so that the lanes or the compare
# break one assumption, and the monitor must report it in at least one of the
# twelve runs; the seed sweep is left out here.
bench-assume-selftest:
	@status=0; \
	for case in $(ASSUME_CASES); do \
	  file=$${case%%:*}; expect=$${case#*:}; expect=$${expect//\"/}; \
	  name=$$(basename $$file .sed); dir=$(ASSUME_DIR)/cases/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; sed -i -f $$file $$dir/rtl/*.sv; \
	  changed=$$(diff -r rtl $$dir/rtl | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "$$name: $$changed lines changed, expected 1"; status=1; continue; fi; \
	  sources="$$(ls $$dir/rtl/*.sv | grep _pkg.sv | tr '\n' ' ')$$(ls $$dir/rtl/*.sv | grep -v _pkg.sv | tr '\n' ' ')"; \
	  $(MAKE) --no-print-directory bench-assume ASSUME_DIR=$$dir/tb RTL_SOURCES="$$sources" ASSUME_SEEDS= > $$dir/run.log 2>&1; \
	  caught=$$(grep -l "^$$expect" $$dir/tb/*.log 2>/dev/null | wc -l); \
	  if [ "$$caught" = 0 ]; then echo "bench-assume-selftest: $$name not caught"; status=1; \
	  else echo "bench-assume-selftest: $$name caught in $$caught runs"; fi; \
	done; \
	exit $$status
