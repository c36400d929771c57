# Hand-off views

HANDOFF_BUILD ?= build
HANDOFF_SIGNOFF ?= $(HANDOFF_BUILD)/signoff
HANDOFF_OUT ?= build/handoff

.PHONY: handoff

# Views of both levels from their final databases and sign-off runs, which must exist already
handoff:
	@HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_OUT=$(HANDOFF_OUT) flow/handoff.sh

.PHONY: handoff-check handoff-bad

# Check a hand-off folder that exists already
handoff-check:
	@flow/handoff.sh --check $(HANDOFF_OUT)

# Each broken view of a good hand-off folder must fail the view check with its own message
handoff-bad:
	@for fault in empty_shift_lib missing_sdc wrong_cell; do \
		expected=$$(tests/cases/handoff_break.sh $(HANDOFF_OUT) build/handoff_bad $$fault) || exit 1; \
		if flow/handoff.sh --check build/handoff_bad >build/handoff_bad.log 2>&1; then \
			echo "handoff: $$fault was not caught"; exit 1; \
		fi; \
		if grep -qF "handoff: FAILED, $$expected" build/handoff_bad.log; then \
			echo "handoff: $$fault failed as expected ($$expected)"; \
		else \
			cat build/handoff_bad.log; echo "handoff: $$fault failed with another message"; exit 1; \
		fi; \
	done; rm -rf build/handoff_bad build/handoff_bad.log
