# ----------------------------------------------------------------------------
# llc_slice.mk  Flow stages of the slice top
# ----------------------------------------------------------------------------
# Included from the top Makefile, which sets BUILD and FLOW_HOME, after
# flow/llc_bank.mk, which makes the platform copy. Every stage depends on a
# content stamp of its inputs (scripts/stamp.sh), never on dates.

SLICE_DIR      := $(BUILD)/llc_slice
SLICE_STAMPS   := $(SLICE_DIR)/stamps
SLICE_REPORTS  := $(SLICE_DIR)/reports
SLICE_LOGS     := $(SLICE_DIR)/logs
SLICE_ORFS     := $(SLICE_DIR)/orfs
SLICE_RESULTS  := $(SLICE_ORFS)/results/asap7/llc_slice/base
# Runs repeat exactly only at a fixed thread count. T19, the top that signs
# off, ran synthesis and the stages from the floorplan to the hold repair at
# placement on 6 threads, and the pins and everything from the shift-mode
# tree on 8; each stage is pinned to its count below, so that a rebuild
# from an empty build folder repeats T19.
# SLICE_THREADS on the command line sets every stage at once.
SLICE_THREADS        ?= 6
SLICE_PLACE_THREADS  ?= 6
SLICE_ROUTE_THREADS  ?= 8

SLICE_RTL      := $(sort $(wildcard rtl/*.v))
SLICE_SDC      := constraints/llc_slice_func.sdc constraints/llc_slice_shift.sdc
SLICE_COMMON   := flow/llc_slice/load.tcl flow/llc_slice/outline.tcl

# The bank enters as a macro from its own views. Synthesis needs none of
# them: it reads the bank's RTL as a black box. The stages from the
# floorplan to the detailed route are built on the views of the bank's
# routed stage (build/llc_bank/views_5_2_route), so that the top is placed
# and routed while the bank's ECO rounds run: their clock figures agree
# with the final views' within 0.2 ps (B14), and their port arcs change
# only by the ECO's repairs. The top's ECO stages, its final database and
# its own views read the bank's final views (build/llc_bank/views), as
# sign-off and flat timing do. SLICE_BANK_VIEWS on the command line sets
# every stage at once.
SLICE_BANK_EARLY  := $(BUILD)/llc_bank/views_5_2_route
SLICE_BANK_FINAL  := $(BUILD)/llc_bank/views
SLICE_BANK_VIEWS  ?= $(SLICE_BANK_EARLY)
SLICE_BANK_LEF    ?= $(SLICE_BANK_VIEWS)/llc_bank.lef
SLICE_BANK_LIB_SS ?= $(SLICE_BANK_VIEWS)/llc_bank_SS.lib
SLICE_BANK_LIB_TT ?= $(SLICE_BANK_VIEWS)/llc_bank_TT.lib
SLICE_BANK_LIB_FF ?= $(SLICE_BANK_VIEWS)/llc_bank_FF.lib
SLICE_BANK_LIB    ?= $(SLICE_BANK_LIB_SS)
SLICE_BANK_GDS    ?= $(BUILD)/llc_bank/6_final.gds

SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(abspath flow/llc_slice/config.mk) \
                    WORK_HOME=$(abspath $(SLICE_ORFS)) \
                    NUM_CORES=$(SLICE_THREADS) \
                    DONT_USE_CELLS="$(SLICE_DONT_USE)"

SLICE_ENV = LLC_SLICE_BUILD=$(SLICE_DIR) PLATFORM_DIR=$(PLATFORM_COPY) NUM_CORES=$(SLICE_THREADS) \
            BANK_LEF=$(SLICE_BANK_LEF) BANK_LIB=$(SLICE_BANK_LIB) \
            BANK_LIB_SS=$(SLICE_BANK_LIB_SS) BANK_LIB_TT=$(SLICE_BANK_LIB_TT) \
            BANK_LIB_FF=$(SLICE_BANK_LIB_FF) BANK_GDS=$(SLICE_BANK_GDS) \
            SDC_FUNC=constraints/llc_slice_func.sdc SDC_SHIFT=constraints/llc_slice_shift.sdc \
            TIMING_LIB_DIR=$(TIMING_LIB)

# A stage's list of sessions as a file for its stamp, rewritten only when
# the list changes; expands to the file's name
slice_steps = $(shell mkdir -p $(SLICE_STAMPS) && f=$(SLICE_STAMPS)/$(1).steps && \
                echo "$(2)" | cmp -s - $$f || echo "$(2)" > $$f; echo $(SLICE_STAMPS)/$(1).steps)

# Sequential libraries whose clock gates pass the clock in shift mode, for
# the sessions that load corners with parasitics (flow/common/timing_liberty.sh)
TIMING_LIB := $(BUILD)/platform/timing

$(BUILD)/platform/timing_stamp: FORCE
	@scripts/stamp.sh $@ flow/common/timing_liberty.sh

$(TIMING_LIB)/done: $(BUILD)/platform/timing_stamp $(PLATFORM_COPY)/config.mk
	flow/common/timing_liberty.sh $(PLATFORM_COPY) $(TIMING_LIB)

# The script shown failing on a library whose clock gate has another
# condition
.PHONY: timing-liberty-bad
timing-liberty-bad:
	@if flow/common/timing_liberty.sh tests/cases/timing_liberty_bad $(BUILD)/timing_liberty_bad; then \
	  echo "timing_liberty.sh passed a bad library"; exit 1; \
	else echo "timing_liberty.sh failed on the bad library, as it should"; fi

# Each stage names its own count, since a prerequisite built for a later
# stage would otherwise take that stage's count.
$(addprefix $(SLICE_DIR)/,1_synth.v 2_1_floorplan.odb 2_2_macro.odb 2_4_pdn.odb 3_1_gpl.odb \
  3_2_place.odb 4_1_cts.odb 4_2_repair.odb 4_3_hold.odb): SLICE_THREADS = $(SLICE_PLACE_THREADS)
$(addprefix $(SLICE_DIR)/,2_3_pins.odb 4_4_shift.odb 5_1_grt.odb 5_2_hold.odb 5_2_recover.odb 5_3_route.odb \
  5_3_route.spef 5_4_eco.odb 5_4_swap.odb 5_5_flat.odb 6_final.odb 6_final.gds): SLICE_THREADS = $(SLICE_ROUTE_THREADS)

# Each stage, and the stamp that it reads, names its own bank views, since
# a prerequisite built for a later stage would otherwise take that stage's.
SLICE_EARLY_STAGES := 2_1_floorplan 2_2_macro 2_3_pins 2_4_pdn 3_1_gpl 3_2_place 4_1_cts 4_2_repair \
                      4_3_hold 4_4_shift 5_1_grt 5_2_hold 5_2_recover 5_3_route
SLICE_LATE_STAGES  := 5_4_eco 5_4_swap 5_5_flat 6_final
$(foreach stage,$(SLICE_EARLY_STAGES),$(SLICE_STAMPS)/$(stage) $(SLICE_DIR)/$(stage).odb) \
  $(SLICE_DIR)/5_3_route.spef: SLICE_BANK_VIEWS = $(SLICE_BANK_EARLY)
$(foreach stage,$(SLICE_LATE_STAGES),$(SLICE_STAMPS)/$(stage) $(SLICE_DIR)/$(stage).odb) \
  $(SLICE_DIR)/6_final.gds $(SLICE_STAMPS)/views: SLICE_BANK_VIEWS = $(SLICE_BANK_FINAL)
$(SLICE_DIR)/views/%: SLICE_BANK_VIEWS = $(SLICE_BANK_FINAL)

# One openroad session a stage, logged under the script's name
define slice_openroad
	@mkdir -p $(SLICE_LOGS) $(SLICE_REPORTS)
	$(SLICE_ENV) openroad -exit -no_init -threads $(SLICE_THREADS) flow/llc_slice/$(1).tcl \
	  2>&1 | tee $(SLICE_LOGS)/$(1).log
endef

.PHONY: llc_slice-synth llc_slice-floorplan llc_slice-gpl llc_slice-place \
        llc_slice-cts llc_slice-grt llc_slice-hold llc_slice-route llc_slice-eco llc_slice-swap llc_slice-final llc_slice-views \
        llc_slice-flat-eco llc_slice-image llc_slice-picture-routed llc_slice-picture-readme llc_slice-bumps check-floorplan-top check-floorplan-top-bad

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
llc_slice-synth: $(SLICE_DIR)/1_synth.v

$(SLICE_STAMPS)/synth: FORCE
	@scripts/stamp.sh $@ $(SLICE_RTL) flow/llc_slice/config.mk $(SLICE_SDC) \
	  flow/common/platform.sh

# Yosys's netlist only: the flow's own database of it would need the bank's
# abstract
$(SLICE_DIR)/1_synth.v: $(SLICE_STAMPS)/synth $(PLATFORM_COPY)/config.mk
	@mkdir -p $(SLICE_REPORTS) $(SLICE_LOGS)
	rm -rf $(SLICE_ORFS)
	$(SLICE_ORFS_MAKE) $(abspath $(SLICE_RESULTS))/1_2_yosys.v 2>&1 | tee $(SLICE_LOGS)/1_synth.log
	cp $(SLICE_RESULTS)/1_2_yosys.v $@.new
	cp $(SLICE_ORFS)/reports/asap7/llc_slice/base/synth_stat.txt $(SLICE_REPORTS)/1_synth_stat.txt
	mv $@.new $@

# ----------------------------------------------------------------------------
# Floorplan: die, banks, pins, grid
# ----------------------------------------------------------------------------
llc_slice-floorplan: $(SLICE_DIR)/2_4_pdn.odb

$(SLICE_STAMPS)/2_1_floorplan: FORCE $(SLICE_DIR)/1_synth.v $(SLICE_BANK_LEF)
	@scripts/stamp.sh $@ $(SLICE_DIR)/1_synth.v $(SLICE_BANK_LEF) $(SLICE_BANK_LIB) \
	  $(SLICE_COMMON) flow/llc_slice/2_1_floorplan.tcl flow/common/scan_swap.tcl

$(SLICE_DIR)/2_1_floorplan.odb: $(SLICE_STAMPS)/2_1_floorplan
	$(call slice_openroad,2_1_floorplan)

$(SLICE_STAMPS)/2_2_macro: FORCE $(SLICE_DIR)/2_1_floorplan.odb
	@scripts/stamp.sh $@ $(SLICE_DIR)/2_1_floorplan.odb $(SLICE_COMMON) flow/llc_slice/2_2_macro.tcl

$(SLICE_DIR)/2_2_macro.odb: $(SLICE_STAMPS)/2_2_macro
	$(call slice_openroad,2_2_macro)

# Only the slice's pin order counts, not the rest of the integration notes
$(SLICE_STAMPS)/2_3_pins: FORCE $(SLICE_DIR)/2_2_macro.odb
	@python3 flow/common/pin_table.py doc/integration.rst "1. Slice south edge" > $(SLICE_DIR)/pin_order.txt
	@scripts/stamp.sh $@ $(SLICE_DIR)/2_2_macro.odb $(SLICE_COMMON) flow/llc_slice/2_3_pins.tcl \
	  flow/common/pin_table.py $(SLICE_DIR)/pin_order.txt

$(SLICE_DIR)/2_3_pins.odb: $(SLICE_STAMPS)/2_3_pins
	$(call slice_openroad,2_3_pins)

$(SLICE_STAMPS)/2_4_pdn: FORCE $(SLICE_DIR)/2_3_pins.odb
	@scripts/stamp.sh $@ $(SLICE_DIR)/2_3_pins.odb $(SLICE_COMMON) flow/llc_slice/2_4_pdn.tcl \
	  flow/llc_slice/bumps.tcl

$(SLICE_DIR)/2_4_pdn.odb: $(SLICE_STAMPS)/2_4_pdn
	$(call slice_openroad,2_4_pdn)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# llc_slice-gpl stops after global placement and its checks, for CI
llc_slice-gpl: $(SLICE_DIR)/3_1_gpl.odb
llc_slice-place: $(SLICE_DIR)/3_2_place.odb

$(SLICE_STAMPS)/3_1_gpl: FORCE $(SLICE_DIR)/2_4_pdn.odb
	@scripts/stamp.sh $@ $(SLICE_DIR)/2_4_pdn.odb $(SLICE_DIR)/1_synth.v $(SLICE_COMMON) $(SLICE_SDC) \
	  flow/llc_slice/3_1_gpl.tcl flow/llc_slice/checks.tcl flow/common/scan_stitch.tcl

$(SLICE_DIR)/3_1_gpl.odb: $(SLICE_STAMPS)/3_1_gpl
	$(call slice_openroad,3_1_gpl)

$(SLICE_STAMPS)/3_2_place: FORCE $(SLICE_DIR)/3_1_gpl.odb
	@scripts/stamp.sh $@ $(SLICE_DIR)/3_1_gpl.odb $(SLICE_COMMON) $(SLICE_SDC) \
	  flow/llc_slice/3_2_place.tcl flow/llc_slice/checks.tcl

$(SLICE_DIR)/3_2_place.odb: $(SLICE_STAMPS)/3_2_place
	$(call slice_openroad,3_2_place)
	sed -n '/Final congestion report/,/^Total/p' $(SLICE_LOGS)/3_2_place.log \
	  >> $(SLICE_REPORTS)/3_2_congestion.txt

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# One corner a session after the tree in functional mode: setup at SS, hold
# at FF. Shift mode, with its one clock, repairs hold at both in 4_4_shift.
llc_slice-cts: $(SLICE_DIR)/4_4_shift.odb

$(SLICE_STAMPS)/4_1_cts: FORCE $(SLICE_DIR)/3_2_place.odb
	@scripts/stamp.sh $@ $(SLICE_DIR)/3_2_place.odb $(SLICE_COMMON) $(SLICE_SDC) \
	  flow/llc_slice/4_1_cts.tcl flow/llc_slice/checks.tcl

$(SLICE_DIR)/4_1_cts.odb: $(SLICE_STAMPS)/4_1_cts
	$(call slice_openroad,4_1_cts)

$(SLICE_STAMPS)/4_2_repair: FORCE $(SLICE_DIR)/4_1_cts.odb
	@scripts/stamp.sh $@ $(SLICE_DIR)/4_1_cts.odb $(SLICE_COMMON) $(SLICE_SDC) \
	  $(SLICE_BANK_LIB_SS) flow/llc_slice/4_2_repair.tcl flow/llc_slice/checks.tcl flow/llc_slice/placement_hold.tcl

$(SLICE_DIR)/4_2_repair.odb: $(SLICE_STAMPS)/4_2_repair
	$(call slice_openroad,4_2_repair)

$(SLICE_STAMPS)/4_3_hold: FORCE $(SLICE_DIR)/4_2_repair.odb
	@scripts/stamp.sh $@ $(SLICE_DIR)/4_2_repair.odb $(SLICE_COMMON) $(SLICE_SDC) \
	  $(SLICE_BANK_LIB_FF) flow/llc_slice/4_3_hold.tcl flow/llc_slice/checks.tcl flow/llc_slice/placement_hold.tcl

$(SLICE_DIR)/4_3_hold.odb: $(SLICE_STAMPS)/4_3_hold
	$(call slice_openroad,4_3_hold)

$(SLICE_STAMPS)/4_4_shift: FORCE $(SLICE_DIR)/4_3_hold.odb
	@scripts/stamp.sh $@ $(SLICE_DIR)/4_3_hold.odb $(SLICE_COMMON) $(SLICE_SDC) \
	  $(SLICE_BANK_LIB_SS) $(SLICE_BANK_LIB_FF) flow/llc_slice/4_4_shift.tcl flow/llc_slice/checks.tcl flow/llc_slice/placement_hold.tcl

$(SLICE_DIR)/4_4_shift.odb: $(SLICE_STAMPS)/4_4_shift
	$(call slice_openroad,4_4_shift)

# ----------------------------------------------------------------------------
# Routing and final database
# ----------------------------------------------------------------------------
llc_slice-grt:   $(SLICE_DIR)/5_1_grt.odb
llc_slice-hold:  $(SLICE_DIR)/5_2_recover.odb
llc_slice-route: $(SLICE_DIR)/5_3_route.odb
llc_slice-eco:   $(SLICE_DIR)/5_4_eco.odb
llc_slice-final: $(SLICE_DIR)/6_final.gds

$(SLICE_STAMPS)/5_1_grt: FORCE $(SLICE_DIR)/4_4_shift.odb
	@scripts/stamp.sh $@ $(SLICE_DIR)/4_4_shift.odb $(SLICE_COMMON) $(SLICE_SDC) \
	  $(SLICE_BANK_LIB_SS) flow/llc_slice/5_1_grt.tcl flow/llc_slice/checks.tcl

$(SLICE_DIR)/5_1_grt.odb: $(SLICE_STAMPS)/5_1_grt
	$(call slice_openroad,5_1_grt)

# On the global route, one mode and corner a session (5_2_hold.tcl), each
# routed incrementally: a design repair for slew at SS (margin in percent,
# since T18), then hold in func at SS and FF, func at FF, shift at SS and
# shift at FF. T16 left FF hold to the ECO, whose 2,454 hold buffers did
# not route. T19 repairs shift mode at FF with 12 ps (T18: 20 ps, whose
# buffers on the gated slots' scan inputs crowded the south band; see
# 5_2_hold.tcl). Each step is mode:corners:margin:delay-cells.
SLICE_HOLD_STEPS := slew:SS:45:0 func:SS+FF:12:1 func:FF:8:0 shift:SS:20:0 shift:FF:12:0

$(SLICE_STAMPS)/5_2_hold: FORCE $(SLICE_DIR)/5_1_grt.odb
	@scripts/stamp.sh $@ $(SLICE_DIR)/5_1_grt.odb $(SLICE_COMMON) $(SLICE_SDC) \
	  $(SLICE_BANK_LIB_SS) $(SLICE_BANK_LIB_FF) flow/llc_slice/5_2_hold.tcl flow/llc_slice/checks.tcl \
	  flow/llc_slice/load_parasitics.tcl flow/common/timing_liberty.sh \
	  $(call slice_steps,5_2_hold,$(SLICE_HOLD_STEPS))

$(SLICE_DIR)/5_2_hold.odb: $(SLICE_STAMPS)/5_2_hold $(TIMING_LIB)/done
	@mkdir -p $(SLICE_LOGS) $(SLICE_REPORTS)
	rm -f $(SLICE_DIR)/5_2_func_critical_nets.txt
	set -e; from=5_1_grt; \
	for step in $(SLICE_HOLD_STEPS); do \
	  IFS=: read mode corner margin cells <<< "$$step"; \
	  to=5_2_hold_$${mode}_$${corner/+/_}; \
	  $(SLICE_ENV) HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_MARGIN=$$margin HOLD_DELAY_CELLS=$$cells \
	    HOLD_FROM=$$from HOLD_TO=$$to openroad -exit -no_init -threads $(SLICE_THREADS) \
	    flow/llc_slice/5_2_hold.tcl > $(SLICE_LOGS)/$$to.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/$$to.log; exit 1; }; \
	  test -s $(SLICE_DIR)/$$to.odb; from=$$to; \
	done; \
	cp $(SLICE_DIR)/$$from.odb $@.new; mv $@.new $@

# Setup given back from the hold sessions' delay cells, with SS and FF
# loaded (5_2_recover.tcl): a path under the target at SS has its delay
# cells made smaller while every path through them keeps the hold floor.
SLICE_RECOVER_TARGET := 20
SLICE_RECOVER_FLOOR  := 32

$(SLICE_STAMPS)/5_2_recover: FORCE $(SLICE_DIR)/5_2_hold.odb
	@scripts/stamp.sh $@ $(SLICE_DIR)/5_2_hold.odb $(SLICE_COMMON) $(SLICE_SDC) \
	  $(SLICE_BANK_LIB_SS) $(SLICE_BANK_LIB_FF) flow/llc_slice/5_2_recover.tcl flow/llc_slice/checks.tcl \
	  flow/llc_slice/load_parasitics.tcl flow/common/timing_liberty.sh \
	  $(call slice_steps,5_2_recover,$(SLICE_RECOVER_TARGET):$(SLICE_RECOVER_FLOOR))

$(SLICE_DIR)/5_2_recover.odb: $(SLICE_STAMPS)/5_2_recover $(TIMING_LIB)/done
	@mkdir -p $(SLICE_LOGS) $(SLICE_REPORTS)
	$(SLICE_ENV) RECOVER_FROM=5_2_hold RECOVER_TO=5_2_recover RECOVER_TARGET=$(SLICE_RECOVER_TARGET) \
	  RECOVER_FLOOR=$(SLICE_RECOVER_FLOOR) openroad -exit -no_init -threads $(SLICE_THREADS) \
	  flow/llc_slice/5_2_recover.tcl > $(SLICE_LOGS)/5_2_recover.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/5_2_recover.log; exit 1; }
	test -s $@

$(SLICE_STAMPS)/5_3_route: FORCE $(SLICE_DIR)/5_2_recover.odb
	@scripts/stamp.sh $@ $(SLICE_DIR)/5_2_recover.odb $(SLICE_COMMON) flow/llc_slice/5_3_route.tcl

$(SLICE_DIR)/5_3_route.odb: $(SLICE_STAMPS)/5_3_route
	$(call slice_openroad,5_3_route)

# ECO on extracted parasitics, in the chain to the final database since
# T16: only the nets it touches lose their wires (T9's first ECO reassigned
# every net and was kept out of the chain for that). T15 without it missed
# hold by 47.6 ps at FF and setup by 65.5 ps at SS by sign-off. The
# extraction runs in a session of its own, since the extractor drops the
# router's patches from the database it reads.
$(SLICE_DIR)/5_3_route.spef: $(SLICE_DIR)/5_3_route.odb flow/llc_slice/extract.tcl
	$(SLICE_ENV) SLICE_STAGE=5_3_route openroad -exit -no_init -threads $(SLICE_THREADS) \
	  flow/llc_slice/extract.tcl 2>&1 | tee $(SLICE_LOGS)/5_4_extract.log

$(SLICE_STAMPS)/5_4_eco: FORCE $(SLICE_DIR)/5_3_route.spef $(SLICE_BANK_FINAL)/READY
	@scripts/stamp.sh $@ $(SLICE_DIR)/5_3_route.odb $(SLICE_DIR)/5_3_route.spef $(SLICE_COMMON) \
	  $(SLICE_SDC) $(SLICE_BANK_LIB_SS) $(SLICE_BANK_LIB_FF) flow/llc_slice/5_4_eco.tcl \
	  flow/llc_slice/checks.tcl flow/llc_slice/load_parasitics.tcl flow/common/timing_liberty.sh

$(SLICE_DIR)/5_4_eco.odb: $(SLICE_STAMPS)/5_4_eco $(TIMING_LIB)/done
	$(call slice_openroad,5_4_eco)

# The flavour ECO (5_4_swap.tcl): cells on failing paths take a faster or
# slower threshold flavour of the same footprint, so no wire changes and no
# route runs. Three sessions on the routed stage's parasitics: func at SS
# and FF, which sees setup after every hold swap and writes the nets of its
# paths under 60 ps of setup slack, func at FF alone, then shift at SS and
# FF, which repairs data inputs too but leaves those nets' drivers as they
# are (since T18; T17 ran shift first and skipped data inputs). It replaces
# the ECO with new cells (5_4_eco), whose route did not converge on T16 and
# T17.
SLICE_SWAP_STEPS := func:SS+FF func:FF shift:SS+FF

$(SLICE_STAMPS)/5_4_swap: FORCE $(SLICE_DIR)/5_3_route.spef $(SLICE_BANK_FINAL)/READY
	@scripts/stamp.sh $@ $(SLICE_DIR)/5_3_route.odb $(SLICE_DIR)/5_3_route.spef $(SLICE_COMMON) \
	  $(SLICE_SDC) $(SLICE_BANK_LIB_SS) $(SLICE_BANK_LIB_FF) flow/llc_slice/5_4_swap.tcl \
	  flow/llc_slice/checks.tcl flow/llc_slice/load_parasitics.tcl flow/common/timing_liberty.sh \
	  $(call slice_steps,5_4_swap,$(SLICE_SWAP_STEPS))

$(SLICE_DIR)/5_4_swap.odb: $(SLICE_STAMPS)/5_4_swap $(TIMING_LIB)/done
	@mkdir -p $(SLICE_LOGS) $(SLICE_REPORTS)
	rm -f $(SLICE_DIR)/5_4_func_critical_nets.txt
	set -e; from=5_3_route; \
	for step in $(SLICE_SWAP_STEPS); do \
	  IFS=: read mode corners <<< "$$step"; \
	  to=5_4_swap_$${mode}_$${corners/+/_}; \
	  $(SLICE_ENV) SWAP_MODE=$$mode SWAP_CORNERS=$$corners SWAP_FROM=$$from SWAP_TO=$$to \
	    openroad -exit -no_init -threads $(SLICE_THREADS) flow/llc_slice/5_4_swap.tcl \
	    > $(SLICE_LOGS)/$$to.log 2>&1 || { tail -20 $(SLICE_LOGS)/$$to.log; exit 1; }; \
	  test -s $(SLICE_DIR)/$$to.odb; from=$$to; \
	done; \
	cp $(SLICE_DIR)/$$from.odb $@.new; mv $@.new $@

llc_slice-swap: $(SLICE_DIR)/5_4_swap.odb

# The flat ECO (flow/flat/eco.tcl): the flavour ECO's netlist timed flat
# with every bank copy's own netlist and SPEF, and the top's cells swapped
# where the flat paths across the banks' ports miss, which the top's own
# timing against the banks' Liberty views does not see (T19 with B14: F8
# read -3.1 ps of setup and -4.3 ps of hold at FF there). Four sessions:
# the hold paths at FF are listed, setup is repaired at SS, hold at FF,
# and slew is checked at SS.
SLICE_FLAT_ECO := $(SLICE_DIR)/5_5_flat
FLAT_ECO_ENV = FLAT_MODE=func FLAT_OUT=$(SLICE_FLAT_ECO) FLAT_ECO_DIR=$(SLICE_FLAT_ECO) \
               PLATFORM_DIR=$(PLATFORM_COPY) FLAT_TOP_MODULE=llc_slice FLAT_BLOCK_MODULE=llc_bank \
               FLAT_TOP_V=$(SLICE_FLAT_ECO)/llc_slice.v FLAT_TOP_SPEF=$(SLICE_DIR)/5_3_route.spef \
               FLAT_BLOCK_V=$(BUILD)/llc_bank/views/llc_bank.v FLAT_BLOCK_SPEF=$(BUILD)/llc_bank/6_final.spef \
               FLAT_SDC=constraints/llc_slice_func.sdc

$(SLICE_STAMPS)/5_5_flat: FORCE $(SLICE_DIR)/5_4_swap.odb
	@scripts/stamp.sh $@ $(SLICE_DIR)/5_4_swap.odb $(SLICE_DIR)/5_3_route.spef $(SLICE_COMMON) \
	  $(BUILD)/llc_bank/views/llc_bank.v $(BUILD)/llc_bank/6_final.spef constraints/llc_slice_func.sdc \
	  flow/llc_slice/5_5_flat.tcl flow/flat/eco.tcl flow/flat/load.tcl flow/common/asap7.tcl

$(SLICE_DIR)/5_5_flat.odb: $(SLICE_STAMPS)/5_5_flat
	@mkdir -p $(SLICE_LOGS) $(SLICE_REPORTS)
	rm -rf $(SLICE_FLAT_ECO); mkdir -p $(SLICE_FLAT_ECO)
	$(SLICE_ENV) FLAT_ECO_PHASE=netlist FLAT_ECO_DIR=$(SLICE_FLAT_ECO) openroad -exit -no_init \
	  flow/llc_slice/5_5_flat.tcl > $(SLICE_LOGS)/5_5_flat_netlist.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/5_5_flat_netlist.log; exit 1; }
	set -e; for step in hold_list:FF setup:SS hold:FF slew:SS; do \
	  $(FLAT_ECO_ENV) FLAT_ECO_STEP=$${step%%:*} FLAT_CORNER=$${step##*:} \
	    sta -no_init -no_splash -threads $(SLICE_THREADS) -exit flow/flat/eco.tcl \
	    > $(SLICE_LOGS)/5_5_flat_$${step%%:*}.log 2>&1 \
	    || { grep -v '^Warning 1212' $(SLICE_LOGS)/5_5_flat_$${step%%:*}.log | tail -20; exit 1; }; \
	  test -s $(SLICE_FLAT_ECO)/$${step%%:*}.txt; \
	done
	cat $(SLICE_FLAT_ECO)/hold_list.txt $(SLICE_FLAT_ECO)/setup.txt $(SLICE_FLAT_ECO)/hold.txt $(SLICE_FLAT_ECO)/slew.txt \
	  > $(SLICE_REPORTS)/5_5_flat_eco.txt
	$(SLICE_ENV) FLAT_ECO_PHASE=apply FLAT_ECO_DIR=$(SLICE_FLAT_ECO) openroad -exit -no_init \
	  flow/llc_slice/5_5_flat.tcl > $(SLICE_LOGS)/5_5_flat_apply.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/5_5_flat_apply.log; exit 1; }
	test -s $@

llc_slice-flat-eco: $(SLICE_DIR)/5_5_flat.odb

# The final database comes from the flat ECO since T19 (from the flavour
# ECO since T17)
$(SLICE_STAMPS)/6_final: FORCE $(SLICE_DIR)/5_5_flat.odb
	@scripts/stamp.sh $@ $(SLICE_DIR)/5_5_flat.odb $(SLICE_COMMON) flow/llc_slice/6_final.tcl \
	  flow/llc_slice/checks.tcl

$(SLICE_DIR)/6_final.odb: $(SLICE_STAMPS)/6_final
	$(call slice_openroad,6_final)

# The bank's own GDS is merged in once it exists; until then the bank cell
# stays empty in the stream and the tool says so
$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.odb flow/llc_slice/stream.py $(wildcard $(SLICE_BANK_GDS))
	$(SLICE_ENV) $(PYTHON_EXE) flow/llc_slice/stream.py $(SLICE_DIR)/6_final.def $@ \
	  2>&1 | tee $(SLICE_LOGS)/6_stream.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# One timing model a corner, each in its own session; the slow corner's
# session also writes the abstract, netlist, constraints, parasitics and
# layout
SLICE_VIEWS := $(SLICE_DIR)/views

llc_slice-views: $(foreach corner,SS TT FF,$(SLICE_VIEWS)/llc_slice_$(corner).lib) $(SLICE_VIEWS)/llc_slice_shift.sdc

$(SLICE_STAMPS)/views: FORCE $(SLICE_DIR)/6_final.gds
	@scripts/stamp.sh $@ $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef $(SLICE_DIR)/6_final.gds \
	  $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_BANK_LIB_SS) $(SLICE_BANK_LIB_TT) $(SLICE_BANK_LIB_FF) \
	  flow/llc_slice/7_views.tcl

$(SLICE_VIEWS)/llc_slice_%.lib: $(SLICE_STAMPS)/views
	@mkdir -p $(SLICE_LOGS) $(SLICE_REPORTS)
	$(SLICE_ENV) SLICE_CORNER=$* openroad -exit -no_init -threads $(SLICE_THREADS) \
	  flow/llc_slice/7_views.tcl 2>&1 | tee $(SLICE_LOGS)/7_views_$*.log

$(SLICE_VIEWS)/llc_slice.lef $(SLICE_VIEWS)/llc_slice.v $(SLICE_VIEWS)/llc_slice_func.sdc \
$(SLICE_VIEWS)/llc_slice.spef $(SLICE_VIEWS)/llc_slice.gds: $(SLICE_VIEWS)/llc_slice_SS.lib

$(SLICE_VIEWS)/llc_slice_shift.sdc: $(SLICE_STAMPS)/views
	$(SLICE_ENV) SLICE_CORNER=SS SLICE_VIEWS_MODE=shift openroad -exit -no_init -threads $(SLICE_THREADS) \
	  flow/llc_slice/7_views.tcl 2>&1 | tee $(SLICE_LOGS)/7_views_shift.log

# ----------------------------------------------------------------------------
# Picture and bump list
# ----------------------------------------------------------------------------
$(SLICE_DIR)/image/%.txt: $(SLICE_DIR)/%.odb flow/llc_slice/image.tcl flow/llc_slice/outline.tcl
	@mkdir -p $(@D) $(SLICE_LOGS)
	LLC_SLICE_BUILD=$(SLICE_DIR) IMAGE_STAGE=$* IMAGE_SCENE=$@ \
	  openroad -exit -no_init flow/llc_slice/image.tcl > $(SLICE_LOGS)/image_$*.log 2>&1

llc_slice-image: $(SLICE_DIR)/image/3_2_place.txt flow/llc_slice/image.py
	$(LAYOUT_PICTURE) -rd scene=$< -rd width=900 -rd caption="llc_slice, placed (3_2_place)" \
	  -rd out=doc/images/llc_slice_placed.png

llc_slice-picture-routed: $(SLICE_DIR)/image/6_final.txt flow/llc_slice/image.py
	$(LAYOUT_PICTURE) -rd scene=$< -rd width=900 -rd caption="llc_slice, routed (6_final)" \
	  -rd out=doc/images/llc_slice_routed.png

# The README's picture: the slice with the bank beside it
README_SLICE_STAGE ?= 6_final
README_BANK_STAGE  ?= 6_final

llc_slice-picture-readme: $(SLICE_DIR)/image/$(README_SLICE_STAGE).txt \
                          $(BANK_DIR)/picture/$(README_BANK_STAGE).txt flow/llc_slice/image.py
	$(LAYOUT_PICTURE) -rd scene=$(SLICE_DIR)/image/$(README_SLICE_STAGE).txt \
	  -rd bank=$(BANK_DIR)/picture/$(README_BANK_STAGE).txt -rd width=600 \
	  -rd caption="Irvine-LLC slice and bank partition" -rd out=doc/images/llc_slice.png

# Rewrites the committed bump list from the placed die
llc_slice-bumps: $(SLICE_DIR)/2_4_pdn.odb
	$(call slice_openroad,bumps_list)

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------
SLICE_FAULTS := orientation track channel keep_out pin_side pin_order layers

check-floorplan-top: $(SLICE_DIR)/3_2_place.odb
	openroad -exit -no_init -python tests/check_floorplan_top.py $<

# Each damaged copy must fail, on the check named after its fault
check-floorplan-top-bad: $(SLICE_DIR)/3_2_place.odb
	@mkdir -p $(SLICE_DIR)/faults
	@for fault in $(SLICE_FAULTS); do \
	  openroad -exit -no_init -python tests/cases/floorplan_top_faults.py $< $$fault \
	    $(SLICE_DIR)/faults/$$fault.odb > $(SLICE_DIR)/faults/$$fault.log 2>&1 || exit 1; \
	  expected=$$(sed -n "s/^$$fault: expect FAIL on '\(.*\)'$$/\1/p" $(SLICE_DIR)/faults/$$fault.log); \
	  if openroad -exit -no_init -python tests/check_floorplan_top.py $(SLICE_DIR)/faults/$$fault.odb \
	      > $(SLICE_DIR)/faults/$$fault.check 2>&1; then \
	    echo "$$fault: the check passed a damaged floorplan"; exit 1; \
	  fi; \
	  grep -q "^FAIL  $$expected " $(SLICE_DIR)/faults/$$fault.check || \
	    { echo "$$fault: no FAIL on '$$expected'"; exit 1; }; \
	  echo "$$fault: FAIL on '$$expected', as it must"; \
	done
