TB := $(BUILD)/tb
TB_SOURCES := $(filter-out +%,$(shell cat tb/zsc_tb.f)) $(wildcard tb/*.svh)
TB_RUNS := $(shell sed -n 's/^ *"\([a-z0-9_]*\)": *test_[a-z0-9_]*();.*/\1/p' tb/zsc_tb.sv)
TB_SEED ?= 1

# Inlined test tasks make the bench's main process large, so its C++ is built without
# optimization; every run still ends in about a second.
TB_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	--x-initial unique --x-assign unique -MAKEFLAGS 'OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
	--top-module zsc_tb -Itb
TB_POPPY := poppy sim --threads 2 --build-threads 2 -f tb/zsc_tb.f --top zsc_tb

.PHONY: bench bench-fourstate

$(TB)/verilator/Vzsc_tb: tb/zsc_tb.f $(TB_SOURCES)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@$(TB_VERILATOR) --Mdir $(@D) -o Vzsc_tb -f tb/zsc_tb.f > $(TB)/verilator.log 2>&1 || \
		{ grep -m 20 '^%Error' $(TB)/verilator.log; exit 1; }

# $(1) folder of the logs, $(2) command before the plusargs
define tb_runs
	@mkdir -p $(1)
	@failed=0; \
	for run in $(TB_RUNS); do \
		$(2) +test=$$run +seed=$(TB_SEED) +period_ns=1.0 > $(1)/$$run.log 2>&1; \
		if tail -n 8 $(1)/$$run.log | grep -q '^BENCH PASS$$'; then \
			echo "PASS $$run"; \
		else \
			failed=$$((failed + 1)); \
			echo "FAIL $$run: $$(grep -m 1 -E '^(error|%Error|ERROR)' $(1)/$$run.log)"; \
		fi; \
	done; \
	test $$failed -eq 0
endef

bench: $(TB)/verilator/Vzsc_tb
	$(call tb_runs,$(TB)/verilator/runs,$<)

bench-fourstate:
	$(call tb_runs,$(TB)/poppy/runs,$(TB_POPPY))
