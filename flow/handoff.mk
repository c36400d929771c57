# Hand-off views

HANDOFF_BUILD ?= build
HANDOFF_SIGNOFF ?= $(HANDOFF_BUILD)/signoff
HANDOFF_OUT ?= build/handoff

.PHONY: handoff

# Views of both levels from their final databases and sign-off runs, which must exist already
handoff:
	@HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_OUT=$(HANDOFF_OUT) flow/handoff.sh
