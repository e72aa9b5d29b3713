# ----------------------------------------------------------------------------
# xcheck.mk  Four-state reset check of the slice in Icarus
# ----------------------------------------------------------------------------
# Included from the top Makefile, which sets BUILD and exports FLOW_HOME.

BUILD      ?= build
XCHECK_DIR := $(BUILD)/xcheck
XCHECK     := python3 tests/xcheck/run_xcheck.py

.PHONY: xcheck xcheck-bad

xcheck:
	$(XCHECK) --work $(XCHECK_DIR)/rtl

# ----------------------------------------------------------------------------
# Failure on a bad input
# ----------------------------------------------------------------------------
# The read port copy has no reset on its beat-1 flag, so rd_valid and
# rd_last are unknown at the first edge after the top leaves the power-up
# reset (edge 22). The same build then runs with a 20-edge watchdog, which
# must stop it before that edge. Exit 0 only when both fail as described.
XCHECK_BAD     := $(XCHECK_DIR)/bad
XCHECK_BAD_RTL := $(XCHECK_BAD)/rtl/llc_read_port.v

xcheck-bad:
	python3 tests/cases/make_xcheck_bad.py rtl/llc_read_port.v $(XCHECK_BAD_RTL)
	status=0; $(XCHECK) --work $(XCHECK_BAD) --replace $(XCHECK_BAD_RTL) \
	  > $(XCHECK_BAD)/check.log || status=$$?; \
	cat $(XCHECK_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "xcheck-bad: status $$status, expected 1"; exit 1; fi
	grep -qx "FAIL edge 22 (power-up, edges right after release): unknown on rd_valid rd_last" \
	  $(XCHECK_BAD)/check.log
	test $$(grep -c "^FAIL" $(XCHECK_BAD)/check.log) -eq 2
	grep -qx "15 passed, 1 failed" $(XCHECK_BAD)/check.log
	status=0; $(XCHECK) --work $(XCHECK_BAD) --run-only --watchdog 20 \
	  > $(XCHECK_BAD)/watchdog.log || status=$$?; \
	cat $(XCHECK_BAD)/watchdog.log; \
	if [ $$status -ne 1 ]; then echo "xcheck-bad: status $$status, expected 1"; exit 1; fi
	grep -qx "FAIL watchdog: simulation still running after 20 edges" $(XCHECK_BAD)/watchdog.log
	test $$(grep -c "^FAIL" $(XCHECK_BAD)/watchdog.log) -eq 1
	grep -qx "0 passed, 1 failed" $(XCHECK_BAD)/watchdog.log
	@echo "xcheck-bad: the check fails on the read port without its reset and on the watchdog, as it must"
