# Zionsville-KVM build
# build/ is a link to a scratch folder outside the checkout when it exists; otherwise a plain folder.

SHELL := /bin/bash
BUILD := build
# Placement and routing results depend on the thread count. Release 1.0 was
# built with 14, and at 8 the SRAM reads of sig_2 miss setup at slow.
THREADS ?= 14
export THREADS

.PHONY: all test clean
all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
