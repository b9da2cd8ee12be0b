# Derivative pcc4 sources

PCC4_DIR = build/pcc4
PCC4_SRC = $(PCC4_DIR)/src
PCC4_RUNS = tests/cases/pcc4/runs.txt
PCC4_TB_PATCH = derivative/pcc4/tb.patch

$(PCC4_DIR)/src.sum: $(SRC)/applied FORCE
	@mkdir -p $(PCC4_DIR); new=$(abspath $@).$$$$; \
	(cd $(SRC) && find rtl tb model -type f ! -name '*.pyc' | LC_ALL=C sort | xargs sha256sum) > $$new; \
	sha256sum $(PCC4_RUNS) $(PCC4_TB_PATCH) derivative/pcc4.mk scripts/pcc4_design.py scripts/copy_design.py design.json >> $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "pcc4: sources changed"; fi

$(PCC4_SRC)/applied: $(PCC4_DIR)/src.sum
	rm -rf $(PCC4_SRC)
	mkdir -p $(PCC4_SRC)
	cd $(SRC) && cp -r rtl tb model $(abspath $(PCC4_SRC))/
	find $(PCC4_SRC) -name __pycache__ -prune -exec rm -rf {} +
	# Set the top's default, since the sign-off bench may not override a parameter
	sed -i -e 's/^\(  parameter int FINGERS = \)8$$/\14/' $(PCC4_SRC)/rtl/pcc.sv
	@test "$$(grep -c '^  parameter int FINGERS = 4$$' $(PCC4_SRC)/rtl/pcc.sv)" = 1 \
	    || { echo "pcc4: the top's FINGERS default was not set to 4; FAIL"; exit 1; }
	@! grep -n 'FINGERS = 8' $(PCC4_SRC)/rtl/pcc.sv
	sed -e 's@^rtl/@$(PCC4_SRC)/rtl/@' rtl/files.f > $(PCC4_SRC)/rtl/files.f
	cp $(PCC4_RUNS) $(PCC4_SRC)/tb/runs.txt
	patch -p1 -s -d $(PCC4_SRC) --no-backup-if-mismatch < $(PCC4_TB_PATCH) \
	    || { echo "pcc4: $(PCC4_TB_PATCH) does not apply; FAIL"; exit 1; }
	python3 scripts/pcc4_design.py design.json $(PCC4_SRC) > $(PCC4_DIR)/design.json
	touch $@

.PHONY: pcc4-src pcc4-model-test pcc4-cases pcc4-bench pcc4-test
pcc4-src: $(PCC4_SRC)/applied

# The model's self-test, with the model at four fingers
pcc4-model-test: $(PCC4_SRC)/applied
	python3 $(PCC4_SRC)/model/test_model.py

# The committed four-finger cases must be what the patched model writes now
PCC4_CASES = tests/cases/pcc4
PCC4_CASES_NEW = $(PCC4_DIR)/cases
PCC4_CASE_NAMES = workload drift restart relock fetch loopshift clip

pcc4-cases: $(PCC4_SRC)/applied
	rm -rf $(PCC4_CASES_NEW)
	python3 $(PCC4_CASES)/make_pcc4_cases.py --output $(PCC4_CASES_NEW) $(PCC4_CASE_NAMES)
	@for name in $(PCC4_CASE_NAMES); do \
	    diff -r -q $(PCC4_CASES)/$$name $(PCC4_CASES_NEW)/$$name \
	        || { echo "pcc4: FAIL, the $$name case in $(PCC4_CASES) is not the one that the model writes"; exit 1; }; \
	done
	@echo "pcc4: the cases in $(PCC4_CASES) are those that the model writes"

# The patched testbench on the design at four fingers. The case run
# must reach the end of the clip case, whose STATUS read then finds CLIP set.
PCC4_CASE_LOG = $(PCC4_DIR)/bench/logs/verilator/test_case_case_drift_relock_fetch_clip_cases_tests_cases_pcc4.log

pcc4-bench: $(PCC4_SRC)/applied
	rm -f $(PCC4_CASE_LOG)
	scripts/run_bench.sh --rtl $(PCC4_SRC)/rtl/files.f --tb $(PCC4_SRC)/tb --build $(PCC4_DIR)/bench
	@awk '/^case run: clip$$/ { clip = 1 } clip && /^CLIP at the end of the case reads 1 / { seen = 1 } END { exit !seen }' \
	    $(PCC4_CASE_LOG) || { echo "pcc4: FAIL, the case run did not end the clip case with CLIP set, see $(PCC4_CASE_LOG)"; exit 1; }
	@echo "pcc4: the case run ends the clip case with CLIP set"

# Model, cases and bench of the derivative
pcc4-test: $(PCC4_SRC)/applied
	$(MAKE) --no-print-directory pcc4-model-test
	$(MAKE) --no-print-directory pcc4-cases
	$(MAKE) --no-print-directory pcc4-bench
