RESET_X_BUILD ?= build/reset_x
RESET_X_BAD = $(RESET_X_BUILD)/bad

.PHONY: reset-x reset-x-bad

reset-x:
	python3 scripts/reset_x.py --rtl rtl --build $(RESET_X_BUILD)/good --report $(RESET_X_BUILD)/good/report.json

# The copy of the RTL loses the reset of evt_valid in dfs_slice, and the check
# must name that output in a FAIL line. Its output is kept in the bad folder.
reset-x-bad:
	rm -rf $(RESET_X_BAD)
	mkdir -p $(RESET_X_BAD)/rtl
	cp rtl/*.sv $(RESET_X_BAD)/rtl/
	sed -i '/^ *evt_valid *<= *1.b0;/d' $(RESET_X_BAD)/rtl/dfs_slice.sv
	if cmp -s rtl/dfs_slice.sv $(RESET_X_BAD)/rtl/dfs_slice.sv; then \
	  echo "FAIL reset-x-bad: the evt_valid reset was not found in dfs_slice.sv"; exit 1; \
	fi
	if python3 scripts/reset_x.py --rtl $(RESET_X_BAD)/rtl --build $(RESET_X_BAD) \
	    --report $(RESET_X_BAD)/report.json > $(RESET_X_BAD)/output.txt 2>&1; then \
	  cat $(RESET_X_BAD)/output.txt; echo "FAIL reset-x-bad: the check passed the copy without the evt_valid reset"; exit 1; \
	fi
	grep '^FAIL' $(RESET_X_BAD)/output.txt
	if ! grep -q '^FAIL u_slice0\.evt_valid control' $(RESET_X_BAD)/output.txt || grep -q '^FAIL \(inputs\|compile\|simulation\|output\) ' $(RESET_X_BAD)/output.txt; then \
	  echo "FAIL reset-x-bad: the check failed, but not through u_slice0.evt_valid or it could not run"; exit 1; \
	fi
	echo "PASS reset-x-bad: the check failed on the copy without the evt_valid reset"
