# ----------------------------------------------------------------------------
# flat.mk  Flat checks across the slice top and its bank copies
# ----------------------------------------------------------------------------
# Included from the top Makefile after the levels' fragments. Every step
# depends on a content stamp of its inputs (scripts/stamp.sh).

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The routed levels by default. FLAT_TOP=placed times the top's placed
# database instead, from a netlist and placement parasitics written here,
# and the report then calls every figure an estimate and fails. One SPEF a
# level serves both corners, since ASAP7 has one set of extraction rules.
FLAT_TOP            ?= routed
FLAT_TOP_ODB        ?= $(BUILD)/llc_slice/6_final.odb
FLAT_TOP_V          ?= $(BUILD)/llc_slice/6_final.v
FLAT_TOP_SPEF       ?= $(BUILD)/llc_slice/6_final.spef
FLAT_PLACED_ODB     ?= $(BUILD)/llc_slice/4_3_hold.odb
FLAT_BANK_ODB       ?= $(BUILD)/llc_bank/6_final.odb
FLAT_BANK_V         ?= $(BUILD)/llc_bank/views/llc_bank.v
FLAT_BANK_SPEF      ?= $(BUILD)/llc_bank/6_final.spef
FLAT_BANK_WIRES     ?= $(BUILD)/llc_bank/views/budgets_wires_
FLAT_BANK_LIB       ?= $(BUILD)/llc_bank/views/llc_bank_SS.lib
FLAT_BANK_RUN       ?= $(BUILD)/signoff/llc_bank/report.json
FLAT_SLICE_RUN      ?= $(BUILD)/signoff/llc_slice/report.json
FLAT_THREADS        ?= 3

# Targets that make the inputs above; empty, the databases are taken as
# they stand (llc_slice-final llc_bank-views rebuilds them first)
FLAT_LEVEL_TARGETS  ?=

FLAT_COMMA   := ,
FLAT_DIR     := $(BUILD)/flat
FLAT_STAMPS  := $(FLAT_DIR)/stamps
FLAT_TIMING  := $(FLAT_DIR)/timing
FLAT_MADE    :=
FLAT_FLAGS   :=

ifeq ($(FLAT_TOP),placed)
FLAT_TOP_ODB  := $(FLAT_PLACED_ODB)
FLAT_TOP_V    := $(FLAT_DIR)/estimate/llc_slice.v
FLAT_TOP_SPEF := $(FLAT_DIR)/estimate/llc_slice.spef
FLAT_MADE     := $(FLAT_TOP_V) $(FLAT_TOP_SPEF)
FLAT_FLAGS    := --estimate
endif

FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_FIGURES  := $(foreach session,$(FLAT_SESSIONS),$(FLAT_TIMING)/$(session)/figures.txt)

FLAT_REPORT = python3 flow/flat/report.py $(FLAT_FLAGS) --timing $(FLAT_TIMING) \
                --budgets $(FLAT_DIR)/budgets.sdc --shift-budgets $(FLAT_DIR)/budgets_shift.sdc \
                --physical $(FLAT_DIR)/physical \
                --bank-run $(FLAT_BANK_RUN) --slice-run $(FLAT_SLICE_RUN) \
                --bench-run $(FLAT_DIR)/bench/report.json

.PHONY: flat-report flat-timing flat-ports flat-skew flat-physical flat-levels flat-bench \
        flat-budget-table flat-budgets-before flat-budgets-revise \
        flat-report-bad flat-timing-bad flat-physical-bad flat-levels-bad flat-budgets-bad

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
flat-report: $(FLAT_FIGURES) $(FLAT_DIR)/budgets.sdc $(FLAT_DIR)/budgets_shift.sdc \
             $(FLAT_DIR)/physical/figures.txt \
             $(FLAT_DIR)/bench/report.json
	$(FLAT_REPORT) --out $(FLAT_DIR)/report.rst

flat-timing: $(FLAT_FIGURES)
	$(FLAT_REPORT) --parts timing --out $(FLAT_DIR)/timing.rst

flat-ports: $(FLAT_FIGURES) $(FLAT_DIR)/budgets.sdc $(FLAT_DIR)/budgets_shift.sdc \
            $(FLAT_DIR)/physical/figures.txt
	$(FLAT_REPORT) --parts ports --out $(FLAT_DIR)/ports.rst

# The port table of the hand-off, generated into the documents. It exits 1
# while a port misses, after writing the table.
flat-budget-table: $(FLAT_FIGURES) $(FLAT_DIR)/budgets.sdc $(FLAT_DIR)/budgets_shift.sdc \
                   $(FLAT_DIR)/physical/figures.txt
	$(FLAT_REPORT) --parts ports --title "Irvine-LLC bank port budgets" \
	  --made-by "make flat-budget-table" --out doc/port_budgets.rst

flat-skew: $(FLAT_FIGURES)
	$(FLAT_REPORT) --parts skew --out $(FLAT_DIR)/skew.rst

flat-physical: $(FLAT_DIR)/physical/figures.txt
	$(FLAT_REPORT) --parts physical --out $(FLAT_DIR)/physical.rst

flat-levels: $(FLAT_DIR)/bench/report.json
	$(FLAT_REPORT) --parts levels --out $(FLAT_DIR)/levels.rst

# ----------------------------------------------------------------------------
# Estimated top netlist and parasitics
# ----------------------------------------------------------------------------
$(FLAT_STAMPS)/estimate: FORCE
	@scripts/stamp.sh $@ $(FLAT_PLACED_ODB) $(FLAT_BANK_LIB) flow/flat/estimate.tcl flow/common/asap7.tcl

$(FLAT_DIR)/estimate/llc_slice.spef: $(FLAT_STAMPS)/estimate $(PLATFORM_COPY)/config.mk
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_COPY) FLAT_ESTIMATE_DIR=$(@D) FLAT_THREADS=$(FLAT_THREADS) \
	  FLAT_BANK_LIB=$(FLAT_BANK_LIB) FLAT_TOP_ODB=$(FLAT_PLACED_ODB) \
	  openroad -exit -no_init -threads $(FLAT_THREADS) flow/flat/estimate.tcl > $(@D)/estimate.log 2>&1

$(FLAT_DIR)/estimate/llc_slice.v: $(FLAT_DIR)/estimate/llc_slice.spef

# ----------------------------------------------------------------------------
# Flat timing, one session a mode and corner
# ----------------------------------------------------------------------------
# A session that stops leaves no figures.txt, which the report fails. The
# stamps are kept, or make would delete them as intermediate files and time
# every session again.
.PRECIOUS: $(FLAT_STAMPS)/timing_% $(FLAT_TIMING)/%/figures.txt

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(FLAT_STAMPS)/timing_%: FORCE $(FLAT_MADE) $(FLAT_LEVEL_TARGETS)
	@scripts/stamp.sh $@ $(FLAT_TOP_V) $(FLAT_TOP_SPEF) $(FLAT_BANK_V) $(FLAT_BANK_SPEF) \
	  $(FLAT_BANK_WIRES)$(call flat_corner,$*).tsv \
	  constraints/llc_slice_$(call flat_mode,$*).sdc flow/flat/timing.tcl flow/flat/load.tcl flow/common/asap7.tcl

$(FLAT_TIMING)/%/figures.txt: $(FLAT_STAMPS)/timing_% $(PLATFORM_COPY)/config.mk
	rm -rf $(@D)
	flow/flat/inputs.sh $(@D)/inputs.tsv top_netlist=$(FLAT_TOP_V) top_spef=$(FLAT_TOP_SPEF) \
	  block_netlist=$(FLAT_BANK_V) block_spef=$(FLAT_BANK_SPEF) \
	  sdc=constraints/llc_slice_$(call flat_mode,$*).sdc
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_OUT=$(@D) \
	  PLATFORM_DIR=$(PLATFORM_COPY) FLAT_TOP_MODULE=llc_slice FLAT_BLOCK_MODULE=llc_bank \
	  FLAT_TOP_V=$(FLAT_TOP_V) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BLOCK_V=$(FLAT_BANK_V) \
	  FLAT_BLOCK_SPEF=$(FLAT_BANK_SPEF) FLAT_SDC=constraints/llc_slice_$(call flat_mode,$*).sdc \
	  FLAT_BLOCK_WIRES=$(FLAT_BANK_WIRES)$(call flat_corner,$*).tsv \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/flat/timing.tcl \
	  > $(@D)/timing.log 2>&1 || { grep -v '^Warning 1212' $(@D)/timing.log | tail -n 20; \
	                              echo "flat timing $*: the session stopped"; }

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
$(FLAT_STAMPS)/budgets: FORCE $(FLAT_LEVEL_TARGETS)
	@scripts/stamp.sh $@ $(FLAT_BANK_V) constraints/llc_bank_func.sdc constraints/llc_bank_shift.sdc \
	  flow/flat/budgets.tcl

$(FLAT_DIR)/budgets.sdc: $(FLAT_STAMPS)/budgets $(PLATFORM_COPY)/config.mk
	PLATFORM_DIR=$(PLATFORM_COPY) FLAT_BLOCK_V=$(FLAT_BANK_V) FLAT_BLOCK_MODULE=llc_bank \
	  FLAT_BLOCK_SDC=constraints/llc_bank_func.sdc FLAT_OUT=$@ \
	  sta -no_init -no_splash -exit flow/flat/budgets.tcl > $(FLAT_DIR)/budgets.log 2>&1

$(FLAT_DIR)/budgets_shift.sdc: $(FLAT_STAMPS)/budgets $(PLATFORM_COPY)/config.mk
	PLATFORM_DIR=$(PLATFORM_COPY) FLAT_BLOCK_V=$(FLAT_BANK_V) FLAT_BLOCK_MODULE=llc_bank \
	  FLAT_BLOCK_SDC=constraints/llc_bank_shift.sdc FLAT_OUT=$@ \
	  sta -no_init -no_splash -exit flow/flat/budgets.tcl > $(FLAT_DIR)/budgets_shift.log 2>&1

# The budget set before its revision, kept in constraints/. Run once, just
# before the bank's SDC takes the revised budgets.
flat-budgets-before: $(FLAT_DIR)/budgets.sdc $(FLAT_DIR)/budgets_shift.sdc
	python3 flow/flat/record_budgets.py --out constraints/llc_bank_budgets_before.tsv \
	  --netlist $(FLAT_BANK_V) \
	  --mode func $(FLAT_DIR)/budgets.sdc constraints/llc_bank_func.sdc \
	  --mode shift $(FLAT_DIR)/budgets_shift.sdc constraints/llc_bank_shift.sdc

# ----------------------------------------------------------------------------
# Port budget revision
# ----------------------------------------------------------------------------
# The bank's own slack at each port, by mode and corner, on its final
# database and SPEF (flow/flat/bank_ports.tcl), set against one flat run's
# slack at the same port in every placement, gives the outside delay that
# the top really leaves each port group in the partition's SDC terms, and
# the revised budgets (flow/flat/revise_budgets.py). The revision run is
# F7 (T17 with B14), timed again into FLAT_REVISION_TIMING; the plan,
# section 12, gives the reason for each change and for each group kept.
FLAT_REVISION_RUN    ?= F7
FLAT_REVISION_TIMING ?= $(FLAT_TIMING)
FLAT_BANK_PORTS      := $(FLAT_DIR)/bank_ports
FLAT_BANK_PORT_FILES := $(foreach s,func_SS func_FF shift_SS shift_FF,$(FLAT_BANK_PORTS)/$(s).tsv)

.PRECIOUS: $(FLAT_BANK_PORT_FILES)

$(FLAT_STAMPS)/bank_ports: FORCE $(FLAT_LEVEL_TARGETS)
	@scripts/stamp.sh $@ $(FLAT_BANK_ODB) $(FLAT_BANK_SPEF) constraints/llc_bank_func.sdc \
	  constraints/llc_bank_shift.sdc flow/flat/bank_ports.tcl flow/llc_bank/setup.tcl flow/llc_bank/closing.tcl

$(FLAT_BANK_PORTS)/%.tsv: $(FLAT_STAMPS)/bank_ports $(PLATFORM_COPY)/config.mk
	@mkdir -p $(@D)
	BANK_THREADS=$(FLAT_THREADS) BANK_CORNER=$(call flat_corner,$*) \
	  BANK_PORTS_SDC=constraints/llc_bank_$(call flat_mode,$*).sdc BANK_PORTS_OUT=$@.new \
	  openroad -exit -no_init -threads $(FLAT_THREADS) flow/flat/bank_ports.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -n 20 $(@D)/$*.log; exit 1; }
	mv $@.new $@

flat-budgets-revise: $(FLAT_BANK_PORT_FILES)
	python3 flow/flat/revise_budgets.py --flat $(FLAT_REVISION_TIMING) --bank $(FLAT_BANK_PORTS) \
	  --before constraints/llc_bank_budgets_before.tsv --name $(FLAT_REVISION_RUN) --mode func \
	  --keep wr_data --out constraints/llc_bank_budgets_revised_func.tsv
	python3 flow/flat/revise_budgets.py --flat $(FLAT_REVISION_TIMING) --bank $(FLAT_BANK_PORTS) \
	  --before constraints/llc_bank_budgets_before.tsv --name $(FLAT_REVISION_RUN) --mode shift \
	  --keep-max --out constraints/llc_bank_budgets_revised_shift.tsv

# ----------------------------------------------------------------------------
# Cells, channels and scan chains
# ----------------------------------------------------------------------------
$(FLAT_STAMPS)/physical: FORCE $(FLAT_LEVEL_TARGETS)
	@scripts/stamp.sh $@ $(FLAT_TOP_ODB) $(FLAT_BANK_ODB) flow/flat/physical.py

$(FLAT_DIR)/physical/figures.txt: $(FLAT_STAMPS)/physical
	rm -rf $(@D)
	flow/flat/inputs.sh $(@D)/inputs.tsv top_odb=$(FLAT_TOP_ODB) block_odb=$(FLAT_BANK_ODB)
	openroad -exit -no_init -python flow/flat/physical.py $(FLAT_TOP_ODB) $(FLAT_BANK_ODB) $(@D) \
	  > $(FLAT_DIR)/physical.log 2>&1 || { tail -n 20 $(FLAT_DIR)/physical.log; \
	                                     echo "flat physical: the script stopped"; }

# ----------------------------------------------------------------------------
# Bench figures
# ----------------------------------------------------------------------------
# The sign-off command's own bench, in a folder of this check. Its verdict
# is judged by the report, so a failing bench does not stop make here.
flat-bench: $(FLAT_DIR)/bench/report.json

$(FLAT_STAMPS)/bench: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.v tb/* sim/*.v)) designs/llc_slice.json \
	  signoff/llc_slice.toml signoff/llc_slice.limits.toml

$(FLAT_DIR)/bench/report.json: $(FLAT_STAMPS)/bench
	signoff run signoff/llc_slice.toml --only lock,design,bench --out $(@D) -j $(FLAT_THREADS) \
	  > $(FLAT_DIR)/bench.log 2>&1 || tail -n 20 $(FLAT_DIR)/bench.log

# ----------------------------------------------------------------------------
# Failure on bad inputs
# ----------------------------------------------------------------------------
# Each case must fail, and on the figure it was made to miss
FLAT_CASES := $(FLAT_DIR)/cases

# expect: $(1) log, $(2) command, $(3) texts that the log must hold
define flat_expect_failure
	@mkdir -p $(dir $(1))
	@if $(2) > $(1) 2>&1; then cat $(1); echo "$(1): the check passed a bad input"; exit 1; fi
	@for text in $(3); do \
	  grep -q -- "$$text" $(1) || { cat $(1); echo "$(1): no failure on '$$text'"; exit 1; }; \
	done
	@echo "$(notdir $(1)): fails, as it must"
endef

flat-report-bad: flat-timing-bad flat-physical-bad flat-levels-bad flat-budgets-bad

# A small two-level case: a long wire into the first copy, a late clock at
# the second; and the same case with parasitics that do not fit its netlist
FLAT_CASE_ENV = PLATFORM_DIR=$(PLATFORM_COPY) FLAT_TOP_MODULE=flat_case_top \
                FLAT_BLOCK_MODULE=flat_case_block FLAT_TOP_V=tests/cases/flat_case_top.v \
                FLAT_BLOCK_V=tests/cases/flat_case_block.v FLAT_BLOCK_SPEF=tests/cases/flat_case_block.spef \
                FLAT_SDC=tests/cases/flat_case.sdc FLAT_MODE=func FLAT_CORNER=SS \
                FLAT_BLOCK_WIRES=tests/cases/flat_case_wires.tsv

flat-timing-bad: $(PLATFORM_COPY)/config.mk
	rm -rf $(FLAT_CASES)/timing
	flow/flat/inputs.sh $(FLAT_CASES)/timing/func_SS/inputs.tsv top_netlist=tests/cases/flat_case_top.v \
	  top_spef=tests/cases/flat_case_top.spef block_netlist=tests/cases/flat_case_block.v \
	  block_spef=tests/cases/flat_case_block.spef
	$(FLAT_CASE_ENV) FLAT_OUT=$(FLAT_CASES)/timing/func_SS FLAT_TOP_SPEF=tests/cases/flat_case_top.spef \
	  sta -no_init -no_splash -exit flow/flat/timing.tcl > $(FLAT_CASES)/timing/session.log 2>&1
	$(FLAT_CASE_ENV) FLAT_BLOCK_SDC=tests/cases/flat_case_block.sdc FLAT_OUT=$(FLAT_CASES)/timing/budgets.sdc \
	  sta -no_init -no_splash -exit flow/flat/budgets.tcl > $(FLAT_CASES)/timing/budgets.log 2>&1
	$(call flat_expect_failure,$(FLAT_CASES)/timing/report.log, \
	  python3 flow/flat/report.py --parts timing$(FLAT_COMMA)ports$(FLAT_COMMA)skew --timing $(FLAT_CASES)/timing \
	    --sessions func_SS --setup-session func_SS --hold-session func_SS --skew-sessions func_SS \
	    --shift-setup-session "" --shift-hold-session "" \
	    --budgets-before tests/cases/flat_budgets_before.tsv \
	    --copies 2 --budgets $(FLAT_CASES)/timing/budgets.sdc --physical $(FLAT_CASES)/none \
	    --out $(FLAT_CASES)/timing/report.rst, \
	  "timing func SS: setup" "timing func SS: hold" "ports: setup" "ports: outside delay of" "skew func SS")
	sed 's/q_top/q_renamed/g' tests/cases/flat_case_top.spef > $(FLAT_CASES)/timing/renamed.spef
	$(call flat_expect_failure,$(FLAT_CASES)/timing/renamed.log, \
	  env $(FLAT_CASE_ENV) FLAT_OUT=$(FLAT_CASES)/timing/renamed FLAT_TOP_SPEF=$(FLAT_CASES)/timing/renamed.spef \
	    sta -no_init -no_splash -exit flow/flat/timing.tcl, \
	  "top parasitics")
	grep -v '^d_in' tests/cases/flat_case_wires.tsv > $(FLAT_CASES)/timing/wires_short.tsv
	$(call flat_expect_failure,$(FLAT_CASES)/timing/wires_short.log, \
	  env $(FLAT_CASE_ENV) FLAT_OUT=$(FLAT_CASES)/timing/wires_short FLAT_TOP_SPEF=tests/cases/flat_case_top.spef \
	    FLAT_BLOCK_WIRES=$(FLAT_CASES)/timing/wires_short.tsv sta -no_init -no_splash -exit flow/flat/timing.tcl, \
	  "has no wire of d_in")

# Budget records that do not fit the partition: a broken line, a port left out
flat-budgets-bad: flat-timing-bad
	sed 's/^func\td_out.*/func d_out output/' tests/cases/flat_budgets_before.tsv \
	  > $(FLAT_CASES)/timing/before_broken.tsv
	sed '/\td_out\t/d' tests/cases/flat_budgets_before.tsv > $(FLAT_CASES)/timing/before_short.tsv
	$(call flat_expect_failure,$(FLAT_CASES)/timing/before_broken.log, \
	  python3 flow/flat/report.py --parts ports --timing $(FLAT_CASES)/timing --setup-session func_SS \
	    --hold-session func_SS --shift-setup-session "" --shift-hold-session "" \
	    --budgets $(FLAT_CASES)/timing/budgets.sdc --budgets-before $(FLAT_CASES)/timing/before_broken.tsv \
	    --physical $(FLAT_CASES)/none --out $(FLAT_CASES)/timing/before_broken.rst, \
	  "line not understood")
	$(call flat_expect_failure,$(FLAT_CASES)/timing/before_short.log, \
	  python3 flow/flat/report.py --parts ports --timing $(FLAT_CASES)/timing --setup-session func_SS \
	    --hold-session func_SS --shift-setup-session "" --shift-hold-session "" \
	    --budgets $(FLAT_CASES)/timing/budgets.sdc --budgets-before $(FLAT_CASES)/timing/before_short.tsv \
	    --physical $(FLAT_CASES)/none --out $(FLAT_CASES)/timing/before_short.rst, \
	  "d_out has no budget before the revision")
# Damaged copies of the levels' databases: a bank moved out of its row,
# partition cells swapped to SLVT, a top chain led through a copy
# The top's placed database serves as well as its routed one here
flat-physical-bad:
	rm -rf $(FLAT_CASES)/physical
	openroad -exit -no_init -python tests/cases/flat_physical_faults.py $(FLAT_PLACED_ODB) $(FLAT_BANK_ODB) \
	  $(FLAT_CASES)/physical > $(FLAT_CASES)/physical.log 2>&1
	flow/flat/inputs.sh $(FLAT_CASES)/physical/out/inputs.tsv top_odb=$(FLAT_CASES)/physical/top.odb \
	  block_odb=$(FLAT_CASES)/physical/bank.odb
	openroad -exit -no_init -python flow/flat/physical.py $(FLAT_CASES)/physical/top.odb \
	  $(FLAT_CASES)/physical/bank.odb $(FLAT_CASES)/physical/out >> $(FLAT_CASES)/physical.log 2>&1
	$(call flat_expect_failure,$(FLAT_CASES)/physical/report.log, \
	  python3 flow/flat/report.py --parts physical --physical $(FLAT_CASES)/physical/out \
	    --out $(FLAT_CASES)/physical/report.rst, \
	  "SLVT share" "is 11.920 um" "crosses bank" "over 250" "ends on no flop")

# Sign-off reports with an IR drop over its share, none at all, and a
# latency over the bound; and a figures file with a broken line
flat-levels-bad:
	$(call flat_expect_failure,$(FLAT_CASES)/levels.log, \
	  python3 flow/flat/report.py --parts levels --bank-run tests/cases/flat_levels_bank.json \
	    --slice-run tests/cases/flat_levels_slice.json --bench-run tests/cases/flat_levels_bench.json \
	    --out $(FLAT_CASES)/levels.rst, \
	  "ir llc_bank: 1.40% over 1%" "ir llc_slice: no IR figure" "latency_cycles: 13.0 over 12")
	$(call flat_expect_failure,$(FLAT_CASES)/garbled.log, \
	  python3 flow/flat/report.py --parts timing --timing tests/cases/flat_garbled --sessions func_SS \
	    --out $(FLAT_CASES)/garbled.rst, \
	  "not understood")
