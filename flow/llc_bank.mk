# ----------------------------------------------------------------------------
# llc_bank.mk  Flow stages of the bank partition
# ----------------------------------------------------------------------------
# Included from the top Makefile, which sets BUILD and FLOW_HOME. Every stage
# depends on a content stamp of its inputs (scripts/stamp.sh), never on dates.

BANK_DIR      := $(BUILD)/llc_bank
BANK_STAMPS   := $(BANK_DIR)/stamps
BANK_REPORTS  := $(BANK_DIR)/reports
BANK_LOGS     := $(BANK_DIR)/logs
BANK_ORFS     := $(BANK_DIR)/orfs
BANK_RESULTS  := $(BANK_ORFS)/results/asap7/llc_bank/base
# Runs repeat exactly only at a fixed thread count. B14, the bank that signs
# off, ran its tree, global route and detailed route on 12 threads and every
# other stage on 8; each stage below is pinned to its count so that a
# rebuild from an empty build folder repeats B14. BANK_THREADS on the
# command line sets every stage at once.
BANK_THREADS       ?= 8
BANK_BASE_THREADS  ?= 8
BANK_ROUTE_THREADS ?= 12
PLATFORM_COPY := $(BUILD)/platform/asap7

BANK_RTL      := $(sort $(wildcard rtl/llc_bank*.v) $(wildcard rtl/llc_sram_*.v)) \
                 rtl/llc_clock_gate.v
BANK_SDC      := constraints/llc_bank_func.sdc constraints/llc_bank_shift.sdc
BANK_COMMON   := flow/common/asap7.tcl flow/llc_bank/setup.tcl
BANK_CLOSING  := $(BANK_COMMON) flow/llc_bank/closing.tcl

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command
# line: its own list, plus DFFHQx4, which has no scan twin.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

BANK_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(abspath flow/llc_bank/config.mk) \
                   WORK_HOME=$(abspath $(BANK_ORFS)) \
                   NUM_CORES=$(BANK_THREADS) \
                   DONT_USE_CELLS="$(BANK_DONT_USE)"

# One openroad session a stage, logged under the script's name
define bank_openroad
	@mkdir -p $(BANK_LOGS) $(BANK_REPORTS)
	start=$$(date +%s); \
	BANK_THREADS=$(BANK_THREADS) \
	  openroad -exit -no_init -threads $(BANK_THREADS) flow/llc_bank/$(1).tcl \
	  2>&1 | tee $(BANK_LOGS)/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(BANK_LOGS)/$(1).log
endef

# Each stage names its own count, since a prerequisite built for a later
# stage would otherwise take that stage's count.
$(addprefix $(BANK_DIR)/,1_synth.v 2_1_floorplan.odb 2_2_macros.odb 2_3_pins.odb 2_4_pdn.odb \
  3_1_global_place.odb 3_place.odb 5_3_clock.odb 5_3_eco.odb 5_4_trim.odb 6_final.odb \
  6_final.gds views/READY): BANK_THREADS = $(BANK_BASE_THREADS)
$(addprefix $(BANK_DIR)/,4_cts.odb 5_1_global_route.odb 5_2_route.odb): BANK_THREADS = $(BANK_ROUTE_THREADS)

FORCE:

.PHONY: llc_bank-synth llc_bank-floorplan llc_bank-gpl llc_bank-place llc_bank-picture llc_bank-picture-routed \
        llc_bank-cts llc_bank-grt llc_bank-route llc_bank-eco llc_bank-trim llc_bank-final llc_bank-gds \
        llc_bank-views llc_bank-views-early llc_bank-check llc_bank-check-bad llc_bank-check-scan-bad \
        llc_bank-check-access access-bad platform FORCE

# ----------------------------------------------------------------------------
# Platform copy
# ----------------------------------------------------------------------------
platform: $(PLATFORM_COPY)/config.mk

$(BUILD)/platform/stamp: FORCE
	@scripts/stamp.sh $@ flow/common/platform.sh

$(PLATFORM_COPY)/config.mk: $(BUILD)/platform/stamp
	flow/common/platform.sh $(PLATFORM_COPY)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
llc_bank-synth: $(BANK_DIR)/1_synth.v

$(BANK_STAMPS)/synth: FORCE
	@scripts/stamp.sh $@ $(BANK_RTL) flow/llc_bank/config.mk $(BANK_SDC) flow/common/platform.sh

$(BANK_DIR)/1_synth.v: $(BANK_STAMPS)/synth $(PLATFORM_COPY)/config.mk
	@mkdir -p $(BANK_REPORTS) $(BANK_LOGS)
	rm -rf $(BANK_ORFS)
	$(BANK_ORFS_MAKE) synth 2>&1 | tee $(BANK_LOGS)/1_synth.log
	cp $(BANK_RESULTS)/1_2_yosys.v $@.new
	cp $(BANK_ORFS)/reports/asap7/llc_bank/base/synth_stat.txt $(BANK_REPORTS)/1_synth_stat.txt
	mv $@.new $@

# ----------------------------------------------------------------------------
# Floorplan: outline, SRAMs, pins, taps and grid
# ----------------------------------------------------------------------------
llc_bank-floorplan: $(BANK_DIR)/2_4_pdn.odb

$(BANK_STAMPS)/floorplan: $(BANK_DIR)/1_synth.v FORCE
	@scripts/stamp.sh $@ $(BANK_DIR)/1_synth.v flow/llc_bank/floorplan.tcl $(BANK_COMMON) $(BANK_SDC) \
	  flow/common/scan_swap.tcl

$(BANK_DIR)/2_1_floorplan.odb: $(BANK_STAMPS)/floorplan
	$(call bank_openroad,floorplan)

$(BANK_STAMPS)/macros: $(BANK_DIR)/2_1_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(BANK_DIR)/2_1_floorplan.odb flow/llc_bank/macros.tcl $(BANK_COMMON)

$(BANK_DIR)/2_2_macros.odb: $(BANK_STAMPS)/macros
	$(call bank_openroad,macros)

# Only the bank's pin order counts, not the rest of the integration notes
$(BANK_STAMPS)/pins: $(BANK_DIR)/2_2_macros.odb FORCE
	@python3 flow/common/pin_table.py doc/integration.rst "2. Bank port edge" > $(BANK_DIR)/pin_order.txt
	@scripts/stamp.sh $@ $(BANK_DIR)/2_2_macros.odb flow/llc_bank/pins.tcl $(BANK_COMMON) \
	  flow/common/pin_table.py $(BANK_DIR)/pin_order.txt

$(BANK_DIR)/2_3_pins.odb: $(BANK_STAMPS)/pins
	$(call bank_openroad,pins)

$(BANK_STAMPS)/pdn: $(BANK_DIR)/2_3_pins.odb FORCE
	@scripts/stamp.sh $@ $(BANK_DIR)/2_3_pins.odb flow/llc_bank/pdn.tcl $(BANK_COMMON)

$(BANK_DIR)/2_4_pdn.odb: $(BANK_STAMPS)/pdn
	$(call bank_openroad,pdn)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# llc_bank-gpl is the CI gate: it stops on a constraint that matches nothing,
# an unconstrained endpoint, an illegal SRAM or an unconnected supply pin.
llc_bank-gpl: $(BANK_DIR)/3_1_global_place.odb

$(BANK_STAMPS)/global_place: $(BANK_DIR)/2_4_pdn.odb FORCE
	@scripts/stamp.sh $@ $(BANK_DIR)/2_4_pdn.odb flow/llc_bank/global_place.tcl $(BANK_COMMON) $(BANK_SDC) \
	  flow/common/scan_stitch.tcl

$(BANK_DIR)/3_1_global_place.odb: $(BANK_STAMPS)/global_place
	$(call bank_openroad,global_place)

llc_bank-place: $(BANK_DIR)/3_place.odb

$(BANK_STAMPS)/place: $(BANK_DIR)/3_1_global_place.odb FORCE
	@scripts/stamp.sh $@ $(BANK_DIR)/3_1_global_place.odb flow/llc_bank/place.tcl $(BANK_COMMON) $(BANK_SDC)

$(BANK_DIR)/3_place.odb: $(BANK_STAMPS)/place
	$(call bank_openroad,place)

# ----------------------------------------------------------------------------
# Clock tree and route
# ----------------------------------------------------------------------------
llc_bank-cts: $(BANK_DIR)/4_cts.odb

$(BANK_STAMPS)/cts: $(BANK_DIR)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(BANK_DIR)/3_place.odb flow/llc_bank/cts.tcl $(BANK_CLOSING) $(BANK_SDC)

$(BANK_DIR)/4_cts.odb: $(BANK_STAMPS)/cts
	$(call bank_openroad,cts)

llc_bank-grt: $(BANK_DIR)/5_1_global_route.odb

$(BANK_STAMPS)/global_route: $(BANK_DIR)/4_cts.odb FORCE
	@scripts/stamp.sh $@ $(BANK_DIR)/4_cts.odb flow/llc_bank/global_route.tcl $(BANK_CLOSING) $(BANK_SDC)

$(BANK_DIR)/5_1_global_route.odb: $(BANK_STAMPS)/global_route
	$(call bank_openroad,global_route)

llc_bank-route: $(BANK_DIR)/5_2_route.odb

$(BANK_STAMPS)/route: $(BANK_DIR)/5_1_global_route.odb FORCE
	@scripts/stamp.sh $@ $(BANK_DIR)/5_1_global_route.odb flow/llc_bank/route.tcl $(BANK_CLOSING)

$(BANK_DIR)/5_2_route.odb: $(BANK_STAMPS)/route
	$(call bank_openroad,route)

# ECO on the routed bank's extracted parasitics in two rounds: the clock
# branch edits for port skew and clock slew, routed and extracted again;
# then slew, setup and hold repair. Each round legalizes only its new and
# resized cells and reroutes only the nets it touched (runs/llc_bank_b9.rst).
llc_bank-eco: $(BANK_DIR)/5_3_eco.odb

# Parasitics of a routed stage for the next one, from a session that does
# not save the database
$(BANK_STAMPS)/extract: FORCE
	@scripts/stamp.sh $@ flow/llc_bank/extract.tcl flow/llc_bank/setup.tcl

$(BANK_DIR)/%.spef: $(BANK_DIR)/%.odb $(BANK_STAMPS)/extract
	rm -f $@
	BANK_THREADS=$(BANK_THREADS) BANK_STAGE=$* \
	  openroad -exit -no_init -threads $(BANK_THREADS) flow/llc_bank/extract.tcl \
	  2>&1 | tee $(BANK_LOGS)/extract_$*.log

$(BANK_STAMPS)/eco_clock: $(BANK_DIR)/5_2_route.odb $(BANK_DIR)/5_2_route.spef FORCE
	@scripts/stamp.sh $@ $(BANK_DIR)/5_2_route.odb $(BANK_DIR)/5_2_route.spef \
	  flow/llc_bank/eco_clock.tcl flow/llc_bank/eco_common.tcl $(BANK_CLOSING) $(BANK_SDC)

$(BANK_DIR)/5_3_clock.odb: $(BANK_STAMPS)/eco_clock
	$(call bank_openroad,eco_clock)

$(BANK_STAMPS)/eco: $(BANK_DIR)/5_3_clock.odb $(BANK_DIR)/5_3_clock.spef FORCE
	@scripts/stamp.sh $@ $(BANK_DIR)/5_3_clock.odb $(BANK_DIR)/5_3_clock.spef flow/llc_bank/eco.tcl flow/llc_bank/eco_common.tcl \
	  $(BANK_CLOSING) $(BANK_SDC)

$(BANK_DIR)/5_3_eco.odb: $(BANK_STAMPS)/eco
	$(call bank_openroad,eco)

# Delay cells that the ECO's hold repair left on failing setup paths, read
# on the ECO's own extracted wires and swapped for buffers where hold allows
# (B14: an HB4xp67 on a 51 um write data net, 230 ps at SS)
llc_bank-trim: $(BANK_DIR)/5_4_trim.odb

$(BANK_STAMPS)/eco_trim: $(BANK_DIR)/5_3_eco.odb $(BANK_DIR)/5_3_eco.spef FORCE
	@scripts/stamp.sh $@ $(BANK_DIR)/5_3_eco.odb $(BANK_DIR)/5_3_eco.spef flow/llc_bank/eco_trim.tcl \
	  flow/llc_bank/eco_common.tcl $(BANK_CLOSING) $(BANK_SDC)

$(BANK_DIR)/5_4_trim.odb: $(BANK_STAMPS)/eco_trim
	$(call bank_openroad,eco_trim)

# Fill, final database, DEF, parasitics and sign-off timing
llc_bank-final: $(BANK_DIR)/6_final.odb

$(BANK_STAMPS)/final: $(BANK_DIR)/5_4_trim.odb FORCE
	@scripts/stamp.sh $@ $(BANK_DIR)/5_4_trim.odb flow/llc_bank/final.tcl $(BANK_CLOSING) $(BANK_SDC)

$(BANK_DIR)/6_final.odb: $(BANK_STAMPS)/final
	$(call bank_openroad,final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout streams the final DEF with the platform's layer map and merges the
# cell layouts. The SRAMs have no layout in the kit and stay empty cells
# (GDS_ALLOW_EMPTY). The technology file names its LEFs relative to the DEF's
# folder, or the vias are lost.
BANK_LEFS := $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_COPY)/lef/$(m).lef)
BANK_GDS  := $(foreach vt,L R SL,$(PLATFORM_COPY)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

llc_bank-gds: $(BANK_DIR)/6_final.gds

$(BANK_DIR)/6_final.gds: $(BANK_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_COPY)/KLayout/asap7.lyt --output $(BANK_DIR)/klayout.lyt \
	  --lef-files $(BANK_LEFS) --reference-dir $(BANK_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=llc_bank -rd in_def=$(BANK_DIR)/6_final.def \
	  -rd in_files="$(BANK_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BANK_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BANK_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# openroad writes a database's shapes and KLayout's Qt painter draws them,
# with no display
LAYOUT_PICTURE = QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/llc_slice/image.py

$(BANK_DIR)/picture/%.txt: $(BANK_DIR)/%.odb flow/llc_bank/picture.tcl
	@mkdir -p $(@D) $(BANK_LOGS)
	BANK_DIR=$(BANK_DIR) BANK_STAGE=$* BANK_SCENE=$@ \
	  openroad -exit -no_init flow/llc_bank/picture.tcl > $(BANK_LOGS)/picture_$*.log 2>&1

llc_bank-picture: $(BANK_DIR)/picture/3_place.txt flow/llc_slice/image.py
	$(LAYOUT_PICTURE) -rd scene=$< -rd width=1000 -rd caption="llc_bank, placed (3_place)" \
	  -rd out=doc/images/llc_bank_placed.png

llc_bank-picture-routed: $(BANK_DIR)/picture/6_final.txt flow/llc_slice/image.py
	$(LAYOUT_PICTURE) -rd scene=$< -rd width=1000 -rd caption="llc_bank, routed (6_final)" \
	  -rd out=doc/images/llc_bank_routed.png

# ----------------------------------------------------------------------------
# Views for the slice: abstract and one timing model a corner
# ----------------------------------------------------------------------------
# The set is written into a folder of its own, checked, and swapped with the
# delivered one in one rename, so the slice never reads half a set.
BANK_VIEWS     := $(BANK_DIR)/views
BANK_VIEWS_NEW := $(BANK_DIR)/views.new

llc_bank-views: $(BANK_VIEWS)/READY

$(BANK_STAMPS)/views: $(BANK_DIR)/6_final.odb FORCE
	@scripts/stamp.sh $@ $(BANK_DIR)/6_final.odb $(BANK_DIR)/6_final.spef flow/llc_bank/views.tcl flow/llc_bank/budget_views.py \
	  flow/llc_bank/check_views.py $(BANK_CLOSING) $(BANK_SDC)

$(BANK_VIEWS)/READY: $(BANK_STAMPS)/views
	@mkdir -p $(BANK_LOGS)
	rm -rf $(BANK_VIEWS_NEW)
	for corner in SS TT FF; do \
	  BANK_THREADS=$(BANK_THREADS) BANK_CORNER=$$corner BANK_VIEWS_DIR=$(BANK_VIEWS_NEW) \
	    openroad -exit -no_init -threads $(BANK_THREADS) flow/llc_bank/views.tcl \
	    2>&1 | tee $(BANK_LOGS)/views_$$corner.log; \
	  test -s $(BANK_VIEWS_NEW)/llc_bank_$$corner.lib; \
	done
	BANK_THREADS=$(BANK_THREADS) BANK_CORNER=SS BANK_VIEWS_MODE=shift BANK_VIEWS_DIR=$(BANK_VIEWS_NEW) \
	  openroad -exit -no_init -threads $(BANK_THREADS) flow/llc_bank/views.tcl \
	  2>&1 | tee $(BANK_LOGS)/views_shift.log
	test -s $(BANK_VIEWS_NEW)/llc_bank_shift.sdc
	python3 flow/llc_bank/check_views.py $(BANK_VIEWS_NEW) | tee $(BANK_REPORTS)/views_check.txt
	if [ -d $(BANK_VIEWS) ]; then mv --exchange -T $(BANK_VIEWS_NEW) $(BANK_VIEWS); \
	else mv -T $(BANK_VIEWS_NEW) $(BANK_VIEWS); fi
	rm -rf $(BANK_VIEWS_NEW)

# Early views of the routed stage, before the ECO, in a folder of their own:
# the slice is placed and routed on them while the bank's ECO runs
# (flow/llc_slice.mk); its ECO stages, final database and sign-off read the
# final views.
BANK_EARLY_VIEWS := $(BANK_DIR)/views_5_2_route

llc_bank-views-early: $(BANK_EARLY_VIEWS)/READY

$(BANK_STAMPS)/views_early: $(BANK_DIR)/5_2_route.odb $(BANK_DIR)/5_2_route.spef FORCE
	@scripts/stamp.sh $@ $(BANK_DIR)/5_2_route.odb $(BANK_DIR)/5_2_route.spef flow/llc_bank/views.tcl flow/llc_bank/budget_views.py \
	  flow/llc_bank/check_views.py $(BANK_CLOSING) $(BANK_SDC)

$(BANK_EARLY_VIEWS)/READY: $(BANK_STAMPS)/views_early
	@mkdir -p $(BANK_LOGS)
	rm -rf $(BANK_EARLY_VIEWS).new
	for corner in SS TT FF; do \
	  BANK_THREADS=$(BANK_THREADS) BANK_CORNER=$$corner BANK_VIEWS_STAGE=5_2_route \
	    BANK_VIEWS_DIR=$(BANK_EARLY_VIEWS).new \
	    openroad -exit -no_init -threads $(BANK_THREADS) flow/llc_bank/views.tcl \
	    2>&1 | tee $(BANK_LOGS)/views_early_$$corner.log; \
	  test -s $(BANK_EARLY_VIEWS).new/llc_bank_$$corner.lib; \
	done
	BANK_THREADS=$(BANK_THREADS) BANK_CORNER=SS BANK_VIEWS_MODE=shift BANK_VIEWS_STAGE=5_2_route \
	  BANK_VIEWS_DIR=$(BANK_EARLY_VIEWS).new \
	  openroad -exit -no_init -threads $(BANK_THREADS) flow/llc_bank/views.tcl \
	  2>&1 | tee $(BANK_LOGS)/views_early_shift.log
	python3 flow/llc_bank/check_views.py $(BANK_EARLY_VIEWS).new | tee $(BANK_REPORTS)/views_early_check.txt
	rm -rf $(BANK_EARLY_VIEWS)
	mv -T $(BANK_EARLY_VIEWS).new $(BANK_EARLY_VIEWS)

$(addprefix $(BANK_VIEWS)/,llc_bank.lef llc_bank_SS.lib llc_bank_TT.lib llc_bank_FF.lib): $(BANK_VIEWS)/READY
	@test -s $@

$(addprefix $(BANK_EARLY_VIEWS)/,llc_bank.lef llc_bank_SS.lib llc_bank_TT.lib llc_bank_FF.lib): $(BANK_EARLY_VIEWS)/READY
	@test -s $@

# ----------------------------------------------------------------------------
# Floorplan checker
# ----------------------------------------------------------------------------
# llc_bank-check holds the placed bank to its floorplan; llc_bank-check-bad
# shows the checker failing on a damaged placement of tests/cases.
llc_bank-check: $(BANK_DIR)/3_place.odb
	python3 tests/check_floorplan.py --def $(BANK_DIR)/3_place.def --chains $(BANK_DIR)/scan_chains.txt

llc_bank-check-bad:
	python3 tests/check_floorplan.py --def tests/cases/llc_bank_bad_floorplan.def \
	  --expect-fail "utilization" "stands R90" "has its pins toward" "within 2.0 um of SRAM" \
	                "against the table's order" "not on the west edge"

# The detailed router must reach every pin of the abstract, in both
# orientations of the slice
BANK_ACCESS = PLATFORM_DIR=$(PLATFORM_COPY) ACCESS_MACRO=$(2) ACCESS_LEF=$(1) \
                openroad -exit -no_init -threads 2 flow/llc_bank/check_access.tcl

llc_bank-check-access: $(BANK_VIEWS)/READY $(PLATFORM_COPY)/config.mk
	@mkdir -p $(BANK_REPORTS)
	$(call BANK_ACCESS,$(BANK_VIEWS)/llc_bank.lef,llc_bank) 2>&1 | tee $(BANK_REPORTS)/access.log
	grep -q '^access: .* reached' $(BANK_REPORTS)/access.log

# The access check must fail on an abstract whose bands between the pins
# reach the edge
access-bad: $(PLATFORM_COPY)/config.mk
	python3 tests/cases/make_access_cases.py $(BUILD)/access
	$(call BANK_ACCESS,$(BUILD)/access/access_good.lef,access_case) > $(BUILD)/access/good.log 2>&1 \
	  || { cat $(BUILD)/access/good.log; exit 1; }
	@if $(call BANK_ACCESS,$(BUILD)/access/access_bad.lef,access_case) > $(BUILD)/access/bad.log 2>&1; then \
	  cat $(BUILD)/access/bad.log; echo "access-bad: the check passed a bad abstract"; exit 1; fi
	@grep -q 'No access point for u_r0/pin0' $(BUILD)/access/bad.log \
	  || { cat $(BUILD)/access/bad.log; echo "access-bad: no failure on the first pin"; exit 1; }
	@echo "access-bad: fails, as it must"

# The scan part of the checker must fail on miswired chains
llc_bank-check-scan-bad:
	python3 tests/check_floorplan.py --def tests/cases/llc_bank_bad_scan.def \
	  --chains tests/cases/llc_bank_bad_scan_chains.txt \
	  --expect-fail "scan chain 4 holds 251 flops" "scan flop u_extra/lost is on no chain" \
	                "is no scan flop" "scan chain 1 is broken" "scan chain 2 does not end" \
	                "scan flop u_chain6/flop1 of chain 6 has its enable off scan_en"
