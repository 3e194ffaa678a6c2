# the project's own checks of the routed levels: scan shift, outputs known after reset, flat timing and
# the targets that sign-off does not measure; they read what the flow has built and build nothing
BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ifndef SIM_CMD
include tools/tools.mk
endif
include tools/checks.mk

CHECKS_DIR ?= $(BUILD_DIR)/scripts
CHECK_THREADS ?= 4
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff

LANE_NETLIST ?= $(BUILD_DIR)/sni_lane/final.v
TOP_NETLIST ?= $(BUILD_DIR)/panaro_sni/final.v
LANE_DEF ?= $(BUILD_DIR)/sni_lane/final.def
TOP_DEF ?= $(BUILD_DIR)/panaro_sni/final.def
LANE_FLOORPLAN_DEF ?= $(BUILD_DIR)/sni_lane/floorplan.def
LANE_LEF ?= $(BUILD_DIR)/sni_lane/sni_lane.lef
LANE_LIBERTY ?= $(BUILD_DIR)/sni_lane/sni_lane_slow.lib $(BUILD_DIR)/sni_lane/sni_lane_fast.lib
# the chain lengths that the flow logged when it stitched each level
LANE_CHAIN_RECORD ?= $(BUILD_DIR)/sni_lane/place.log
TOP_CHAIN_RECORD ?= $(BUILD_DIR)/panaro_sni/place.log
# sign-off names each corner's extraction by its tag, which flat timing puts for {tag}: SS for slow, TT for
# typical, FF for fast
LANE_PARASITICS ?= $(SIGNOFF_OUT)/sni_lane/parasitics/{tag}.spef
TOP_PARASITICS ?= $(SIGNOFF_OUT)/panaro_sni/parasitics/{tag}.spef
LANE_REPORT ?= $(SIGNOFF_OUT)/sni_lane/report.json
TOP_REPORT ?= $(SIGNOFF_OUT)/panaro_sni/report.json
FLAT_MODES ?= func mbist shift
FLAT_CORNERS ?= slow fast
BOUNDARY_REPORTS ?= $(CHECKS_DIR)/flat/func.*.boundary.rpt
SRAM_MODELS = tb/models/fakeram7_256x256.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(CHECK_THREADS)

.PHONY: check-own check-scan-shift check-scan-shift-lane check-scan-shift-top check-reset-known check-flat-timing \
	check-targets check-own-bad

check-own: check-scan-shift check-reset-known check-flat-timing check-targets

# scan shift through every chain, of the lane alone and of the top with its four lanes
check-scan-shift: check-scan-shift-lane check-scan-shift-top
check-scan-shift-lane:
	$(CHECK_ENV) $(PIN) python3 scripts/scan_shift.py --netlist $(LANE_NETLIST) --top sni_lane --clock core_clk \
		--record sni_lane=$(LANE_CHAIN_RECORD) --work $(CHECKS_DIR)/scan_shift_lane --simulator "$(SCAN_SIM)"
check-scan-shift-top:
	$(CHECK_ENV) $(PIN) python3 scripts/scan_shift.py --netlist $(TOP_NETLIST) --netlist $(LANE_NETLIST) --top panaro_sni \
		--clock scan_clk --record panaro_sni=$(TOP_CHAIN_RECORD) --record sni_lane=$(LANE_CHAIN_RECORD) \
		--work $(CHECKS_DIR)/scan_shift_top --simulator "$(SCAN_SIM)"

# control outputs known after reset, in four states from an unknown start
define reset_known
	@mkdir -p $(2)
	@$(CHECK_ENV) python3 scripts/scan_shift.py --cells-only --work $(CHECKS_DIR)/cells > /dev/null
	@$(PIN) $(KNOWN_SIM) $(CHECKS_DIR)/cells/cells.v $(SRAM_MODELS) $(1) scripts/reset_known_tb.sv > $(2)/run.log 2>&1; \
		status=$$?; grep -E "^(CORE_STATE|BIST_|KNOWN|ERROR)" $(2)/run.log | head -20; \
		if [ $$status -ne 0 ] || ! grep -q "^KNOWN unknown samples 0" $(2)/run.log; then \
		echo "reset check: FAIL, see $(2)/run.log"; exit 1; fi; echo "reset check: PASS"
endef
check-reset-known:
	$(call reset_known,$(TOP_NETLIST) $(LANE_NETLIST),$(CHECKS_DIR)/reset_known)

# flat timing in every mode and corner
check-flat-timing:
	$(CHECK_ENV) $(PIN) python3 scripts/flat_timing.py --top-netlist $(TOP_NETLIST) --lane-netlist $(LANE_NETLIST) \
		--top-parasitics "$(TOP_PARASITICS)" --lane-parasitics "$(LANE_PARASITICS)" --sdc-dir constraints/panaro_sni \
		--modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" --router "$(FLAT_CMD)" --work $(CHECKS_DIR)/flat

# targets that sign-off does not measure; the boundary reports come from flat timing
check-targets:
	$(CHECK_ENV) python3 scripts/check_targets.py --lane-def $(LANE_DEF) --lane-floorplan-def $(LANE_FLOORPLAN_DEF) \
		--top-def $(TOP_DEF) --lane-lef $(LANE_LEF) $(addprefix --lane-liberty ,$(LANE_LIBERTY)) \
		--lane-report $(LANE_REPORT) --top-report $(TOP_REPORT) --boundary "$(BOUNDARY_REPORTS)"

# memory BIST fail bits: a fault planted in each of the 43 macros in turn, at the edges of each macro type,
# and a clean run, each as one run of the testbench's bist test
BIST_JOBS ?= 2
BIST_CASES ?=
.PHONY: check-bist-sweep check-bist-sweep-bad
check-bist-sweep:
	$(PIN) python3 scripts/bist_sweep.py --simulator "$(BIST_SIM)" --work $(CHECKS_DIR)/bist_sweep --jobs $(BIST_JOBS) \
		$(if $(BIST_CASES),--cases $(BIST_CASES))

# every check must reject its bad case, for the reason that the case names
BAD = $(CHECKS_DIR)/bad
define expect_failure
	@mkdir -p $(BAD)
	@if $(MAKE) --no-print-directory -f scripts/checks.mk $(1) BUILD_DIR=$(BUILD_DIR) PIN="$(PIN)" > $(BAD)/$(2).txt 2>&1; then \
		echo "tests/cases/$(2) passed, which its check must reject"; exit 1; fi
	@while read -r line; do grep -qF -- "$$line" $(BAD)/$(2).txt || \
		{ echo "the check of tests/cases/$(2) did not print: $$line"; exit 1; }; done < tests/cases/$(2)/expected.txt
	@echo "tests/cases/$(2) is rejected as expected"
endef

check-own-bad: check-targets-bad
	$(call expect_failure,check-scan-shift-lane LANE_NETLIST=tests/cases/scan_shift_bad/lane.v \
		LANE_CHAIN_RECORD=tests/cases/scan_shift_bad/place.log CHECKS_DIR=$(BAD)/scan_shift,scan_shift_bad)
	$(call expect_failure,check-reset-known TOP_NETLIST=tests/cases/reset_known_bad/top.v \
		LANE_NETLIST=tests/cases/reset_known_bad/lane.v CHECKS_DIR=$(BAD)/reset_known,reset_known_bad)
	$(call expect_failure,check-flat-timing-bad,flat_timing_bad)

# the targets check's bad cases; each scan wire case brings the level that holds its scan routes and takes
# the other from a level without scan
TARGETS_BAD = tests/cases/targets_bad
TARGETS_BAD_VIEWS = LANE_FLOORPLAN_DEF=$(TARGETS_BAD)/lane_floorplan.def \
	LANE_LIBERTY="$(TARGETS_BAD)/sni_lane_slow.lib $(TARGETS_BAD)/sni_lane_typical.lib" \
	LANE_REPORT=$(TARGETS_BAD)/lane_report.json TOP_REPORT=$(TARGETS_BAD)/top_report.json \
	BOUNDARY_REPORTS=$(TARGETS_BAD)/func.*.boundary.rpt
TARGETS_BAD_SCAN = LANE_LEF=$(TARGETS_BAD)/sni_lane_scan.lef $(TARGETS_BAD_VIEWS)
.PHONY: check-targets-bad
check-targets-bad:
	$(call expect_failure,check-targets LANE_DEF=$(TARGETS_BAD)/lane.def TOP_DEF=$(TARGETS_BAD)/top.def \
		LANE_LEF=$(TARGETS_BAD)/sni_lane.lef $(TARGETS_BAD_VIEWS),targets_bad)
	@mkdir -p $(BAD)/targets_bad
	$(call expect_failure,check-targets LANE_DEF=$(TARGETS_BAD)/scan_buffered/lane.def \
		TOP_DEF=$(TARGETS_BAD)/scan_buffered/top.def $(TARGETS_BAD_SCAN),targets_bad/scan_buffered)
	$(call expect_failure,check-targets LANE_DEF=$(TARGETS_BAD)/neutral_lane.def \
		TOP_DEF=$(TARGETS_BAD)/scan_lane_end/top.def $(TARGETS_BAD_SCAN),targets_bad/scan_lane_end)
	$(call expect_failure,check-targets LANE_DEF=$(TARGETS_BAD)/scan_hold_link/lane.def \
		TOP_DEF=$(TARGETS_BAD)/neutral_top.def $(TARGETS_BAD_SCAN),targets_bad/scan_hold_link)
	$(call expect_failure,check-targets LANE_DEF=$(TARGETS_BAD)/scan_unknown/lane.def \
		TOP_DEF=$(TARGETS_BAD)/neutral_top.def $(TARGETS_BAD_SCAN),targets_bad/scan_unknown)
	$(call expect_failure,check-targets LANE_DEF=$(TARGETS_BAD)/scan_enable/lane.def \
		TOP_DEF=$(TARGETS_BAD)/scan_enable/top.def $(TARGETS_BAD_SCAN),targets_bad/scan_enable)
	$(call expect_failure,check-targets LANE_DEF=$(TARGETS_BAD)/scan_enable_shared/lane.def \
		TOP_DEF=$(TARGETS_BAD)/neutral_top.def $(TARGETS_BAD_SCAN),targets_bad/scan_enable_shared)

check-bist-sweep-bad:
	$(call expect_failure,check-bist-sweep BIST_CASES=tests/cases/bist_sweep_bad/cases.txt CHECKS_DIR=$(BAD)/bist_sweep,bist_sweep_bad)

# a level's whole sign-off run stands while its report passed or is open on the files there now, and is
# otherwise due again
SIGNOFF_LEVEL ?= sni_lane
.PHONY: check-signoff-resume check-signoff-resume-bad
check-signoff-resume:
	python3 scripts/signoff_inputs.py $(SIGNOFF_LEVEL) --check $(SIGNOFF_OUT)/$(SIGNOFF_LEVEL)/report.json

check-signoff-resume-bad:
	$(call expect_failure,check-signoff-resume SIGNOFF_OUT=tests/cases/signoff_resume_bad,signoff_resume_bad)

# the flat timing case carries its own constraints and parasitics
.PHONY: check-flat-timing-bad
check-flat-timing-bad:
	$(CHECK_ENV) $(PIN) python3 scripts/flat_timing.py --top-netlist tests/cases/flat_timing_bad/top.v \
		--lane-netlist tests/cases/flat_timing_bad/lane.v --top-parasitics tests/cases/flat_timing_bad/top.spef \
		--lane-parasitics tests/cases/flat_timing_bad/lane.spef --sdc-dir tests/cases/flat_timing_bad \
		--modes func --corners "slow fast" --router "$(FLAT_CMD)" --work $(BAD)/flat_timing
