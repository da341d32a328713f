# Cardoon-TRE build. Every result lands under build/, which may be a link.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all test signoff clean

all: signoff

include flow/port_slice.mk
include flow/cardoon_tre.mk

clean:
	rm -rf $(BUILD)/port_slice $(BUILD)/cardoon_tre
