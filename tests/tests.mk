# project tests that the sign-off command does not run

TESTS := build/tests
VERILATOR_FLAGS := --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style
RTL_FILES = $(shell jq -r '.files[]' design.json)
MACRO_MODELS := sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv sim/fakeram7_256x32.sv

.PHONY: test test-model test-fp32-add test-arith-vectors test-latency test-bench-extra

test: test-model test-fp32-add test-arith-vectors test-latency test-bench-extra

test-model:
	python3 tests/test_model.py

# adder lane and BF16 rounding against the vectors of tests/gen_fp32_vectors.py
test-fp32-add:
	@mkdir -p $(TESTS)/fp32_add
	verilator $(VERILATOR_FLAGS) --Mdir $(TESTS)/fp32_add --top-module fp32_add_tb \
	  rtl/rsu_fp32_add.sv rtl/rsu_bf16_round.sv tests/fp32_add_tb.sv -o fp32_add_tb > $(TESTS)/fp32_add/build.log
	$(TESTS)/fp32_add/fp32_add_tb

# the bench's own arithmetic against the reference model's vectors
test-arith-vectors:
	@mkdir -p $(TESTS)/arith_vectors
	verilator $(VERILATOR_FLAGS) --Mdir $(TESTS)/arith_vectors --top-module arith_vectors_tb \
	  tb/rsu_fp_pkg.sv tests/arith_vectors_tb.sv -o arith_vectors_tb > $(TESTS)/arith_vectors/build.log
	$(TESTS)/arith_vectors/arith_vectors_tb

# accept-to-bank-write latency, probed inside the design
test-latency:
	@mkdir -p $(TESTS)/latency
	verilator $(VERILATOR_FLAGS) --Mdir $(TESTS)/latency --top-module latency_tb \
	  tb/rsu_fp_pkg.sv tb/rsu_tb_pkg.sv $(RTL_FILES) $(MACRO_MODELS) tests/models/icg_model.v tests/latency_tb.sv \
	  -o latency_tb > $(TESTS)/latency/build.log
	$(TESTS)/latency/latency_tb

# Bench runs beyond the twelve that the sign-off command allows its bench.
# They stand in signoff/rsu_top.toml as an extra bench for coverage and
# mutants, which don't count them at a release, so they are judged here too.
BENCH_EXTRA := commit_rewrite reg_reset_window drain_room reg_slow_requester

test-bench-extra:
	@mkdir -p $(TESTS)/bench
	verilator $(VERILATOR_FLAGS) --output-split-cfuncs 1000 --output-groups $(NUM_CORES) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(TESTS)/bench --top-module rsu_tb \
	  tb/rsu_fp_pkg.sv tb/rsu_tb_pkg.sv $(RTL_FILES) $(MACRO_MODELS) tests/models/icg_model.v tb/rsu_tb.sv \
	  -o rsu_tb > $(TESTS)/bench/build.log
	for test in $(BENCH_EXTRA); do \
	  $(TESTS)/bench/rsu_tb +test=$$test +period_ns=1 > $(TESTS)/bench/$$test.log || true; \
	  if grep -q "^BENCH PASS" $(TESTS)/bench/$$test.log && ! grep -q "BENCH FAIL\|ERROR" $(TESTS)/bench/$$test.log; then \
	    echo "bench +test=$$test: BENCH PASS"; \
	  else \
	    grep -m 5 "ERROR\|BENCH" $(TESTS)/bench/$$test.log; echo "bench +test=$$test: failed" >&2; exit 1; \
	  fi; \
	done
