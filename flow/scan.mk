# ----------------------------------------------------------------------------
# scan.mk  Scan shift and scan port checks of each stitched level
# ----------------------------------------------------------------------------
# Included from the top Makefile, which sets BUILD and FLOW_HOME. The chain
# files are written by scan_stitch.tcl in each level's global placement stage.

SCAN_DIR         := $(BUILD)/scan/shift
SCAN_BANK_STAGE  ?= 3_place
SCAN_SLICE_STAGE ?= 3_2_place
SCAN_BANK_ODB    := $(BUILD)/llc_bank/$(SCAN_BANK_STAGE).odb
SCAN_SLICE_ODB   := $(BUILD)/llc_slice/$(SCAN_SLICE_STAGE).odb
SCAN_BANK_V      := $(SCAN_DIR)/llc_bank/$(SCAN_BANK_STAGE).v
SCAN_SLICE_V     := $(SCAN_DIR)/llc_slice/$(SCAN_SLICE_STAGE).v
SCAN_BANK_CHAINS := $(BUILD)/llc_bank/scan_chains.txt
SCAN_SHIFT       := python3 tests/scan_shift/scan_shift.py --lef $(BUILD)/platform/asap7/lef
SCAN_PORTS       := python3 tests/scan_shift/scan_ports.py --lef $(BUILD)/platform/asap7/lef

# Netlist of a database: $(1) database, $(2) netlist
define scan_netlist
	@mkdir -p $(dir $(2))
	SCAN_ODB=$(1) SCAN_NETLIST=$(2) openroad -exit -no_init -threads 1 \
	  tests/scan_shift/write_netlist.tcl > $(2).log 2>&1
endef

.PHONY: scan-shift llc_bank-scan-shift llc_slice-scan-shift scan-shift-bad
.PHONY: scan-ports llc_bank-scan-ports llc_slice-scan-ports scan-ports-bad

scan-shift: llc_bank-scan-shift llc_slice-scan-shift
scan-ports: llc_bank-scan-ports llc_slice-scan-ports

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
llc_bank-scan-shift: $(SCAN_BANK_ODB) $(SCAN_BANK_CHAINS)
	$(call scan_netlist,$(SCAN_BANK_ODB),$(SCAN_BANK_V))
	$(SCAN_SHIFT) --netlist $(SCAN_BANK_V) --top llc_bank --chains $(SCAN_BANK_CHAINS) \
	  --work $(SCAN_DIR)/sim/llc_bank

# The bank chains are reached through the slice's ports, in the bank's own
# netlist: bank b holds slice chains 16b to 16b+15
llc_slice-scan-shift: $(SCAN_SLICE_ODB) $(BUILD)/llc_slice/scan_chains.txt \
                      $(SCAN_BANK_ODB) $(SCAN_BANK_CHAINS)
	$(call scan_netlist,$(SCAN_BANK_ODB),$(SCAN_BANK_V))
	$(call scan_netlist,$(SCAN_SLICE_ODB),$(SCAN_SLICE_V))
	$(SCAN_SHIFT) --netlist $(SCAN_SLICE_V) --top llc_slice \
	  --chains $(BUILD)/llc_slice/scan_chains.txt \
	  --block llc_bank $(SCAN_BANK_V) $(SCAN_BANK_CHAINS) 16 \
	  --work $(SCAN_DIR)/sim/llc_slice

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Structure behind the functional-mode false paths from the scan inputs: each
# scan_in port reaches only scan data pins, and every scan enable comes from
# scan_en. A bank's own pins are proven on the bank's netlist.
llc_bank-scan-ports: $(SCAN_BANK_ODB)
	$(call scan_netlist,$(SCAN_BANK_ODB),$(SCAN_BANK_V))
	$(SCAN_PORTS) --netlist $(SCAN_BANK_V) --top llc_bank

llc_slice-scan-ports: $(SCAN_SLICE_ODB) $(SLICE_BANK_LEF)
	$(call scan_netlist,$(SCAN_SLICE_ODB),$(SCAN_SLICE_V))
	$(SCAN_PORTS) --netlist $(SCAN_SLICE_V) --top llc_slice --block llc_bank $(SLICE_BANK_LEF)

# ----------------------------------------------------------------------------
# Failure on a bad input
# ----------------------------------------------------------------------------
# tests/cases/scan_shift_bad.v holds one sound chain, one that skips a flop
# and one with an inverted link. The test must fail on exactly the two.
SCAN_BAD_LOG := $(SCAN_DIR)/sim/bad.log

scan-shift-bad:
	@mkdir -p $(SCAN_DIR)/sim
	if $(SCAN_SHIFT) --netlist tests/cases/scan_shift_bad.v --top scan_case \
	     --chains tests/cases/scan_shift_bad_chains.txt --work $(SCAN_DIR)/sim/bad \
	     > $(SCAN_BAD_LOG); then \
	  echo "scan-shift-bad: the miswired chains passed"; exit 1; fi
	cat $(SCAN_BAD_LOG)
	grep -q "^CHECK FAIL chain 1 walking one" $(SCAN_BAD_LOG)
	grep -q "^CHECK FAIL chain 2 random" $(SCAN_BAD_LOG)
	if grep -q "^CHECK FAIL chain 0" $(SCAN_BAD_LOG); then exit 1; fi
	grep -qx "5 passed, 10 failed" $(SCAN_BAD_LOG)
	@echo "scan-shift-bad: the shift test fails on the miswired chains, as it must"

# tests/cases/scan_ports_bad.v holds one sound scan input, one that also
# reaches a flop's D pin through a NAND, and one scan flop whose SE comes
# from logic. The check must fail on exactly the two faults.
SCAN_PORTS_BAD_LOG := $(BUILD)/scan/ports/bad.log

scan-ports-bad: platform
	@mkdir -p $(dir $(SCAN_PORTS_BAD_LOG))
	if $(SCAN_PORTS) --netlist tests/cases/scan_ports_bad.v --top scan_ports_case \
	     --block scan_ports_block tests/cases/scan_ports_block.lef \
	     > $(SCAN_PORTS_BAD_LOG); then \
	  echo "scan-ports-bad: the stray scan load and the gated scan enable passed"; exit 1; fi
	cat $(SCAN_PORTS_BAD_LOG)
	grep -q "^CHECK FAIL scan_in\[1\] reaches in1_mix/A " $(SCAN_PORTS_BAD_LOG)
	grep -q "^CHECK FAIL SE of c2_0 (.*) is driven by enable_gate/Y " $(SCAN_PORTS_BAD_LOG)
	test $$(grep -c "^CHECK FAIL" $(SCAN_PORTS_BAD_LOG)) -eq 2
	grep -qx "5 passed, 2 failed" $(SCAN_PORTS_BAD_LOG)
	@echo "scan-ports-bad: the check fails on the stray load and the gated enable, as it must"
