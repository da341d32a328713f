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
signoff:
	$(MAKE) --no-print-directory signoff-port_slice
	$(MAKE) --no-print-directory signoff-cardoon_tre
	$(MAKE) --no-print-directory flat-timing check-latency scan-shift check-floorplan check-targets check-wells state-bench
	bash tests/four_state/run.sh
	$(MAKE) --no-print-directory handoff

clean:
	rm -rf $(BUILD)/port_slice $(BUILD)/cardoon_tre $(BUILD)/handoff
