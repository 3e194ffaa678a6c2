# synthesis
SYNTH_TOOL := gatesyn
SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl

# place and route; a script runs in one session and leaves it at the end
PNR_TOOL := laypnr
PNR_CMD = $(PNR_TOOL) -exit
FLOW_HOOKS := tools/hooks

# pictures come from OpenROAD, which reads the stage's DEF
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# simulation
SIM_TOOL := poppy
SIM_CMD = $(SIM_TOOL) sim

# equivalence
EQUIV_TOOL := eqcheck
EQUIV_CMD = $(EQUIV_TOOL) --config

# equivalence of a stage's netlist with the RTL, in two proofs that meet at the synthesis netlist: synth.v
# against the stage's netlist register by register, then the RTL against synth.v with the synthesis stages
# as hints. The reference comes from the synthesis tool, the scan outputs leave every side, and both checks
# run in the real build folder with their inputs one below.
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_STAGE ?= place
# seconds of wall time for each proof before it counts as undecided, which fails
EQUIV_BUDGET ?= 3600
EQUIV_CLOCKS_sni_lane = core_clk
EQUIV_CONSTANTS_sni_lane = scan_en: 0
EQUIV_RESET_sni_lane = core_rst_n: 0
EQUIV_OPTIONS_sni_lane =
# the reference gives x where the lane reads past the end of a table (its findings list each read) and the
# netlist gives some word, so an x of the RTL may take any value
EQUIV_X_sni_lane = dont_care
EQUIV_CLOCKS_panaro_sni = core_clk, hclk, scan_clk
EQUIV_CONSTANTS_panaro_sni = scan_en: 0, test_mode: 0
EQUIV_RESET_panaro_sni = core_rst_n: 0, hresetn: 0
EQUIV_OPTIONS_panaro_sni = --blackbox sni_lane
EQUIV_X_panaro_sni = free
# several clocks: the guard against pulses on crossings would refuse the synchronizers
EQUIV_JOB_panaro_sni = control_rule: off
# The layout's proof pairs registers one to one. The top's chains cross clock domains through lockup latches
# that synth.v lacks, and strict pairing stops at them (unmatched-registers, exit 2), so the top's layout
# proof frees the registers and starts from the reset, as the synthesis proof does.
EQUIV_LAYOUT_sni_lane = strict
EQUIV_LAYOUT_panaro_sni = replace
equiv_layout_mode = echo "mode: $(EQUIV_LAYOUT_$(1))" \
	$(if $(filter replace,$(EQUIV_LAYOUT_$(1))),; echo "golden_x: free"; echo "reset: {$(EQUIV_RESET_$(1))}"; \
	echo "reset_cycles: 64"; echo "unset_registers: chosen_after_reset")

# what both jobs of a level share
equiv_common = echo "verilog_design1_top: '$(1)'"; echo "verilog_design2_top: '$(1)'"; \
	echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	echo "clock: [$(EQUIV_CLOCKS_$(1))]"; echo "constants: {$(EQUIV_CONSTANTS_$(1))}"; \
	echo "budget_wall_s: $(EQUIV_BUDGET)"; echo "threads: $(NUM)"
equiv_boxes = $$$$(test -f in/ref.v.boxes && echo ", 'in/ref.v.boxes'")

# The stitched chains give a register that samples a port a second reader, the next flop's scan input,
# which the guard against pulses takes for a synchronizer's first stage read twice. Every port is timed on
# a clock of the level and scan_en is held at 0, so the layout's proof runs without that guard, and the
# split keeps it on for the lane's RTL against synthesis, where no chain is.
define equiv_rules
$(1)-equivalence: $(BUILD_DIR)/$(1)/synth.v $(BUILD_DIR)/$(1)/$(EQUIV_STAGE).odb
	@rm -rf $$(realpath $(BUILD_DIR))/$(1)/equiv && mkdir -p $$(realpath $(BUILD_DIR))/$(1)/equiv/in
	$(SYNTH_TOOL) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS)) $$(EQUIV_OPTIONS_$(1)) --remove-port scan_out \
		--findings $$(realpath $(BUILD_DIR))/$(1)/equiv/in/findings.txt \
		-o $$(realpath $(BUILD_DIR))/$(1)/equiv/in/ref.v $$(RTL_$(1)) > $(BUILD_DIR)/$(1)/equiv.log 2>&1
	python3 scripts/netlist_without_ports.py scan_out < $(BUILD_DIR)/$(1)/synth.v > $$(realpath $(BUILD_DIR))/$(1)/equiv/in/synth.v
	python3 scripts/netlist_without_ports.py scan_out < $(BUILD_DIR)/$(1)/$(EQUIV_STAGE).v > $$(realpath $(BUILD_DIR))/$(1)/equiv/in/net.v
	cp -r $(BUILD_DIR)/$(1)/synth_stages $$(realpath $(BUILD_DIR))/$(1)/equiv/in/stages

# the layout's netlist against synthesis
	@cd $$(realpath $(BUILD_DIR))/$(1)/equiv && { echo "input_paths:"; \
	   echo "  - ['in/synth.v'$(equiv_boxes)]"; echo "  - ['in/net.v'$(equiv_boxes)]"; \
	   $$(call equiv_common,$(1)); $$(call equiv_layout_mode,$(1)); echo "control_rule: off"; \
	   echo "report_json: layout.json"; } > layout.yaml
	cd $$(realpath $(BUILD_DIR))/$(1)/equiv && $(PIN) $(EQUIV_CMD) layout.yaml >> $$(realpath $(BUILD_DIR))/$(1)/equiv.log 2>&1 \
		|| { tail -20 $$(realpath $(BUILD_DIR))/$(1)/equiv.log; exit 1; }
	@tail -1 $$(realpath $(BUILD_DIR))/$(1)/equiv.log

# the RTL against synthesis
	@cd $$(realpath $(BUILD_DIR))/$(1)/equiv && { echo "input_paths:"; \
	   echo "  - ['in/ref.v'$(equiv_boxes)]"; echo "  - ['in/synth.v'$(equiv_boxes)]"; \
	   $$(call equiv_common,$(1)); echo "mode: replace"; echo "golden_x: $$(EQUIV_X_$(1))"; echo "coarse_cells: true"; \
	   echo "reset: {$$(EQUIV_RESET_$(1))}"; echo "reset_cycles: 64"; echo "unset_registers: chosen_after_reset"; \
	   echo "hints: ['in/stages']"; $$(if $$(EQUIV_JOB_$(1)),echo "$$(EQUIV_JOB_$(1))";) \
	   echo "report_json: synthesis.json"; } > synthesis.yaml
	cd $$(realpath $(BUILD_DIR))/$(1)/equiv && $(PIN) $(EQUIV_CMD) synthesis.yaml >> $$(realpath $(BUILD_DIR))/$(1)/equiv.log 2>&1 \
		|| { tail -20 $$(realpath $(BUILD_DIR))/$(1)/equiv.log; exit 1; }
	@tail -1 $$(realpath $(BUILD_DIR))/$(1)/equiv.log
.PHONY: $(1)-equivalence
endef
comma := ,
