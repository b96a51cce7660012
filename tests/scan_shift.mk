SCAN_SHIFT_BUILD ?= build/scan_shift
SCAN_SHIFT_BAD = $(SCAN_SHIFT_BUILD)/bad
scan_shift_netlist = build/$(1)/results/asap7/$(1)/base/6_final.v

NETLIST ?= $(call scan_shift_netlist,$(LEVEL))
PARTITIONS ?= $(if $(filter dfs_top,$(LEVEL)),$(call scan_shift_netlist,dfs_slice) $(call scan_shift_netlist,dfs_classifier))
SCAN_SHIFT_BAD_NETLIST ?= $(call scan_shift_netlist,dfs_classifier)

.PHONY: scan-shift scan-shift-bad

scan-shift:
	python3 scripts/scan_shift.py --level $(LEVEL) --netlist $(NETLIST) \
	  $(if $(strip $(PARTITIONS)),--partitions $(PARTITIONS)) \
	  --build $(SCAN_SHIFT_BUILD)/$(LEVEL) --report $(SCAN_SHIFT_BUILD)/$(LEVEL)/report.json

# Two copies of the classifier netlist must fail. In the first, the middle flop of
# chain 1 takes its D net as scan input, which the trace must find. In the second,
# the first clock gate has SE tied low, and the shift simulation must find it.
scan-shift-bad:
	rm -rf $(SCAN_SHIFT_BAD)
	python3 tests/scan_shift/break_chain.py --level dfs_classifier --netlist $(SCAN_SHIFT_BAD_NETLIST) \
	  --mode si --chain 1 --out $(SCAN_SHIFT_BAD)/si/6_final.v
	if python3 scripts/scan_shift.py --level dfs_classifier --netlist $(SCAN_SHIFT_BAD)/si/6_final.v \
	    --build $(SCAN_SHIFT_BAD)/si --report $(SCAN_SHIFT_BAD)/si/report.json > $(SCAN_SHIFT_BAD)/si/output.txt 2>&1; then \
	  cat $(SCAN_SHIFT_BAD)/si/output.txt; echo "FAIL scan-shift-bad: the check passed chain 1 with a broken link"; exit 1; \
	fi
	grep '^FAIL' $(SCAN_SHIFT_BAD)/si/output.txt
	if ! grep -q '^FAIL chain 1 trace: .*broken' $(SCAN_SHIFT_BAD)/si/output.txt \
	    || ! grep -q '^FAIL chain 1 shift' $(SCAN_SHIFT_BAD)/si/output.txt \
	    || test $$(grep -c '^FAIL chain' $(SCAN_SHIFT_BAD)/si/output.txt) -ne 2; then \
	  echo "FAIL scan-shift-bad: the broken link was not reported on chain 1 alone"; exit 1; \
	fi
	python3 tests/scan_shift/break_chain.py --level dfs_classifier --netlist $(SCAN_SHIFT_BAD_NETLIST) \
	  --mode gate --out $(SCAN_SHIFT_BAD)/gate/6_final.v
	if python3 scripts/scan_shift.py --level dfs_classifier --netlist $(SCAN_SHIFT_BAD)/gate/6_final.v \
	    --build $(SCAN_SHIFT_BAD)/gate --report $(SCAN_SHIFT_BAD)/gate/report.json > $(SCAN_SHIFT_BAD)/gate/output.txt 2>&1; then \
	  cat $(SCAN_SHIFT_BAD)/gate/output.txt; echo "FAIL scan-shift-bad: the check passed a clock gate without scan enable"; exit 1; \
	fi
	grep '^FAIL' $(SCAN_SHIFT_BAD)/gate/output.txt
	if ! grep -q '^FAIL chain [0-9]* shift: [0-9]* of [0-9]* cycles differ' $(SCAN_SHIFT_BAD)/gate/output.txt \
	    || grep -q '^FAIL chain [0-9]* trace' $(SCAN_SHIFT_BAD)/gate/output.txt; then \
	  echo "FAIL scan-shift-bad: the shift simulation did not find the clock gate without scan enable"; exit 1; \
	fi
	echo "PASS scan-shift-bad: both broken copies failed"
