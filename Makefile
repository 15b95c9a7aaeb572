BUILD ?= build
NUM_CORES ?= 8
FLOW_BUILD = $(BUILD)/flow
RESULTS = $(FLOW_BUILD)/results/asap7/capua_iq/base
CONFIG = signoff/capua_iq.toml
RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

export NUM_CORES

.PHONY: all lint function bench model synth floorplan place cts route finish global-place early check-floorplan picture ci clean

all: place

# RTL AND BENCH
lint:
	verilator --lint-only -Wall -Wno-fatal $(RTL) models/*.v tb/models/*.v --top-module capua_iq

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

model:
	bash protocol/run.sh $(BUILD)/protocol

# FLOW
synth floorplan place cts route finish global-place place-repair:
	$(MAKE) -f flow/Makefile.flow BUILD=$(FLOW_BUILD) $@

early: global-place
	signoff run $(CONFIG) -j $(NUM_CORES) --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early

check-floorplan: global-place
	$(MAKE) -f flow/Makefile.flow BUILD=$(FLOW_BUILD) check-floorplan

# LAYOUT PICTURE
picture:
	ODB=$(or $(ODB),$(RESULTS)/3_3_place_gp.odb) DEF=$(BUILD)/picture.def openroad -exit -no_init scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture.def runs/layout.png

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
