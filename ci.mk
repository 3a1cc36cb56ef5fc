# Continuous integration: model test, four-state check, the check scripts' own tests, function checks, the lane through global placement, early checks

CI_OUT := $(BUILD)/ci

# The top's mutants take longest, so they get most of the jobs
CI_JOBS_lane ?= 3
CI_JOBS_frontend ?= 3
CI_JOBS_ratline ?= 8

.PHONY: ci model-test script-tests ci-function ci-early

ci: model-test four-state script-tests
	@mkdir -p $(CI_OUT)
	@echo "ci: function checks and the lane flow side by side"
	@$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1 & function_pid=$$!; \
	flow_status=0; \
	$(MAKE) --no-print-directory ci-flow || flow_status=1; \
	$(MAKE) --no-print-directory ci-early || flow_status=1; \
	function_status=0; \
	wait $$function_pid || function_status=1; \
	cat $(CI_OUT)/function.log; \
	echo "ci: flow and early checks $$( [ $$flow_status = 0 ] && echo passed || echo failed )"; \
	echo "ci: function checks $$( [ $$function_status = 0 ] && echo passed || echo failed )"; \
	[ $$flow_status = 0 ] && [ $$function_status = 0 ]

model-test:
	python3 model/test_model.py

# The project's own check scripts, each seen to fail on bad inputs
script-tests:
	python3 scripts/test_eco_count.py
	python3 scripts/test_views_flat_table.py

# Lock, design, bench, coverage and mutants at every level, each with its own folder
ci-function:
	@failed=0; \
	$(foreach level,lane frontend ratline,\
	  signoff run signoff/$(level).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS_$(level)) --out $(CI_OUT)/$(level)-function \
	    > $(CI_OUT)/$(level)-function.log 2>&1 &) \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for level in lane frontend ratline; do \
	  echo "== $$level"; grep -v '^        note' $(CI_OUT)/$$level-function.log; \
	done; \
	exit $$failed

# Early checks: the lane's global placement, the front end's netlist, the top with black-box partitions
ci-early: frontend-synth
	@scripts/top_netlist.sh $(BUILD)/ratline/early
	@failed=0; \
	signoff run signoff/lane.toml --early $(call results,lane)/3_3_place_gp.odb --out $(CI_OUT)/lane-early || failed=1; \
	signoff run signoff/frontend.toml --early $(call results,frontend)/1_2_yosys.v --out $(CI_OUT)/frontend-early || failed=1; \
	signoff run signoff/ratline.toml --early $(BUILD)/ratline/early/ratline.v --out $(CI_OUT)/ratline-early || failed=1; \
	exit $$failed

# Four-state check of the top's RTL, and scan shift of each level
.PHONY: four-state scan-shift

four-state:
	@scripts/four_state.sh

# Each level's chains on the database that it signs off on
scan-shift:
	@failed=0; \
	scripts/scan_shift.sh frontend $(call latest_db,frontend) || failed=1; \
	scripts/scan_shift.sh lane $(call latest_db,lane) || failed=1; \
	scripts/scan_shift.sh ratline $(call latest_db,ratline) $(call latest_db,frontend) $(call latest_db,lane) || failed=1; \
	exit $$failed
