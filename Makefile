BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_BUILD = $(BUILD)/flow
RESULTS = $(FLOW_BUILD)/results/asap7/capua_iq/base
CONFIG = signoff/capua_iq.toml
RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

export NUM_CORES

.PHONY: all lint function coverage four-state entries bench model formal synth floorplan place cts route eco finish global-place early check-floorplan picture check-layout clock-pair clock-pair-slow clock-pair-fast macro-libs signoff ci clean

all: place

# RTL AND BENCH
lint:
	verilator --lint-only -Wall -Wno-fatal $(RTL) models/*.v tb/models/*.v --top-module capua_iq

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run $(CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

coverage:
	signoff run $(CONFIG) -j $(NUM_CORES) --only coverage --out $(BUILD)/signoff/coverage

four-state:
	bash scripts/xcheck_sim.sh --out $(BUILD)/xcheck

entries:
	bash scripts/entries_sim.sh --out $(BUILD)/entries

model:
	bash protocol/run.sh $(BUILD)/protocol

formal:
	BUILD=$(BUILD) bash scripts/formal.sh

# FLOW
synth floorplan place cts route eco finish global-place place-repair:
	$(MAKE) -f flow/Makefile.flow BUILD=$(FLOW_BUILD) $@

early: global-place macro-libs
	signoff run $(CONFIG) -j $(NUM_CORES) --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early

check-floorplan: global-place
	$(MAKE) -f flow/Makefile.flow BUILD=$(FLOW_BUILD) check-floorplan

# LAYOUT PICTURE
picture:
	ODB=$(or $(ODB),$(RESULTS)/3_3_place_gp.odb) DEF=$(BUILD)/picture.def openroad -exit -no_init scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture.def runs/layout.png

# Layout rules, outline, pins, macros, SLVT share, skew and insertion delay on the final database
check-layout:
	ODB=$(abspath $(or $(ODB),$(RESULTS)/6_final.odb)) LAYOUT_REPORT=$(abspath $(BUILD))/check_layout.rpt \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(abspath $(FLOW_BUILD)) NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/scripts/check_layout.tcl \
	  RUN_LOG_NAME_STEM=check_layout

# Crossing slack between clk and aclk and the register file checks on the final database, a session
# for each corner
clock-pair: clock-pair-slow clock-pair-fast

clock-pair-slow clock-pair-fast: clock-pair-%: views-spef
	mkdir -p $(BUILD)/clock_pair
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$(VIEWS_DIR)/capua_iq_$*.spef \
	  VIEWS_FUNC_SDC=sdc/capua_iq_func.sdc VIEWS_CORNER_SDC=$(VIEWS_CORNER_SDC) \
	  CLOCK_PAIR_REPORT=$(BUILD)/clock_pair/$*.rpt \
	  $(VIEWS_OPENROAD) -log $(BUILD)/clock_pair/$*.log scripts/clock_pair.tcl

# SIGN-OFF
# Register file views for sign-off's power, with the power that the requirements assume
macro-libs:
	bash scripts/macro_libs.sh $(BUILD)/macro_libs

# From a clean checkout: the flow to GDS, the hand-off views, the sign-off command and own checks
signoff: finish
	BUILD=$(BUILD) bash scripts/signoff.sh

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/views
include scripts/views.mk
