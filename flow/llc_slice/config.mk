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

# The banks are hardened, so their RTL and the SRAM wrappers stay out and
# llc_bank comes in as a black box from its Liberty view.
export VERILOG_FILES    = $(filter-out %/llc_bank.v %/llc_bank_%.v %/llc_sram_%.v, \
                            $(sort $(wildcard $(LLC_ROOT)/rtl/*.v)))
export SDC_FILE         = $(LLC_ROOT)/constraints/llc_slice_func.sdc

# SLICE_BANK_LEF and SLICE_BANK_LIB come from flow/llc_slice.mk
export ADDITIONAL_LEFS  = $(SLICE_BANK_LEF)
export ADDITIONAL_LIBS  = $(SLICE_BANK_LIB)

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
