# TESTBENCH AND REFERENCE MODEL

PDK_ROOT    ?= /opt/pdk
PYTHON      ?= python3
VERILATOR   ?= verilator
BENCH_DIR   ?= build/tb
BENCH_JOBS  ?= 4
PERIOD_NS   ?= 7.518

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

RTL_SOURCES   := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_SOURCES := tb/lsc_tb_pkg.sv tb/lsc_tb.sv
MACRO_MODELS  := $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Runs by log name, with their plusargs
BENCH_RUNS := workload:+test=workload+seed=1 \
              random1:+test=random+seed=11 \
              random2:+test=random+seed=12 \
              mismatch:+test=mismatch+seed=3 \
              partial:+test=partial+seed=4 \
              errors:+test=errors+seed=5 \
              limits:+test=limits+seed=6 \
              order:+test=order+seed=7 \
              regs:+test=regs+seed=8 \
              reset:+test=reset+seed=9 \
              model:+test=model+seed=10 \
              held:+test=held+seed=13

BENCH_BINARY := $(BENCH_DIR)/Vlsc_tb

.PHONY: bench bench-build model-check

# Same Verilator settings as the sign-off bench check, with -O1 for the C++
$(BENCH_BINARY): $(RTL_SOURCES) $(BENCH_SOURCES)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -DFUNCTIONAL --top-module lsc_tb \
	  -j $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir $(BENCH_DIR) -o Vlsc_tb \
	  $(BENCH_SOURCES) $(RTL_SOURCES) $(MACRO_MODELS) $(CELL_MODELS)

bench-build: $(BENCH_BINARY)

# Every run must end on BENCH PASS; all runs are tried before the target fails.
bench: $(BENCH_BINARY)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +verilator+seed+1 $$args +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$name.log | tail -1); \
	  printf '%-10s %-28s %6.1f s  %s\n' $$name "$$args" $$(awk "BEGIN { print $$end - $$start }") "$${last:-no verdict}"; \
	  grep '^FIGURE' $(BENCH_DIR)/$$name.log || true; \
	  grep -v -e '^- ' -e '^FIGURE' $(BENCH_DIR)/$$name.log | tail -1 | grep -qx 'BENCH PASS' || status=1; \
	  grep -q '^BENCH FAIL' $(BENCH_DIR)/$$name.log && status=1; \
	done; \
	exit $$status

model-check:
	$(PYTHON) model/lsc_model.py selftest
	! $(PYTHON) model/lsc_model.py selftest --wrong > /dev/null
	$(PYTHON) model/lsc_model.py check --seed 1

# MODEL AGAINST THE BENCH'S OWN TRAFFIC
# The runs without error injection, whose outcomes the Python model decides in full.
TRACE_DIR  ?= $(BENCH_DIR)/trace
TRACE_RUNS := workload random1 random2 mismatch partial limits order reset model held

.PHONY: model-trace model-trace-selftest bench-mutants

model-trace: $(BENCH_BINARY)
	@mkdir -p $(TRACE_DIR); status=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; \
	  case " $(TRACE_RUNS) " in *" $$name "*) ;; *) continue ;; esac; \
	  args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  $(BENCH_BINARY) +verilator+seed+1 $$args +period_ns=$(PERIOD_NS) +trace > $(TRACE_DIR)/$$name.log 2>&1; \
	  grep -qx 'BENCH PASS' $(TRACE_DIR)/$$name.log || { echo "$$name: bench run did not pass"; status=1; }; \
	  sed -n 's/^TRACE //p' $(TRACE_DIR)/$$name.log > $(TRACE_DIR)/$$name.trace; \
	  $(PYTHON) model/lsc_model.py replay $(TRACE_DIR)/$$name.trace || status=1; \
	done; \
	exit $$status

# The cause of one rollback is altered in a copy of a short trace, and the replay must stop there.
model-trace-selftest:
	@mkdir -p $(TRACE_DIR)
	$(PYTHON) model/lsc_model.py replay tests/cases/trace_short.txt
	! $(PYTHON) model/lsc_model.py replay tests/cases/trace_wrong_cause.txt > $(TRACE_DIR)/selftest.log
	grep -q "trace_wrong_cause.txt:13: cycle 45: rollback with sm_mismatch 1, sm_protocol 0" $(TRACE_DIR)/selftest.log
	@echo "model-trace-selftest: caught"

# CONTROL MUTANTS AS RTL COPIES
# Each tests/cases/mutant_*.sed changes exactly one line of a copy of rtl/, and the bench
# must fail on that copy.
MUTANT_DIR   ?= $(BENCH_DIR)/mutants
MUTANT_CASES := $(sort $(wildcard tests/cases/mutant_*.sed))

bench-mutants:
	@status=0; \
	for case in $(MUTANT_CASES); do \
	  name=$$(basename $$case .sed); dir=$(MUTANT_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; sed -i -f $$case $$dir/rtl/*.sv; \
	  changed=$$(diff -r rtl $$dir/rtl | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "$$name: $$changed lines changed, expected 1"; status=1; continue; fi; \
	  sources="$$(ls $$dir/rtl/*.sv | grep _pkg.sv | tr '\n' ' ')$$(ls $$dir/rtl/*.sv | grep -v _pkg.sv | tr '\n' ' ')"; \
	  if ! $(MAKE) -s bench-build BENCH_DIR=$$dir/tb RTL_SOURCES="$$sources" > $$dir/build.log 2>&1; then \
	    echo "$$name: bench build failed"; status=1; continue; fi; \
	  $(MAKE) -s bench BENCH_DIR=$$dir/tb RTL_SOURCES="$$sources" > $$dir/bench.log 2>&1; \
	  failed=$$(grep -cE 'BENCH FAIL|no verdict' $$dir/bench.log); \
	  if [ "$$failed" = 0 ]; then echo "$$name: survived"; status=1; \
	  else echo "$$name: caught by $$failed of $(words $(BENCH_RUNS)) runs"; fi; \
	done; \
	exit $$status

# PORT RUNS AT BOTH BUFFER DEPTHS
# Each depth has its own build folder, and every run must end on BENCH PASS at both.
PORT_RUNS := lost_load:+test=lost_load+seed=21 \
             stuck_load:+test=stuck_load+seed=22 \
             reset_frame:+test=reset_frame+seed=23 \
             reset_commit:+test=reset_commit+seed=24 \
             short_intervals:+test=short_intervals+seed=25 \
             late_decision:+test=late_decision+seed=26 \
             held_load:+test=held_load+seed=27 \
             late_restart:+test=late_restart+seed=28 \
             error_cycle4:+test=error_cycle4+seed=29 \
             error_behind_hold:+test=error_behind_hold+seed=30 \
             rollback_limit:+test=rollback_limit+seed=31 \
             bank_turns:+test=bank_turns+seed=32 \
             held_marker:+test=held_marker+seed=33 \
             rollback_load:+test=rollback_load+seed=34 \
             aside_load:+test=aside_load+seed=35 \
             second_error:+test=second_error+seed=36 \
             merge_rate:+test=merge_rate+seed=37
PORT_DEPTHS := 40 56

.PHONY: bench-ports bench-ports-build

# The bench may not override the design's parameters, so each depth is built from a copy of
# the RTL whose top default is that depth, with the bench's own depth given through VERILATOR.
# The watch on the TCM bank inputs is bound in here only.
bench-ports-build:
	@for depth in $(PORT_DEPTHS); do \
	  dir=$(BENCH_DIR)/depth$$depth; rm -rf $$dir/rtl; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	  sed -i "s/^  parameter int COAL_DEPTH = [0-9]*$$/  parameter int COAL_DEPTH = $$depth/" $$dir/rtl/lsc.sv; \
	  grep -qx "  parameter int COAL_DEPTH = $$depth" $$dir/rtl/lsc.sv || { echo "COAL_DEPTH not set in $$dir/rtl/lsc.sv"; exit 1; }; \
	  sources="$$(ls $$dir/rtl/*.sv | grep _pkg.sv | tr '\n' ' ')$$(ls $$dir/rtl/*.sv | grep -v _pkg.sv | tr '\n' ' ')"; \
	  $(MAKE) -s bench-build BENCH_DIR=$$dir RTL_SOURCES="$$sources" \
	    BENCH_SOURCES="$(BENCH_SOURCES) tb/ports/lsc_tcm_pin_watch.sv" \
	    VERILATOR="$(VERILATOR) -GCOAL_DEPTH=$$depth" > $$dir/build.log 2>&1 || \
	    { echo "bench build at COAL_DEPTH $$depth failed, see $$dir/build.log"; exit 1; }; \
	done

bench-ports: bench-ports-build
	@status=0; \
	for depth in $(PORT_DEPTHS); do \
	  dir=$(BENCH_DIR)/depth$$depth; \
	  for run in $(PORT_RUNS); do \
	    name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	    start=$$(date +%s.%N); \
	    $$dir/Vlsc_tb +verilator+seed+1 $$args +period_ns=$(PERIOD_NS) > $$dir/$$name.log 2>&1; \
	    end=$$(date +%s.%N); \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $$dir/$$name.log | tail -1); \
	    printf '%-18s %-2s %-36s %6.1f s  %s\n' $$name $$depth "$$args" $$(awk "BEGIN { print $$end - $$start }") "$${last:-no verdict}"; \
	    grep -v -e '^- ' -e '^FIGURE' $$dir/$$name.log | tail -1 | grep -qx 'BENCH PASS' || status=1; \
	    grep -q '^BENCH FAIL' $$dir/$$name.log && status=1; \
	  done; \
	done; \
	exit $$status
