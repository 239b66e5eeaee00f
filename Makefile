# Zionsville-KVM build
# build/ is a link to a scratch folder outside the checkout when it exists; otherwise a plain folder.

SHELL := /bin/bash
BUILD := build
# Placement and routing results depend on the thread count. The releases are
# built with 14. At 8 the flow gives another GDS; with release 1.0's flow it
# missed setup at slow on sig_2's reads, and with releases 1.0.2 and 1.0.3 it
# passes (records release-1.0.1, post-15 and post-19).
THREADS ?= 14
export THREADS

.PHONY: all test clean
all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
