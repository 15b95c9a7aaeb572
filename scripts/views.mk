# HAND-OFF VIEWS
# Written from the final database unless ODB names another one. A database without routing needs
# VIEWS_PARASITICS=estimate, which is for trials only.
FLOW_HOME ?= /opt/orfs/flow
VIEWS_DIR ?= $(BUILD)/views
VIEWS_ODB = $(or $(ODB),$(RESULTS)/6_final.odb)
VIEWS_GDS = $(or $(GDS),$(RESULTS)/6_final.gds)
VIEWS_PARASITICS ?= extract
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

# The corners' library lists come from the flow's own settings.
views_flow_libs = $(or $(filter %.lib %.lib.gz,$(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f flow/Makefile.flow print-$(1))),\
  $(error The flow gives no $(1)))
VIEWS_LIBS_slow = $(call views_flow_libs,SLOW_LIB_FILES)
VIEWS_LIBS_fast = $(call views_flow_libs,FAST_LIB_FILES)

VIEWS_CORNERS = slow fast
VIEWS_MODES = func shift
VIEWS_CORNER_SDC = sdc/capua_iq_corner.sdc
VIEWS_SPEF_FILES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/capua_iq_$(corner).spef)
VIEWS_SDC_FILES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/capua_iq_$(mode)_$(corner).sdc))

.PHONY: views views-gds views-lef views-lib-slow views-lib-fast views-lib-min views-netlist views-spef \
  views-sdc views-check views-check-slow views-check-fast views-check-test
views: views-gds views-lef views-lib-slow views-lib-fast views-lib-min views-netlist views-spef views-sdc
views-gds: $(VIEWS_DIR)/capua_iq.gds
views-lef: $(VIEWS_DIR)/capua_iq.lef
views-lib-slow: $(VIEWS_DIR)/capua_iq_slow.lib
views-lib-fast: $(VIEWS_DIR)/capua_iq_fast.lib
views-lib-min: $(VIEWS_DIR)/capua_iq_slow_min.lib $(VIEWS_DIR)/capua_iq_fast_min.lib
views-netlist: $(VIEWS_DIR)/capua_iq.v
views-spef: $(VIEWS_SPEF_FILES)
views-sdc: $(VIEWS_SDC_FILES)

# Each view is written under a temporary name and renamed once its script has passed.
$(VIEWS_DIR)/capua_iq.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

$(VIEWS_DIR)/capua_iq.lef: $(VIEWS_ODB) scripts/view_lef.tcl scripts/view_lef_check.tcl
	mkdir -p $(@D)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@.part \
	  $(VIEWS_OPENROAD) -log $(@D)/logs/lef.log scripts/view_lef.tcl
	mv $@.part $@

$(VIEWS_DIR)/capua_iq.v: $(VIEWS_ODB) scripts/view_netlist.tcl
	mkdir -p $(@D)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$@.part \
	  $(VIEWS_OPENROAD) -log $(@D)/logs/netlist.log scripts/view_netlist.tcl
	mv $@.part $@

$(VIEWS_SPEF_FILES): $(VIEWS_DIR)/capua_iq_%.spef: $(VIEWS_ODB) scripts/view_spef.tcl
	mkdir -p $(@D)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$@.part \
	  VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
	  VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_FUNC_SDC=sdc/capua_iq_func.sdc \
	  $(VIEWS_OPENROAD) -log $(@D)/logs/spef_$*.log scripts/view_spef.tcl
	mv $@.part $@

# TIMING MODELS
# write_timing_model sets the derates aside, so the models are written to VIEWS_RAW_DIR first and
# every setup, hold and clock-to-output table is then shifted by its port's difference between the
# block with its derates and the raw model, both timed as in the view check below.
VIEWS_RAW_DIR ?= $(BUILD)/views_raw
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEWS_STA = sta -no_init -no_splash -exit

# One session a corner, with only that corner's libraries loaded.
$(VIEWS_RAW_DIR)/capua_iq_slow.lib $(VIEWS_RAW_DIR)/capua_iq_fast.lib: $(VIEWS_RAW_DIR)/capua_iq_%.lib: \
  $(VIEWS_DIR)/capua_iq_%.spef $(VIEWS_ODB) sdc/capua_iq_func.sdc $(VIEWS_CORNER_SDC) scripts/view_lib.tcl
	mkdir -p $(@D)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$< \
	  VIEWS_FUNC_SDC=sdc/capua_iq_func.sdc VIEWS_CORNER_SDC=$(VIEWS_CORNER_SDC) VIEWS_LIB=$@.part \
	  $(VIEWS_OPENROAD) -log $(@D)/logs/lib_$*.log scripts/view_lib.tcl
	mv $@.part $@

# MIN VIEWS
# The kit gives each input pin a capacitance range, and OpenSTA times the earliest arrivals on its
# low end, while write_timing_model writes one arc per output from the latest arrival: 34 ps later
# than the earliest on scan_out[15] at SS. The min view of a corner takes its clock-to-output arcs
# from a session on run-time copies of that corner's libraries with each range closed to its low
# end, and every other arc from the view, whose hold arcs already pair the latest clock with the
# earliest data. The chip reads it with read_liberty -min.
VIEWS_LOW_CAP_DIR ?= $(BUILD)/views_low_cap
VIEWS_LOW_CAP_EDIT = s/(capacitance_range\s*\(\s*)([-+.0-9eE]+)(\s*,\s*)[-+.0-9eE]+/$$1$$2$$3$$2/
$(VIEWS_LOW_CAP_DIR)/%/libs:
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $(VIEWS_LIBS_$*); do \
	  copy=$(@D)/$$(basename $$file .gz); \
	  zcat -f $$file | perl -pe '$(VIEWS_LOW_CAP_EDIT)' > $$copy || exit 1; \
	  echo $$copy >> $@.part; \
	done
	mv $@.part $@

$(VIEWS_RAW_DIR)/capua_iq_slow_min.lib $(VIEWS_RAW_DIR)/capua_iq_fast_min.lib: $(VIEWS_RAW_DIR)/capua_iq_%_min.lib: \
  $(VIEWS_RAW_DIR)/capua_iq_%.lib $(VIEWS_LOW_CAP_DIR)/%/libs $(VIEWS_DIR)/capua_iq_%.spef $(VIEWS_ODB) \
  sdc/capua_iq_func.sdc $(VIEWS_CORNER_SDC) scripts/view_lib.tcl scripts/view_lib_min.py scripts/liberty_groups.py
	mkdir -p $(@D)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_LIBS="$$(cat $(VIEWS_LOW_CAP_DIR)/$*/libs)" \
	  VIEWS_SPEF=$(VIEWS_DIR)/capua_iq_$*.spef VIEWS_FUNC_SDC=sdc/capua_iq_func.sdc \
	  VIEWS_CORNER_SDC=$(VIEWS_CORNER_SDC) \
	  VIEWS_LIB=$(VIEWS_LOW_CAP_DIR)/$*/capua_iq_$*_low_cap.lib \
	  $(VIEWS_OPENROAD) -log $(@D)/logs/lib_$*_low_cap.log scripts/view_lib.tcl
	python3 scripts/view_lib_min.py $< $(VIEWS_LOW_CAP_DIR)/$*/capua_iq_$*_low_cap.lib $@.part capua_iq_$*_min
	mv $@.part $@

# OCV SHIFT
# The block's figures come from an OpenROAD session of their own and are kept for the check.
$(VIEWS_CHECK_DIR)/block_%.figures: $(VIEWS_DIR)/capua_iq_%.spef $(VIEWS_ODB) sdc/capua_iq_func.sdc $(VIEWS_CORNER_SDC) \
  scripts/view_lib_check.tcl
	mkdir -p $(@D)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$< \
	  VIEWS_FUNC_SDC=sdc/capua_iq_func.sdc VIEWS_CORNER_SDC=$(VIEWS_CORNER_SDC) VIEWS_CHECK_BLOCK=$@ \
	  $(VIEWS_OPENROAD) -log $(@D)/block_$*.log scripts/view_lib_check.tcl

$(VIEWS_RAW_DIR)/view_%.figures: $(VIEWS_RAW_DIR)/capua_iq_%.lib $(VIEWS_RAW_DIR)/capua_iq_%_min.lib \
  scripts/view_lib_check.tcl
	VIEWS_LIB=$< VIEWS_LIB_MIN=$(VIEWS_RAW_DIR)/capua_iq_$*_min.lib VIEWS_CORNER=$* \
	  VIEWS_CHECK_DIR=$(VIEWS_RAW_DIR) VIEWS_FIGURES=$@ $(VIEWS_STA) scripts/view_lib_check.tcl

$(VIEWS_DIR)/capua_iq_slow.lib $(VIEWS_DIR)/capua_iq_fast.lib: $(VIEWS_DIR)/capua_iq_%.lib: \
  $(VIEWS_RAW_DIR)/capua_iq_%.lib $(VIEWS_CHECK_DIR)/block_%.figures $(VIEWS_RAW_DIR)/view_%.figures \
  scripts/view_lib_ocv.py scripts/liberty_groups.py
	python3 scripts/view_lib_ocv.py $(VIEWS_CHECK_DIR)/block_$*.figures $(VIEWS_RAW_DIR)/view_$*.figures \
	  max $< $@.part > $(VIEWS_RAW_DIR)/shift_$*.txt
	cat $(VIEWS_RAW_DIR)/shift_$*.txt
	mv $@.part $@

$(VIEWS_DIR)/capua_iq_slow_min.lib $(VIEWS_DIR)/capua_iq_fast_min.lib: $(VIEWS_DIR)/capua_iq_%_min.lib: \
  $(VIEWS_RAW_DIR)/capua_iq_%_min.lib $(VIEWS_CHECK_DIR)/block_%.figures $(VIEWS_RAW_DIR)/view_%.figures \
  scripts/view_lib_ocv.py scripts/liberty_groups.py
	python3 scripts/view_lib_ocv.py $(VIEWS_CHECK_DIR)/block_$*.figures $(VIEWS_RAW_DIR)/view_$*.figures \
	  min $< $@.part > $(VIEWS_RAW_DIR)/shift_$*_min.txt
	cat $(VIEWS_RAW_DIR)/shift_$*_min.txt
	mv $@.part $@

# HAND-OFF CONSTRAINTS
# One file for each mode and corner, written from a session with that corner alone, since the
# register file derates differ between the corners and OpenSTA applies a derate to every corner.
define views_sdc_rule
$(VIEWS_DIR)/capua_iq_$(1)_$(2).sdc: sdc/capua_iq_$(1).sdc $(VIEWS_CORNER_SDC) $(VIEWS_DIR)/capua_iq_$(2).spef \
  $(VIEWS_ODB) scripts/view_sdc.tcl
	mkdir -p $$(@D)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_MODE_SDC=$$< VIEWS_CORNER_SDC=$(VIEWS_CORNER_SDC) \
	  VIEWS_LIBS="$(VIEWS_LIBS_$(2))" VIEWS_SPEF=$(VIEWS_DIR)/capua_iq_$(2).spef VIEWS_SDC=$$@.part \
	  $(VIEWS_OPENROAD) -log $$(@D)/logs/sdc_$(1)_$(2).log scripts/view_sdc.tcl
	mv $$@.part $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,$(mode),$(corner)))))

# TIMING VIEW CHECK
# Each Liberty view is read back into OpenSTA and compared port by port with the routed block at its
# corner, which keeps its derates. It fails on a figure more than VIEWS_CHECK_TOLERANCE off, and on
# a view more than VIEWS_CHECK_OPTIMISM optimistic, read as it is and with the chip's 5% OCV.
VIEWS_CHECK_TOLERANCE = 5
VIEWS_CHECK_OPTIMISM = 0.1

views-check: views-check-slow views-check-fast

views-check-slow views-check-fast: views-check-%: $(VIEWS_CHECK_DIR)/block_%.figures $(VIEWS_DIR)/capua_iq_%.lib \
  $(VIEWS_DIR)/capua_iq_%_min.lib
	VIEWS_LIB=$(VIEWS_DIR)/capua_iq_$*.lib VIEWS_LIB_MIN=$(VIEWS_DIR)/capua_iq_$*_min.lib VIEWS_CORNER=$* \
	  VIEWS_CHECK_BLOCK=$< VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_CHECK_TOLERANCE=$(VIEWS_CHECK_TOLERANCE) \
	  VIEWS_CHECK_OPTIMISM=$(VIEWS_CHECK_OPTIMISM) $(VIEWS_STA) scripts/view_lib_check.tcl

# Two views that must fail at SS: a copy of the view whose setup arc from clk to wb_tag[3] is 20 ps
# later, and the raw models as write_timing_model gives them, without the OCV shift.
VIEWS_CHECK_EDIT = s/(pin\("wb_tag\[3\]"\)\s*\{(?:(?!pin\().)*?setup_rising;\s*rise_constraint\(scalar\)\s*\{\s*values\(")([-.0-9]+)/$$1 . ($$2 + 20)/se
views-check-test: $(VIEWS_CHECK_DIR)/block_slow.figures $(VIEWS_DIR)/capua_iq_slow.lib \
  $(VIEWS_DIR)/capua_iq_slow_min.lib $(VIEWS_RAW_DIR)/capua_iq_slow.lib $(VIEWS_RAW_DIR)/capua_iq_slow_min.lib
	mkdir -p $(VIEWS_CHECK_DIR)/test $(VIEWS_CHECK_DIR)/test_raw
	perl -0pe '$(VIEWS_CHECK_EDIT) or die "no setup arc on wb_tag[3]\n"' \
	  $(VIEWS_DIR)/capua_iq_slow.lib > $(VIEWS_CHECK_DIR)/test/capua_iq_slow.lib
	VIEWS_LIB=$(VIEWS_CHECK_DIR)/test/capua_iq_slow.lib VIEWS_LIB_MIN=$(VIEWS_DIR)/capua_iq_slow_min.lib \
	  VIEWS_CORNER=slow VIEWS_CHECK_BLOCK=$< VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR)/test \
	  VIEWS_CHECK_TOLERANCE=$(VIEWS_CHECK_TOLERANCE) VIEWS_CHECK_OPTIMISM=$(VIEWS_CHECK_OPTIMISM) \
	  $(VIEWS_STA) scripts/view_lib_check.tcl > $(VIEWS_CHECK_DIR)/test/check.txt; \
	  status=$$?; cat $(VIEWS_CHECK_DIR)/test/check.txt; test $$status -ne 0
	grep -q "^  wb_tag\[3\] input setup off by 20\.0 ps" $(VIEWS_CHECK_DIR)/test/check.txt
	VIEWS_LIB=$(VIEWS_RAW_DIR)/capua_iq_slow.lib VIEWS_LIB_MIN=$(VIEWS_RAW_DIR)/capua_iq_slow_min.lib \
	  VIEWS_CORNER=slow VIEWS_CHECK_BLOCK=$< VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR)/test_raw \
	  VIEWS_CHECK_TOLERANCE=$(VIEWS_CHECK_TOLERANCE) VIEWS_CHECK_OPTIMISM=$(VIEWS_CHECK_OPTIMISM) \
	  $(VIEWS_STA) scripts/view_lib_check.tcl > $(VIEWS_CHECK_DIR)/test_raw/check.txt; \
	  status=$$?; cat $(VIEWS_CHECK_DIR)/test_raw/check.txt; test $$status -ne 0
	grep -q "^  [^ ]* input \(setup\|hold\) off by [0-9.]* ps, optimistic by [1-9]" \
	  $(VIEWS_CHECK_DIR)/test_raw/check.txt
