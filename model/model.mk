MODEL_OUT := build/model-check
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC := cc -O2 -mcx16 -pthread

# ordering.m ends in a state that only repeats itself once every tile is
# released, so it is checked for stuck states; slice_pipeline.m always has its
# clock rule and is checked for stuttering
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --set-capacity 1073741824

# $(1) run name, $(2) model, $(3) constant, $(4) its value, $(5) deadlock mode
define model_build
	mkdir -p $(MODEL_OUT)
	sed 's/^  $(3): .*;$$/  $(3): $(4);/' model/$(2).m > $(MODEL_OUT)/$(1).m
	grep -q '^  $(3): $(4);$$' $(MODEL_OUT)/$(1).m
	$(MODEL_RUMUR) --deadlock-detection $(5) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	$(MODEL_CC) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c
	status=0; timeout $(MODEL_SECONDS) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || status=$$?; \
	  echo $$status > $(MODEL_OUT)/$(1).status
	if [ "$$(cat $(MODEL_OUT)/$(1).status)" = 124 ]; then \
	  echo "$(1): ran past $(MODEL_SECONDS) s"; exit 1; fi
endef

define model_pass
	$(call model_build,$(1),$(2),$(3),$(4),$(5))
	if [ "$$(cat $(MODEL_OUT)/$(1).status)" != 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
	  grep -v 'states explored in' $(MODEL_OUT)/$(1).log | tail -60; echo "$(1): FAIL"; exit 1; fi
	echo "$(1): pass, $$(grep -A2 'State Space Explored' $(MODEL_OUT)/$(1).log | tail -1 | xargs)"
endef

# the run must end in a deadlock and nothing else
define model_deadlock
	$(call model_build,$(1),$(2),$(3),$(4),$(5))
	if [ "$$(cat $(MODEL_OUT)/$(1).status)" = 0 ] \
	  || ! grep -A2 'error trace for the error' $(MODEL_OUT)/$(1).log | grep -x '[[:space:]]*deadlock' > /dev/null; then \
	  grep -v 'states explored in' $(MODEL_OUT)/$(1).log | tail -60; echo "$(1): no deadlock found"; exit 1; fi
	echo "$(1): deadlock found as expected, trace in $(MODEL_OUT)/$(1).log"
endef

.PHONY: model
model:
	$(call model_pass,ordering,ordering,RULE_KEPT,true,stuck)
	$(call model_deadlock,ordering_rule_broken,ordering,RULE_KEPT,false,stuck)
	$(call model_pass,slice_pipeline,slice_pipeline,BANK_STREAM,false,stuttering)
	$(call model_pass,slice_bank_stream,slice_pipeline,BANK_STREAM,true,stuttering)
