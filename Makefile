# Cardoon-TRE build. Every result lands under build/, which may be a link.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

# Tracked files keep the date of their last content change, so that a stage
# is redone when its inputs change, not when the checkout is laid anew
RESTAMP := $(shell python3 scripts/restamp.py $(BUILD))

.PHONY: all test signoff clean

all: signoff

include flow/port_slice.mk
include flow/cardoon_tre.mk
include tests/checks.mk
include flow/handoff.mk

# Every level to GDS, sign-off at both levels, then the project's own checks
# and the hand-off views. A failing step does not stop the ones after it, so
# that one run gives every result; the steps that failed are listed at the
# end and make fails.
SIGNOFF_STEPS := signoff-port_slice signoff-cardoon_tre flat-timing check-latency scan-shift \
  check-floorplan check-targets check-wells state-bench four-state handoff

.PHONY: four-state
four-state:
	bash tests/four_state/run.sh

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

clean:
	rm -rf $(BUILD)/port_slice $(BUILD)/cardoon_tre $(BUILD)/handoff
