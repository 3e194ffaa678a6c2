model_dir := build/model
model_seconds := 300
model_threads := 4

# sizes: the model file, then the constants changed from the file's values
model_runs := messages_contexts messages_reorder pipeline_reorder pipeline_contexts pipeline_opens \
  pipeline_names pipeline_words
model_messages_contexts := messages
model_messages_reorder := messages FLOWS=1 FIRST_FLOW_BEATS=3 INPUT_DEPTH=2
model_pipeline_reorder := pipeline
model_pipeline_contexts := pipeline FLOWS=2 HANDLES=2 FIRST_FLOW_BEATS=1 CHECK_PROGRESS=false
model_pipeline_opens := pipeline FLOWS=3 HANDLES=3 FIRST_FLOW_BEATS=0 SECOND_FLOW_BEATS=0 CHECK_PROGRESS=false \
  NAME_WORDS=1
model_pipeline_names := pipeline FLOWS=2 HANDLES=2 FIRST_FLOW_BEATS=1 SECOND_FLOW_BEATS=0 NAME_WORDS=2
model_pipeline_words := pipeline FIRST_FLOW_BEATS=2 NAME_WORDS=3

# faults: a size with one fix switched off, and the error the model must report
model_faults := messages_close messages_limit messages_open messages_clear messages_flow messages_last \
  pipeline_trim pipeline_close pipeline_limit pipeline_open pipeline_credit pipeline_free pipeline_flow \
  pipeline_last pipeline_divert pipeline_release
model_messages_close := $(model_messages_reorder) CLOSE_AFTER_DATA=false
model_messages_limit := $(model_messages_reorder) HOLD_AT_LIMIT=false
model_messages_open := $(model_messages_contexts) HOLD_OPEN=false
model_messages_clear := $(model_messages_contexts) CLEAR_ON_ALLOCATE=false
model_messages_flow := $(model_messages_contexts) HOLD_WAITING_FLOW=false
model_messages_last := $(model_messages_reorder) CLOSE_ON_LAST_ENTRY=false
model_pipeline_trim := $(model_pipeline_reorder) TRIM_SEES_FLIGHT=false
model_pipeline_close := $(model_pipeline_reorder) CLOSE_AFTER_DATA=false
model_pipeline_limit := $(model_pipeline_reorder) HOLD_AT_LIMIT=false
model_pipeline_open := $(model_pipeline_opens) HOLD_OPEN=false
model_pipeline_credit := $(model_pipeline_names) CREDIT_PER_ENTRY=false
model_pipeline_free := $(model_pipeline_opens) FREE_AFTER_LEAVE=false
model_pipeline_flow := $(model_pipeline_opens) HOLD_WAITING_FLOW=false
model_pipeline_last := $(model_pipeline_reorder) CLOSE_ON_LAST_ENTRY=false
model_pipeline_divert := $(model_pipeline_contexts) DIVERT_TO_WINDOW=false
model_pipeline_release := $(model_pipeline_opens) FREE_ON_BOTH_EVENTS=false
model_error_messages_close := flow closed before its contiguous bytes were delivered
model_error_messages_limit := in-order bytes dropped at the window limit
model_error_messages_open := no-context record while a context was finishing
model_error_messages_clear := byte of another flow
model_error_messages_flow := beat of a flow passed its waiting open
model_error_messages_last := flow closed before its contiguous bytes were delivered
model_error_pipeline_trim := byte is not the first copy
model_error_pipeline_close := merge writes a context whose close has passed
model_error_pipeline_limit := in-order bytes dropped at the window limit
model_error_pipeline_open := no-context record while a context was finishing
model_error_pipeline_credit := transfer arrives at a full result buffer
model_error_pipeline_free := context reused before its record left
model_error_pipeline_flow := beat of a flow passed its waiting open
model_error_pipeline_last := flow closed before its contiguous bytes were delivered
model_error_pipeline_divert := flow closed before its contiguous bytes were delivered
model_error_pipeline_release := context reused before its record left

.PHONY: model model-faults model-tools

model: $(addprefix model-run-,$(model_runs))

model-faults: $(addprefix model-fault-,$(model_faults))

model-tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

# build one verifier: $(1) run name, $(2) model file, $(3) constant settings
define model_build
	@mkdir -p $(model_dir)
	sed -e '' $(foreach setting,$(3),-e 's/^  $(firstword $(subst =, ,$(setting))): .*;/  $(subst =,: ,$(setting));/') \
	  model/$(2).m > $(model_dir)/$(1).m
	rumur --quiet --threads $(model_threads) --output $(model_dir)/$(1).c $(model_dir)/$(1).m
	cc -std=c11 -O2 -mcx16 -o $(model_dir)/$(1) $(model_dir)/$(1).c -lpthread
endef

define model_run_rule
.PHONY: model-run-$(1)
model-run-$(1): model-tools
	$(call model_build,$(1),$(firstword $(model_$(1))),$(wordlist 2,99,$(model_$(1))))
	@start=$$$$(date +%s); \
	  timeout $(model_seconds) $(model_dir)/$(1) > $(model_dir)/$(1).log 2>&1 \
	  || { tail -n 40 $(model_dir)/$(1).log; echo '$(1): FAILED, see $(model_dir)/$(1).log'; exit 1; }; \
	  echo "$(1): $$$$(( $$$$(date +%s) - start )) s wall"
	@grep -A 2 'State Space Explored' $(model_dir)/$(1).log | grep states | sed 's/^[[:space:]]*/$(1): /'
endef

define model_fault_rule
.PHONY: model-fault-$(1)
model-fault-$(1): model-tools
	$(call model_build,$(1),$(firstword $(model_$(1))),$(wordlist 2,99,$(model_$(1))))
	@if timeout $(model_seconds) $(model_dir)/$(1) > $(model_dir)/$(1).log 2>&1; then \
	  echo '$(1): no error found with the fix switched off'; exit 1; fi
	@grep -q '$(model_error_$(1))' $(model_dir)/$(1).log \
	  || { echo '$(1): stopped on another error, see $(model_dir)/$(1).log'; exit 1; }
	@echo '$(1): $(model_error_$(1))'
endef

$(foreach run,$(model_runs),$(eval $(call model_run_rule,$(run))))
$(foreach fault,$(model_faults),$(eval $(call model_fault_rule,$(fault))))
