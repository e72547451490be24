VERIFY := $(BUILD)/verify
VERIFY_RTL ?= rtl
VERIFY_DEPTHS := 6 12
VERIFY_DEPTH_RUNS := wait_queue workload
ECO1_PATCH := eco/eco1/release_term.patch

.PHONY: bench-depths bench-eco1 bench-bank xcheck verify-cases verify-force

verify-force:

# sources, as the top's design description lists them, and the SRAM models
verify_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
VERIFY_RTL_FILES := $(patsubst rtl/%,%,$(call verify_design_files,designs/zsc_top.json) $(sort $(wildcard rtl/macros/*.sv)))
verify_sources = $(sort $(wildcard $(VERIFY_RTL)/*/*)) designs/zsc_top.json scripts/rtl_copy.sh

# Make reads a folder once, before a copy is made in it, so a copy's files are named after
# the source's.
verify_copy_rtl = $(addprefix $(1)/,$(VERIFY_RTL_FILES))

# the bench's own files and runs
VERIFY_BENCH_SOURCES = $(filter tb/%.sv,$(shell cat tb/zsc_tb.f))
VERIFY_BENCH_RUNS = $(shell sed -n 's/^ *"\([a-z0-9_]*\)": *test_[a-z0-9_]*();.*/\1/p' tb/zsc_tb.sv)

# An unoptimized build takes a third of the time of the default one, and every run still
# finishes in seconds.
VERIFY_BENCH_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	--x-initial unique --x-assign unique -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
	--top-module zsc_tb -Itb

VERIFY_ELABORATE = verilator --lint-only -Wno-lint -Wno-style --top-module zsc_top

VERIFY_XCHECK_SIM = poppy sim --threads 2 --build-threads 2 --top zsc_xcheck_tb

# one run of the top-level testbench in four states on a copy of the rtl
# $(1) copy, $(2) run, $(3) log
verify_top_run = poppy sim --threads 2 --build-threads 2 +incdir+tb --top zsc_tb $(call verify_copy_rtl,$(1)/rtl) \
	$(VERIFY_BENCH_SOURCES) +test=$(2) +seed=1 +period_ns=1.0 > $(3) 2>&1

# copy of the rtl and the bench built on it
# $(1) copy, $(2) changes for scripts/rtl_copy.sh, $(3) further inputs
define verify_bench_copy
$(VERIFY)/$(1)/sources.sha256: verify-force
	@mkdir -p $$(@D)
	@{ echo '$(VERIFY_RTL) $(2)'; sha256sum $$(verify_sources) $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(VERIFY)/$(1)/copied: $(VERIFY)/$(1)/sources.sha256
	@echo "copy of $(VERIFY_RTL) in $(VERIFY)/$(1): $(2)"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY)/$(1) $(2)
	@touch $$@

$(VERIFY)/$(1)/bench/Vzsc_tb: $(VERIFY)/$(1)/copied $$(VERIFY_BENCH_SOURCES) $$(wildcard tb/*.svh)
	@echo "bench build in $(VERIFY)/$(1)/bench"
	@rm -rf $(VERIFY)/$(1)/bench
	@mkdir -p $(VERIFY)/$(1)/bench
	@$$(VERIFY_BENCH_BUILD) --Mdir $(VERIFY)/$(1)/bench $$(call verify_copy_rtl,$(VERIFY)/$(1)/rtl) $$(VERIFY_BENCH_SOURCES) \
		> $(VERIFY)/$(1)/build.log 2>&1 || { grep -m 20 '^%Error' $(VERIFY)/$(1)/build.log; exit 1; }
endef

# wait-queue depth limits
define verify_depth_targets
$(call verify_bench_copy,depth$(1),depth $(1))

$(VERIFY)/depth$(1)/elaboration.log: $(VERIFY)/depth$(1)/copied tests/depths/zsc_depth_check.sv
	@echo "elaboration of the top in $(VERIFY)/depth$(1)"
	@$(VERIFY_ELABORATE) +define+EXPECTED_WAIT_DEPTH=$(1) $$(call verify_copy_rtl,$(VERIFY)/depth$(1)/rtl) \
		tests/depths/zsc_depth_check.sv > $$@.new 2>&1 || { grep -A 1 '^%' $$@.new; exit 1; }
	@mv $$@.new $$@
endef

$(foreach depth,$(VERIFY_DEPTHS),$(eval $(call verify_depth_targets,$(depth))))

bench-depths: $(foreach depth,$(VERIFY_DEPTHS),$(VERIFY)/depth$(depth)/elaboration.log $(VERIFY)/depth$(depth)/bench/Vzsc_tb)
	@status=0; \
	for depth in $(VERIFY_DEPTHS); do \
		sed -n "s/^-Info: [^ ]* \(.* is [0-9]*\)$$/depth$$depth: \1/p" $(VERIFY)/depth$$depth/elaboration.log; \
		BENCH_EXPECT="WAIT_DEPTH $$depth" tools/run_bench.sh $(VERIFY)/depth$$depth/bench/Vzsc_tb \
			$(VERIFY)/depth$$depth/runs depth$$depth $(VERIFY_DEPTH_RUNS) || status=1; \
	done; \
	exit $$status

# base bank and codec under the ECO 1 release term
VERIFY_ECO1_FILES := rtl/top/zsc_release_term.sv rtl/top/zsc_scoreboard.sv
verify_patch_files = $(sort $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(1)))

$(eval $(call verify_bench_copy,eco1,patch $(ECO1_PATCH),$(ECO1_PATCH)))

$(VERIFY)/eco1/copied: $(VERIFY)/eco1/patch_files

$(VERIFY)/eco1/patch_files: $(ECO1_PATCH)
	@mkdir -p $(@D)
	@test "$(call verify_patch_files,$<)" = "$(VERIFY_ECO1_FILES)" || \
		{ echo "$< changes $(call verify_patch_files,$<), not $(VERIFY_ECO1_FILES)"; exit 1; }
	@echo "$(call verify_patch_files,$<)" > $@

bench-eco1: $(VERIFY)/eco1/bench/Vzsc_tb
	@tools/run_bench.sh $< $(VERIFY)/eco1/runs eco1 $(VERIFY_BENCH_RUNS)

# bank bench, one bank against models of its neighbours
BANK_BENCH_RTL := $(patsubst rtl/%,%,$(call verify_design_files,designs/zsc_bank.json)) \
	macros/fakeram_256x128.sv macros/fakeram7_128x64.sv
BANK_BENCH_SIM = poppy sim --threads 2 --build-threads 2 --top tb_bank

# name:seed:plusargs, with commas between the plusargs
BANK_BENCH_RUNS := random:1: streams:2:+stream=1 eco1:3:+eco1=1 slow_neighbours:4:+fill_delay=80,+grant_delay=30 \
	refusals:5:+refuse=30,+flushes=1 reset:6:+inval=1,+midreset=1 few_tiles:7:+tiles=12 many_tiles:8:+tiles=200

# A run passes on exit 0 with its PASS line and no error line; poppy's --seed seeds every
# process of the bench, +seed only its main one.
# $(1) rtl folder, $(2) output folder, $(3) runs
define bank_bench_runs
mkdir -p $(2); \
failed=0; \
for entry in $(3); do \
	name=$${entry%%:*}; rest=$${entry#*:}; seed=$${rest%%:*}; plusargs=$$(echo "$${rest#*:}" | tr , ' '); \
	timeout 120 $(BANK_BENCH_SIM) --seed $$seed $(addprefix $(1)/,$(BANK_BENCH_RTL)) tests/bank/tb_bank.sv \
		+seed=$$seed $$plusargs > $(2)/$$name.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^PASS seed' $(2)/$$name.log && ! grep -q '^ERROR' $(2)/$$name.log; then \
		echo "PASS bank $$name: $$(grep -m 1 '^pipeline:' $(2)/$$name.log)"; \
	else \
		failed=$$((failed + 1)); \
		echo "FAIL bank $$name: exit $$status: $$(grep -m 1 -E '^(ERROR|FAIL)' $(2)/$$name.log)"; \
	fi; \
done; \
test $$failed -eq 0
endef

bench-bank:
	@$(call bank_bench_runs,$(VERIFY_RTL),$(VERIFY)/bank,$(BANK_BENCH_RUNS))

# four-state reset check
# $(1) rtl folder, $(2) output folder
define verify_xcheck_run
mkdir -p $(2); \
$(VERIFY_XCHECK_SIM) $(call verify_copy_rtl,$(1)) tests/xcheck/zsc_xcheck_tb.sv > $(2)/xcheck.log 2>&1; \
status=$$?; \
grep -E '^(unknown|XCHECK|ERROR)|cycles' $(2)/xcheck.log; \
test $$status -eq 0 && grep -q '^XCHECK PASS$$' $(2)/xcheck.log
endef

xcheck:
	@$(call verify_xcheck_run,$(VERIFY_RTL),$(VERIFY)/xcheck)

# Each bad case must fail with its own message, so that a check that can't run is never
# taken for a refusal.
VERIFY_CASES := $(VERIFY)/cases

verify-cases: $(VERIFY)/depth6/bench/Vzsc_tb
	@echo "== top control flop without reset"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/pipe_input patch tests/cases/xcheck_pipe_input_no_reset.patch
	@! ( $(call verify_xcheck_run,$(VERIFY_CASES)/pipe_input/rtl,$(VERIFY_CASES)/pipe_input) )
	@grep -q '^unknown: quad_ready' $(VERIFY_CASES)/pipe_input/xcheck.log

	@echo "== bank output flop without reset"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/bank_res_valid patch tests/cases/xcheck_bank_res_valid_no_reset.patch
	@! ( $(call verify_xcheck_run,$(VERIFY_CASES)/bank_res_valid/rtl,$(VERIFY_CASES)/bank_res_valid) )
	@grep -q '^unknown: dut.res_valid' $(VERIFY_CASES)/bank_res_valid/xcheck.log

	@echo "== codec read credit count without reset"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/read_credits patch tests/cases/xcheck_read_credits_no_reset.patch
	@! ( $(call verify_xcheck_run,$(VERIFY_CASES)/read_credits/rtl,$(VERIFY_CASES)/read_credits) )
	@grep -q '^unknown: l2_rreq_valid' $(VERIFY_CASES)/read_credits/xcheck.log

	@echo "== bank with its own WAIT_DEPTH"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/bank_depth depth 12 patch tests/cases/depth_bank_own_wait_depth.patch
	@! $(VERIFY_ELABORATE) +define+EXPECTED_WAIT_DEPTH=12 $(call verify_copy_rtl,$(VERIFY_CASES)/bank_depth/rtl) \
		tests/depths/zsc_depth_check.sv > $(VERIFY_CASES)/bank_depth/elaboration.log 2>&1
	@grep 'WAIT_DEPTH 12 gives' $(VERIFY_CASES)/bank_depth/elaboration.log

	@echo "== failing bench run"
	@! tools/run_bench.sh $(VERIFY)/depth6/bench/Vzsc_tb $(VERIFY_CASES)/unknown_run depth6 no_such_run \
		> $(VERIFY_CASES)/unknown_run.log
	@grep 'unknown test' $(VERIFY_CASES)/unknown_run.log

	@echo "== ECO patch that reaches into the bank"
	@test "$(call verify_patch_files,tests/cases/depth_bank_own_wait_depth.patch)" != "$(VERIFY_ECO1_FILES)"
	@echo "$(call verify_patch_files,tests/cases/depth_bank_own_wait_depth.patch) is not $(VERIFY_ECO1_FILES)"

	@echo "== register bridge that keeps its request through a core reset"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/request_kept patch tests/cases/reset_bridge_request_kept.patch
	@! $(call verify_top_run,$(VERIFY_CASES)/request_kept,core_reset,$(VERIFY_CASES)/request_kept/core_reset.log)
	@grep -m 1 '^error: after a core reset and one quad, bank 0 counts 4096 hits' $(VERIFY_CASES)/request_kept/core_reset.log

	@echo "== AHB-Lite address phase released by the synchronized fabric reset"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/address_phase patch tests/cases/reset_address_phase_synchronized.patch
	@! $(call verify_top_run,$(VERIFY_CASES)/address_phase,fabric_reset,$(VERIFY_CASES)/address_phase/fabric_reset.log)
	@grep -m 1 '^error: the first read of ID after hreset_n rose gave' $(VERIFY_CASES)/address_phase/fabric_reset.log

	@echo "== register bridge whose write data is cleared by the fabric reset"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/data_cleared patch tests/cases/reset_bridge_data_cleared.patch
	@! $(call verify_top_run,$(VERIFY_CASES)/data_cleared,fabric_reset,$(VERIFY_CASES)/data_cleared/fabric_reset.log)
	@grep -m 1 '^error: DRAW_FRONT\[3\] reads .* was cut by hreset_n' $(VERIFY_CASES)/data_cleared/fabric_reset.log

	@echo "== bank that evicts a command's tile only between quads"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/command_drain patch tests/cases/bank_command_evicts_between_quads.patch
	@! $(call verify_top_run,$(VERIFY_CASES)/command_drain,command_stream,$(VERIFY_CASES)/command_drain/command_stream.log)
	@grep -m 1 '^error: STATUS.BUSY still 1 [0-9]* cycles after the FLUSH write completed' \
		$(VERIFY_CASES)/command_drain/command_stream.log

	@echo "== crossbar that keeps a bank with one pipe while it stays in one tile"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/run_unbounded patch tests/cases/crossbar_run_unbounded.patch
	@! $(call verify_top_run,$(VERIFY_CASES)/run_unbounded,run_limit,$(VERIFY_CASES)/run_unbounded/run_limit.log)
	@grep -m 1 "^error: pipe 1's quad of tile [0-9]* (bank 2) has no result" $(VERIFY_CASES)/run_unbounded/run_limit.log

	@echo "== register bridge whose read data is cleared by the core reset"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/read_data_cleared patch tests/cases/reset_bridge_read_data_cleared.patch
	@! $(call verify_top_run,$(VERIFY_CASES)/read_data_cleared,cut_read,$(VERIFY_CASES)/read_data_cleared/cut_read.log)
	@grep -m 1 '^error: a read of ID cut by rst_n [0-9.]* ns after its address phase ended OKAY with 00000000' \
		$(VERIFY_CASES)/read_data_cleared/cut_read.log

	@echo "== bank pipeline held while its write buffers drain"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/bank_drain_on_hold patch tests/cases/bank_drain_on_hold.patch
	@! ( $(call bank_bench_runs,$(VERIFY_CASES)/bank_drain_on_hold/rtl,$(VERIFY_CASES)/bank_drain_on_hold,random:1:) )
	@grep -m 1 ': write buffer drained while the pipeline held' $(VERIFY_CASES)/bank_drain_on_hold/random.log

	@echo "== bank bypass that misses a write as it drains"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/bank_bypass patch tests/cases/bank_bypass_misses_drain.patch
	@! ( $(call bank_bench_runs,$(VERIFY_CASES)/bank_bypass/rtl,$(VERIFY_CASES)/bank_bypass,random:1:) )
	@grep -m 1 ': C tests [a-z]* slot [0-9]* pos [0-9]* against a stale word' $(VERIFY_CASES)/bank_bypass/random.log

	@echo "== bank that marks stencil slot 31 present after any beat of slot 31"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/fill_done_slot31 patch tests/cases/mutant_tag_fill_done_slot31.patch
	@! $(call verify_top_run,$(VERIFY_CASES)/fill_done_slot31,fill_slot_present,$(VERIFY_CASES)/fill_done_slot31/fill_slot_present.log)
	@grep -m 1 '^error: [0-9]* quads of pipe 2 have no result [0-9]* cycles after the stencil fill of tile [0-9]* was let through, so that bank 0 asks for stencil fills again; new tiles [0-9]* and [0-9]* took slots 30 and 31' \
		$(VERIFY_CASES)/fill_done_slot31/fill_slot_present.log

	@echo "== bank that counts a lone free stencil slot 28 or 29 as two"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/empty_ge2_pair15 patch tests/cases/mutant_tag_empty_ge2_pair15.patch
	@! $(call verify_top_run,$(VERIFY_CASES)/empty_ge2_pair15,stencil_slot_reserve,$(VERIFY_CASES)/empty_ge2_pair15/stencil_slot_reserve.log)
	@grep -m 1 '^error: [0-9]* quads of pipe 0 have no result [0-9]* cycles after the stencil fill of tile [0-9]* was let through; new tiles [0-9]* and [0-9]* came back to back while stencil slot 29 was the last free one of bank 0' \
		$(VERIFY_CASES)/empty_ge2_pair15/stencil_slot_reserve.log

	@echo "== bank that counts a stencil write in R against the other SRAM"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/stencil_room patch tests/cases/mutant_datapath_stencil_room_parity.patch
	@! $(call verify_top_run,$(VERIFY_CASES)/stencil_room,parity_room,$(VERIFY_CASES)/stencil_room/parity_room.log)
	@grep -m 1 '^error: after a flush, stencil tile [0-9]* in L2 (raw) gives pixel .* test parity_room' \
		$(VERIFY_CASES)/stencil_room/parity_room.log

	@echo "== bank that writes depth when no pixel passes"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/failed_depth patch tests/cases/mutant_datapath_failed_depth_write.patch
	@! $(call verify_top_run,$(VERIFY_CASES)/failed_depth,failed_depth,$(VERIFY_CASES)/failed_depth/failed_depth.log)
	@grep -m 1 '^error: the flush wrote [0-9]* depth lines of clean tiles' $(VERIFY_CASES)/failed_depth/failed_depth.log

	@echo "== bank that ends a command's drain while its writeback reader is busy"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/drain_writeback patch tests/cases/mutant_datapath_drain_writeback_busy.patch
	@! $(call verify_top_run,$(VERIFY_CASES)/drain_writeback,drain_writeback,$(VERIFY_CASES)/drain_writeback/drain_writeback.log)
	@grep -m 1 "^error: after a flush that drained tile [0-9]*'s depth plane while tile [0-9]*'s writeback waited" \
		$(VERIFY_CASES)/drain_writeback/drain_writeback.log

	@echo "== codec that ends a command before its writes are acknowledged"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/pending_toggles patch tests/cases/mutant_codec_pending_toggles.patch
	@! $(call verify_top_run,$(VERIFY_CASES)/pending_toggles,command_acks,$(VERIFY_CASES)/pending_toggles/command_acks.log)
	@grep -m 1 '^error: when STATUS.BUSY read 0 after a flush, depth tile [0-9]* in L2 (cleared) gives pixel' \
		$(VERIFY_CASES)/pending_toggles/command_acks.log

	@echo "== codec whose tile-state engine overwrites a waiting tile-state line write"
	@scripts/rtl_copy.sh $(VERIFY_RTL) $(VERIFY_CASES)/victim_capture patch tests/cases/mutant_codec_victim_capture.patch
	@! $(call verify_top_run,$(VERIFY_CASES)/victim_capture,starved_flush,$(VERIFY_CASES)/victim_capture/starved_flush.log)
	@grep -m 1 '^error: after a flush whose writes waited for credits while fresh tiles were filled, depth tile [0-9]* in L2 (cleared) gives pixel' \
		$(VERIFY_CASES)/victim_capture/starved_flush.log

	@echo "every bad case was refused"
TEST_STEPS += bench-bank xcheck verify-cases
