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

# Both levels to GDS with their hand-off views
all: llc_bank-gds llc_bank-views llc_slice-final llc_slice-views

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

# Whole sign-off runs, the bank first; reports in build/signoff/NAME
signoff: all
	$(MAKE) scan-ports SCAN_BANK_STAGE=6_final SCAN_SLICE_STAGE=6_final
	signoff run signoff/llc_bank.toml
	signoff run signoff/llc_slice.toml

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
