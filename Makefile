# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off of the Irvine-LLC slice
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    := /tmp

BUILD := build
LEVELS := llc_bank llc_slice

.PHONY: all ci check bench early signoff model docs clean

all: llc_bank-place llc_slice-place

# ----------------------------------------------------------------------------
# Flow stages by level
# ----------------------------------------------------------------------------
-include flow/llc_bank.mk
-include flow/llc_slice.mk
-include flow/scan.mk
-include flow/xcheck.mk
-include flow/flat.mk
-include model/model.mk

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
bench:
	signoff run signoff/llc_slice.toml --only lock,design,bench

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
