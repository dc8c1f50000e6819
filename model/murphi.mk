# MODEL CHECKING OF THE MISS PROTOCOL

MURPHI_SRC     := model/murphi
MURPHI_BUILD   := build/murphi
RUMUR          ?= rumur
MURPHI_CC      ?= cc
MURPHI_CFLAGS  := -O2 -mcx16 -pthread
MURPHI_THREADS ?= 4
MURPHI_LIMIT_S := 300

MURPHI_MODELS := line_protocol bank_pipeline

# The pipeline model ends in a state that only stutters, so progress is its liveness property.
line_protocol_RUMUR_FLAGS :=
bank_pipeline_RUMUR_FLAGS := --deadlock-detection off

# Each switch names a rule of the design; with it turned off the model must find a counterexample.
line_protocol_SWITCHES := PORT_GATING L1_RESET_DOMAIN
bank_pipeline_SWITCHES := LAUNCH_RESERVATION CONFIG_WAITS BASE_CLEARS_VALID FILL_BYPASS

.PHONY: model model-clean

# MODELS AS DESIGNED
define murphi_model
$(MURPHI_BUILD)/$(1).pass: $(MURPHI_SRC)/$(1).m
	@mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --quiet --threads $(MURPHI_THREADS) $($(1)_RUMUR_FLAGS) --output $(MURPHI_BUILD)/$(1).c $$<
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c
	/usr/bin/time -f "wall %e s, peak %M KB" -o $(MURPHI_BUILD)/$(1).time \
	  timeout $(MURPHI_LIMIT_S) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || \
	  { tail -40 $(MURPHI_BUILD)/$(1).log; echo "MODEL FAIL $(1)"; exit 1; }
	grep -q "No error found" $(MURPHI_BUILD)/$(1).log
	@grep -E "states, .* rules fired" $(MURPHI_BUILD)/$(1).log | sed 's/^[[:space:]]*/MODEL PASS $(1): /'
	@cat $(MURPHI_BUILD)/$(1).time
	@touch $$@
endef

# ONE RULE TURNED OFF
define murphi_switch
$(MURPHI_BUILD)/$(1)-no-$(2).fail: $(MURPHI_SRC)/$(1).m
	@mkdir -p $(MURPHI_BUILD)
	sed 's/^\(  $(2): \)true;/\1false;/' $$< > $(MURPHI_BUILD)/$(1)-no-$(2).m
	grep -q "^  $(2): false;" $(MURPHI_BUILD)/$(1)-no-$(2).m
	$(RUMUR) --quiet --threads $(MURPHI_THREADS) $($(1)_RUMUR_FLAGS) --output $(MURPHI_BUILD)/$(1)-no-$(2).c $(MURPHI_BUILD)/$(1)-no-$(2).m
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$(1)-no-$(2) $(MURPHI_BUILD)/$(1)-no-$(2).c
	! timeout $(MURPHI_LIMIT_S) $(MURPHI_BUILD)/$(1)-no-$(2) > $(MURPHI_BUILD)/$(1)-no-$(2).log 2>&1
	grep -q "error(s) found" $(MURPHI_BUILD)/$(1)-no-$(2).log
	@sed -n '/error trace for the error/{n;n;p;q}' $(MURPHI_BUILD)/$(1)-no-$(2).log | sed 's/^[[:space:]]*/COUNTEREXAMPLE $(1) without $(2): /'
	@touch $$@
endef

$(foreach m,$(MURPHI_MODELS),$(eval $(call murphi_model,$(m))))
$(foreach m,$(MURPHI_MODELS),$(foreach s,$($(m)_SWITCHES),$(eval $(call murphi_switch,$(m),$(s)))))

model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.pass) \
       $(foreach m,$(MURPHI_MODELS),$($(m)_SWITCHES:%=$(MURPHI_BUILD)/$(m)-no-%.fail))

model-clean:
	rm -rf $(MURPHI_BUILD)
