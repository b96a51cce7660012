BENCH_BUILD ?= build/bench
BENCH_PERIOD_NS ?= 0.941
BENCH_JOBS ?= 4
BENCH_DEPTHS ?= 8 16 24
BENCH_DEPTH_RUNS ?= +test=binning +test=workload

BENCH_RTL := $(sort $(wildcard rtl/*.sv))
BENCH_MACROS := tb/macros/fakeram7_128x64.v tb/macros/fakeram7_256x32.v tb/macros/fakeram_256x64.v
BENCH_ICG := $(BENCH_BUILD)/icgx1_asap7.v
BENCH_TB := tb/dfs_top_tb.sv
RUNS ?= $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("designs/dfs_top.json"))["bench"]["plusargs"]))')

VERILATOR_BENCH := TMPDIR=/tmp verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dfs_top_tb \
  --x-initial unique --x-assign unique -j $(BENCH_JOBS) -o bench

.PHONY: bench bench-build bench-cases bench-depths

bench-cases:
	python3 tests/gen_cases.py

# The clock gate cell model serves local runs only, because signoff brings its own kit cells.
$(BENCH_BUILD)/icgx1_asap7.v:
	mkdir -p $(dir $@)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
	  '  reg enable_latch;' '  always_latch' '    if (!CLK)' '      enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' 'endmodule' > $@

$(BENCH_BUILD)/default/obj/bench: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_TB) $(BENCH_ICG)
	mkdir -p $(BENCH_BUILD)/default
	$(VERILATOR_BENCH) -Mdir $(BENCH_BUILD)/default/obj $(abspath $(BENCH_RTL) $(BENCH_MACROS) \
	  $(BENCH_ICG) $(BENCH_TB)) > $(BENCH_BUILD)/default/build.log 2>&1 || (tail -20 $(BENCH_BUILD)/default/build.log; false)

bench-build: $(BENCH_BUILD)/default/obj/bench

# A run passes only when its last line is BENCH PASS. Its log stays in the build folder.
define bench_run
	status=0; for run in $(2); do \
	  log=$(1)/run.$$(echo $$run | tr -c 'a-zA-Z0-9=_.\n' '_').log; \
	  start=$$(date +%s.%N); \
	  $(1)/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- \|^FIGURE \|^$$' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    printf 'PASS %-48s %6.2f s\n' "$$run" $$seconds; \
	  else \
	    printf 'FAIL %-48s %6.2f s  %s\n' "$$run" $$seconds "$$(grep -m1 'ERROR\|%Error' $$log)"; status=1; \
	  fi; \
	done; exit $$status
endef

bench: bench-build
	@$(call bench_run,$(BENCH_BUILD)/default,$(RUNS))

# The depth runs build copies of the RTL with another default LOOKBACK_DEPTH in dfs_slice, and never
# touch rtl/ itself.
bench-depths: $(BENCH_ICG)
	@set -e; for depth in $(BENCH_DEPTHS); do \
	  folder=$(BENCH_BUILD)/depth$$depth; rm -rf $$folder; mkdir -p $$folder/rtl; \
	  cp $(BENCH_RTL) $$folder/rtl/; \
	  sed -i -E "s/(parameter[^;]*LOOKBACK_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$$depth/" $$folder/rtl/dfs_slice.sv; \
	  grep -Eq "LOOKBACK_DEPTH[[:space:]]*=[[:space:]]*$$depth\b" $$folder/rtl/dfs_slice.sv || \
	    { echo "LOOKBACK_DEPTH default not found in dfs_slice.sv"; exit 1; }; \
	  $(VERILATOR_BENCH) -Mdir $$folder/obj $$(realpath $$folder/rtl/*.sv) $(abspath $(BENCH_MACROS) \
	    $(BENCH_ICG) $(BENCH_TB)) > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; exit 1; }; \
	done
	@status=0; for depth in $(BENCH_DEPTHS); do \
	  echo "LOOKBACK_DEPTH $$depth"; \
	  ( $(call bench_run,$(BENCH_BUILD)/depth$$depth,$(BENCH_DEPTH_RUNS)) ) || status=1; \
	  grep -h '^FIGURE' $(BENCH_BUILD)/depth$$depth/run.*.log | sort -u | sed 's/^/  /'; \
	  if grep -h '^FIGURE lookback_depth' $(BENCH_BUILD)/depth$$depth/run.*.log | grep -vq " $$depth$$"; then \
	    echo "FAIL the copy built for depth $$depth reports another depth"; status=1; \
	  fi; \
	done; exit $$status

# The two port and intake assertions must each fire on a copy that breaks what they guard: the
# event queue with a staged lane 1 event that never leaves, and the report merge with its readies
# taken straight from the registers, which reset to 1.
BENCH_BAD_CASES = queue merge
BENCH_BAD_queue_FILE = slice_event_queue.sv
BENCH_BAD_queue_EDIT = s/staged_valid <= detect0_valid && detect1_valid;/staged_valid <= staged_valid || (detect0_valid \&\& detect1_valid);/
BENCH_BAD_queue_RUN = +test=workload
BENCH_BAD_queue_MESSAGE = event queue intake: a new event met the staged lane 1 event
BENCH_BAD_merge_FILE = dfs_report_merge.sv
BENCH_BAD_merge_EDIT = s/(assign (evt|det)_ready[^=]*= [a-z_]*_open_q(\[s\])?) & core_rst_n;/\1;/
BENCH_BAD_merge_RUN = +test=reset_core +seed=3 +verilator+rand+reset+2 +verilator+seed+3
BENCH_BAD_merge_MESSAGE = report merge took a transfer while in reset

.PHONY: bench-bad

bench-bad: $(BENCH_ICG)
	@set -e; for case in $(BENCH_BAD_CASES); do \
	  folder=$(BENCH_BUILD)/bad_$$case; rm -rf $$folder; mkdir -p $$folder/rtl; \
	  cp $(BENCH_RTL) $$folder/rtl/; \
	  case $$case in \
	    queue) file='$(BENCH_BAD_queue_FILE)'; edit='$(BENCH_BAD_queue_EDIT)'; run='$(BENCH_BAD_queue_RUN)'; \
	      message='$(BENCH_BAD_queue_MESSAGE)';; \
	    merge) file='$(BENCH_BAD_merge_FILE)'; edit='$(BENCH_BAD_merge_EDIT)'; run='$(BENCH_BAD_merge_RUN)'; \
	      message='$(BENCH_BAD_merge_MESSAGE)';; \
	  esac; \
	  sed -i -E "$$edit" $$folder/rtl/$$file; \
	  if cmp -s $$folder/rtl/$$file rtl/$$file; then echo "FAIL the $$case copy is unchanged"; exit 1; fi; \
	  diff rtl/$$file $$folder/rtl/$$file || true; \
	  $(VERILATOR_BENCH) -Mdir $$folder/obj $$(realpath $$folder/rtl/*.sv) $(abspath $(BENCH_MACROS) \
	    $(BENCH_ICG) $(BENCH_TB)) > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; exit 1; }; \
	  if $$folder/obj/bench $$run +period_ns=$(BENCH_PERIOD_NS) > $$folder/run.log 2>&1 \
	      && tail -1 $$folder/run.log | grep -qx 'BENCH PASS'; then \
	    echo "FAIL the $$case copy passed $$run"; exit 1; \
	  fi; \
	  grep -m1 "Assertion failed.*$$message" $$folder/run.log || { echo "FAIL the $$case copy did not fire its assertion"; tail -5 $$folder/run.log; exit 1; }; \
	  echo "PASS the $$case assertion fired on its copy"; \
	done

# The accept interval when a HIST_DATA read meets a backlog, at depths 8 and 24: tests/accept_read.py
# sweeps the read's offset and asks for D/2 without a read and at most D/2 + 4 with one, with 4
# reached. The same sweep, cut short, must fail when told that the limit is 3.
ACCEPT_READ_DEPTHS = 8 24
ACCEPT_READ_BUILD = $(BENCH_BUILD)/accept_read

.PHONY: bench-accept-read

bench-accept-read: $(BENCH_ICG)
	@set -e; for depth in $(ACCEPT_READ_DEPTHS); do \
	  folder=$(ACCEPT_READ_BUILD)/depth$$depth; rm -rf $$folder; mkdir -p $$folder/rtl; \
	  cp $(BENCH_RTL) $$folder/rtl/; \
	  sed -i -E "s/(parameter[^;]*LOOKBACK_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$$depth/" $$folder/rtl/dfs_slice.sv; \
	  grep -Eq "LOOKBACK_DEPTH[[:space:]]*=[[:space:]]*$$depth\b" $$folder/rtl/dfs_slice.sv || \
	    { echo "LOOKBACK_DEPTH default not found in dfs_slice.sv"; exit 1; }; \
	  $(VERILATOR_BENCH) -Mdir $$folder/obj $$(realpath $$folder/rtl/*.sv) $(abspath $(BENCH_MACROS) \
	    $(BENCH_ICG) $(BENCH_TB)) > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; exit 1; }; \
	done
	python3 tests/accept_read.py --out $(ACCEPT_READ_BUILD)/sweep --jobs $(BENCH_JOBS) \
	  $(foreach depth,$(ACCEPT_READ_DEPTHS),--bench $(depth)=$(ACCEPT_READ_BUILD)/depth$(depth)/obj/bench)
	@if python3 tests/accept_read.py --out $(ACCEPT_READ_BUILD)/bad --jobs $(BENCH_JOBS) --limit 3 \
	    --offsets 150:200 --phases 0 --bench 8=$(ACCEPT_READ_BUILD)/depth8/obj/bench > $(ACCEPT_READ_BUILD)/bad.txt 2>&1; then \
	  cat $(ACCEPT_READ_BUILD)/bad.txt; echo "FAIL the sweep passed with a limit of 3"; exit 1; \
	fi; \
	grep -q '^FAIL depth 8: .*outside 4 to 7' $(ACCEPT_READ_BUILD)/bad.txt || \
	  { cat $(ACCEPT_READ_BUILD)/bad.txt; echo "FAIL the sweep with a limit of 3 failed for another reason"; exit 1; }; \
	grep '^depth\|accept_read:' $(ACCEPT_READ_BUILD)/bad.txt; echo "PASS the sweep fails with a limit of 3"
