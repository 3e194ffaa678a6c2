# line and branch coverage of the RTL under every run of the top-level testbench
COVERAGE_CPUS ?= $(CPUS)
COVERAGE_JOBS ?= 4
COVERAGE = bash scripts/coverage.sh --cpus "$(COVERAGE_CPUS)" --jobs $(COVERAGE_JOBS)

.PHONY: coverage coverage-bad
coverage:
	$(COVERAGE) --out $(BUILD_DIR)/coverage/all

# the script must refuse a run list that leaves most of the RTL unreached, an empty one and a missing one
coverage-bad:
	@mkdir -p $(BUILD_DIR)/coverage
	@if $(COVERAGE) --runs tests/cases/coverage_bad/runs.txt --out $(BUILD_DIR)/coverage/bad \
		> $(BUILD_DIR)/coverage/bad.txt 2>&1; then \
		echo "the coverage script passed tests/cases/coverage_bad/runs.txt"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(BUILD_DIR)/coverage/bad.txt || \
		{ echo "the coverage script did not report: $$line"; exit 1; }; done < tests/cases/coverage_bad/expected.txt
	@if $(COVERAGE) --runs tests/cases/coverage_bad/no_runs.txt --out $(BUILD_DIR)/coverage/bad \
		> $(BUILD_DIR)/coverage/no_runs.txt 2>&1; then \
		echo "the coverage script passed an empty run list"; exit 1; fi
	@grep -qF "no runs to take coverage from" $(BUILD_DIR)/coverage/no_runs.txt
	@if $(COVERAGE) --runs tests/cases/coverage_bad/absent.txt --out $(BUILD_DIR)/coverage/bad \
		> $(BUILD_DIR)/coverage/absent.txt 2>&1; then \
		echo "the coverage script passed a missing run list"; exit 1; fi
	@grep -qF "is missing" $(BUILD_DIR)/coverage/absent.txt
	@echo "coverage script refuses tests/cases/coverage_bad as expected"
