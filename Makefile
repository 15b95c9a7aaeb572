BUILD ?= build
NUM_CORES ?= 8
FLOW_BUILD = $(BUILD)/flow
RESULTS = $(FLOW_BUILD)/results/asap7/capua_iq/base
CONFIG = signoff/capua_iq.toml
RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

export NUM_CORES

.PHONY: all lint function bench mutants synth floorplan place early check-floorplan ci model signoff clean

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
synth floorplan place:
	$(MAKE) -f flow/Makefile.flow BUILD=$(FLOW_BUILD) $@

early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff/early

check-floorplan: place
	openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
