# ----------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of the retry slice
# ----------------------------------------------------------------------

SHELL       := /bin/bash
NUM_CORES   ?= 4
BUILD       := build

.PHONY: all test test-function test-early test-flow signoff model clean

all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
