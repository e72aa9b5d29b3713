# ----------------------------------------------------------------------------
# config.mk  ORFS synthesis settings of the bank partition
# ----------------------------------------------------------------------------
LLC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM         = asap7
export PLATFORM_DIR     = $(LLC_ROOT)/build/platform/asap7
export DESIGN_NAME      = llc_bank
export DESIGN_NICKNAME  = llc_bank

export VERILOG_FILES    = $(sort $(wildcard $(LLC_ROOT)/rtl/llc_bank*.v) \
                            $(wildcard $(LLC_ROOT)/rtl/llc_sram_*.v)) \
                          $(LLC_ROOT)/rtl/llc_clock_gate.v
export SDC_FILE         = $(LLC_ROOT)/constraints/llc_bank_func.sdc

# SRAMs are black boxes with their kit views
SRAMS                   = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS  = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 940

# LVT first gives LVT flops and clock buffers. SLVT is left to the timing
# repair of the later stages, which load it: with SLVT offered to ABC, 40% of
# the mapped cells were SLVT (33% once placed), against a limit of 35%.
# Without it, placement repair reached the same slack with 1% SLVT.
export ASAP7_USE_VT            = LVT RVT

# The stock full-adder map gives slow ripple chains. Without -noabc the
# placed slack before repair was 30 ps worse for the same cell count.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# Cells keep their unit's name for fences and reports by unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export NUM_CORES              ?= 6
