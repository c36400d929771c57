# Murphi protocol models

MURPHI_SRC := model/murphi
MURPHI_OUT := build/murphi
MURPHI_CC := cc
MURPHI_THREADS := 4

MURPHI_MODELS := phase phase_nolink trace
MURPHI_FAULTS := fault_phase_input_open fault_phase_skip_link_done \
	fault_trace_forward_two fault_trace_config_no_drain
MURPHI_VARIANTS := phase_nolink $(MURPHI_FAULTS)

.PHONY: model model-faults

model: $(addprefix $(MURPHI_OUT)/,$(MURPHI_MODELS))
	$(MURPHI_SRC)/check.sh pass $(MURPHI_OUT)/phase
	$(MURPHI_SRC)/check.sh pass $(MURPHI_OUT)/phase_nolink
	$(MURPHI_SRC)/check.sh pass $(MURPHI_OUT)/trace

model-faults: $(addprefix $(MURPHI_OUT)/,$(MURPHI_FAULTS))
	$(MURPHI_SRC)/check.sh fail $(MURPHI_OUT)/fault_phase_input_open \
		"forward event delivered outside its step"
	$(MURPHI_SRC)/check.sh fail $(MURPHI_OUT)/fault_phase_skip_link_done \
		"step closed without a link marker"
	$(MURPHI_SRC)/check.sh fail $(MURPHI_OUT)/fault_trace_forward_two \
		"update did not see the latest value"
	$(MURPHI_SRC)/check.sh fail $(MURPHI_OUT)/fault_trace_config_no_drain \
		"configuration read differs from reference"

$(MURPHI_OUT):
	mkdir -p $@

# Copy a model with one constant changed (variant, model, constant, value)
define murphi_variant
$(MURPHI_OUT)/$(1).m: $(MURPHI_SRC)/$(2).m | $(MURPHI_OUT)
	sed 's/^\(  $(3):\) [a-z]*;/\1 $(4);/' $$< > $$@.tmp
	grep -q '^  $(3): $(4);' $$@.tmp
	mv $$@.tmp $$@
endef

$(eval $(call murphi_variant,phase_nolink,phase,LINK_ENABLED,false))
$(eval $(call murphi_variant,fault_phase_input_open,phase,BUG_INPUT_OPEN,true))
$(eval $(call murphi_variant,fault_phase_skip_link_done,phase,BUG_SKIP_LINK_DONE,true))
$(eval $(call murphi_variant,fault_trace_forward_two,trace,BUG_FORWARD_TWO,true))
$(eval $(call murphi_variant,fault_trace_config_no_drain,trace,BUG_CONFIG_NO_DRAIN,true))

# Generate the verifiers
$(MURPHI_OUT)/phase.c $(MURPHI_OUT)/trace.c: $(MURPHI_OUT)/%.c: $(MURPHI_SRC)/%.m | $(MURPHI_OUT)
	rumur --threads $(MURPHI_THREADS) --output $@ $<

$(addprefix $(MURPHI_OUT)/,$(addsuffix .c,$(MURPHI_VARIANTS))): $(MURPHI_OUT)/%.c: $(MURPHI_OUT)/%.m
	rumur --threads $(MURPHI_THREADS) --output $@ $<

# Faults run on one thread, so the counterexample is the shortest one
$(addprefix $(MURPHI_OUT)/,$(addsuffix .c,$(MURPHI_FAULTS))): MURPHI_THREADS := 1

$(addprefix $(MURPHI_OUT)/,$(MURPHI_MODELS) $(MURPHI_FAULTS)): %: %.c
	$(MURPHI_CC) -O2 -mcx16 -o $@ $< -lpthread
