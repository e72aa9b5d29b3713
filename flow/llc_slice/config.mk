# ----------------------------------------------------------------------------
# config.mk  ORFS synthesis settings of the slice top
# ----------------------------------------------------------------------------
LLC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM         = asap7
export PLATFORM_DIR     = $(LLC_ROOT)/build/platform/asap7
export DESIGN_NAME      = llc_slice
export DESIGN_NICKNAME  = llc_slice

# The bank enters as a black box made from its own RTL, so that synthesis
# needs none of the bank's views. Its RTL and the SRAM wrappers are read
# only to resolve the hierarchy; the SRAM macros are black boxes from
# their Liberty, as in the bank's own synthesis.
export VERILOG_FILES    = $(sort $(wildcard $(LLC_ROOT)/rtl/*.v))
export SYNTH_BLACKBOXES = llc_bank
export SDC_FILE         = $(LLC_ROOT)/constraints/llc_slice_func.sdc

SRAMS                   = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS  = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 940

# LVT first gives LVT flops and clock buffers. SLVT is left out of mapping:
# the top's logic meets 940 ps with LVT and RVT alone, and ABC would put a
# third of the cells in SLVT against a bound of 35%. Placement repair may
# still swap a critical cell to SLVT.
export ASAP7_USE_VT            = LVT RVT

# The stock full-adder map gives slow ripple chains on the counters. Yosys's
# own ABC pass ahead of the Liberty mapping changed cells, area and slack by
# under 1% here, so it is left out as at the bank.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# Cells keep their unit's name for fences and reports by unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export NUM_CORES              ?= 6
