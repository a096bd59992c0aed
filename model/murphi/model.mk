# MURPHI MODELS

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc

MODELS := line_link context_pass

# name, model, constant, value and the error that the run must report
MODEL_COUNTEREXAMPLES := \
  lost_cleared_at_grant:line_link:LOST_RULE:1 \
  lost_taken_at_request:line_link:LOST_RULE:2 \
  ready_without_flight:line_link:READY_RULE:1 \
  no_grant_mask:line_link:GRANT_MASK:false \
  no_request_gap:line_link:REQUEST_GAP:false \
  ahb_inside_sequence:context_pass:AHB_BETWEEN:false \
  copy_at_line0:context_pass:COPY_AT_LINE0:true \
  no_shadow_bypass:context_pass:SHADOW_BYPASS:false

error_lost_cleared_at_grant := a line is missing and the request does not say lost
error_lost_taken_at_request := a line is missing and the request does not say lost
error_ready_without_flight := receive FIFO overflow
error_no_grant_mask := grant without a request
error_no_request_gap := deadlock
error_ahb_inside_sequence := ROWS read does not return the count
error_copy_at_line0 := a row uses settings of another frame
error_no_shadow_bypass := a row uses settings of another frame

.PHONY: model model-counterexamples

model: $(MODELS:%=$(MODEL_OUT)/%.log)

$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits 1 on an error, and a time-out fails the run.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { grep -v "states explored" $@.run | tail -40; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	@grep -E "states, .* rules fired" $@

define model_counterexample
$(MODEL_OUT)/cex/$(1).m: $(MODEL_SRC)/$(2).m
	@mkdir -p $$(@D)
	sed 's/^\(  $(3):\) [^;]*;/\1 $(4);/' $$< > $$@
	grep -q '^  $(3): $(4);' $$@

$(MODEL_OUT)/cex/$(1).log: $(MODEL_OUT)/cex/$(1).bin
	timeout $(MODEL_TIMEOUT) $$< > $$@.run 2>&1; test $$$$? -eq 1
	grep -q "$(error_$(1))" $$@.run
	mv $$@.run $$@
	@echo "$(1): $(error_$(1))"

model-counterexamples: $(MODEL_OUT)/cex/$(1).log
endef

$(foreach c,$(MODEL_COUNTEREXAMPLES),$(eval $(call model_counterexample,$(word 1,$(subst :, ,$(c))),$(word 2,$(subst :, ,$(c))),$(word 3,$(subst :, ,$(c))),$(word 4,$(subst :, ,$(c))))))

$(MODEL_OUT)/cex/%.c: $(MODEL_OUT)/cex/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_OUT)/cex/%.bin: $(MODEL_OUT)/cex/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread
