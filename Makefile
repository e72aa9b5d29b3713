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

# Whole sign-off runs, reports in build/signoff/NAME, and the project's
# flat checks across both levels (build/flat/report.rst). The bank's run
# needs only the bank, so under make -j it runs beside the top's flow; the
# top's run reads the bank's verdict (its levels check), so it comes after.
# The flat sessions run beside the top's sign-off once both levels are
# built; the flat report reads both verdicts, so it comes last.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

.PHONY: signoff-llc_bank signoff-llc_slice signoff-flat

signoff: signoff-llc_bank signoff-llc_slice signoff-flat
	$(MAKE) flat-report

signoff-flat: all
	$(MAKE) $(FLAT_FIGURES) $(FLAT_DIR)/budgets.sdc $(FLAT_DIR)/budgets_shift.sdc \
	  $(FLAT_DIR)/physical/figures.txt $(FLAT_DIR)/bench/report.json

signoff-llc_bank: llc_bank-gds llc_bank-views
	$(MAKE) llc_bank-scan-ports SCAN_BANK_STAGE=6_final
	$(MAKE) llc_bank-check-access
	signoff run signoff/llc_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-llc_slice: all signoff-llc_bank
	$(MAKE) llc_slice-scan-ports SCAN_SLICE_STAGE=6_final
	signoff run signoff/llc_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
