# checks run on every landing

CI_OUT = build/ci
SIGNOFF_JOBS ?= 6
LEVELS = dfs_slice dfs_classifier dfs_top

.PHONY: ci ci-model ci-function ci-mutants ci-flow ci-early ci-floorplan-check ci-function-group ci-layout-group

# the function checks and the layout checks run side by side, 6 and 8 threads
ci: ci-model
	$(MAKE) --no-print-directory -j 2 ci-function-group ci-layout-group
	@echo "ci: every check passed"

ci-function-group: ci-function ci-mutants

ci-layout-group: ci-flow ci-early ci-floorplan-check

ci-model:
	python3 -m pytest -q model/tests
	tests/flow_scripts/run.sh

# lock, design description and every testbench run, per level; mutants and
# coverage once the benches pass
ci-function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$$level.function || exit 1; \
	done

ci-mutants: ci-function
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$$level.mutants || exit 1; \
	done

# dfs_slice through global placement, the classifier's floorplan and the
# top's floorplan on the partitions' floorplan views
ci-flow:
	$(MAKE) --no-print-directory ci-place LEVEL=dfs_slice
	$(MAKE) --no-print-directory floorplan LEVEL=dfs_classifier
	$(MAKE) --no-print-directory top-floorplan TOP_VIEW_STAGE=floorplan

ci-early: ci-flow
	signoff run signoff/dfs_slice.toml --early build/dfs_slice/global_place.odb -j 8 --out $(CI_OUT)/dfs_slice.early
	signoff run signoff/dfs_classifier.toml --early build/dfs_classifier/floorplan.odb -j 8 --out $(CI_OUT)/dfs_classifier.early
	signoff run signoff/dfs_top.toml --early build/dfs_top/floorplan.odb -j 8 --out $(CI_OUT)/dfs_top.early

# the floorplan check must pass on the placed slice and fail on the bad case
ci-floorplan-check: ci-flow
	python3 scripts/check_floorplan.py dfs_slice --build build/dfs_slice --config flow/dfs_slice/config.mk --stage global_place
	mkdir -p $(CI_OUT)
	if python3 scripts/check_floorplan.py dfs_slice --facts tests/cases/check_floorplan_bad.json --config flow/dfs_slice/config.mk > $(CI_OUT)/floorplan_bad.txt 2>&1; then \
	  echo "check_floorplan.py passed the bad case"; exit 1; \
	fi
	cat $(CI_OUT)/floorplan_bad.txt
	test $$(grep -c '^FAIL' $(CI_OUT)/floorplan_bad.txt) -eq 6
	grep -q '^check_floorplan: 6 failed' $(CI_OUT)/floorplan_bad.txt
