# Andover-DES implementation flow

ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

NUM_CORES ?= 4
RTL ?= $(sort $(wildcard rtl/*.sv))
BUILD ?= build/andover
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/andover/base
SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)

# Views, shared with the ORFS synthesis
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk
export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export DONT_USE_CELLS += sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Timing-driven placement; about a minute more, which CI can afford
PLACE_TIMING_DRIVEN ?= 1

.PHONY: synth floorplan place flow-ci check-floorplan check-floorplan-bad check-sdc clean FORCE model bench ci

synth: $(BUILD)/synth/andover_chip.v
floorplan: $(BUILD)/2_4_pdn.odb
place: $(BUILD)/3_place.odb

# A stage reruns when the content of its inputs changes: each keeps a digest of them, rewritten
# only when it differs
STAGE_INPUTS = flow/settings.tcl flow/views.tcl
INPUTS_1_synth = $(RTL) flow/config.mk
INPUTS_2_1_floorplan = flow/floorplan.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/synth/andover_chip.v
INPUTS_2_2_macros = flow/macros.tcl $(STAGE_INPUTS) $(BUILD)/2_1_floorplan.odb
INPUTS_2_3_pads = flow/pads.tcl $(STAGE_INPUTS) $(BUILD)/2_2_macros.odb
INPUTS_2_4_pdn = flow/pdn.tcl $(STAGE_INPUTS) $(BUILD)/2_3_pads.odb
INPUTS_3_place = flow/place.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/2_4_pdn.odb
SETTINGS_3_place = PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)

$(BUILD)/%.digest: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(INPUTS_$*); echo "$(SETTINGS_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(BUILD)/synth/andover_chip.v: $(BUILD)/1_synth.digest
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/reports $(ORFS_WORK)/logs
	mkdir -p $(@D)
	TMPDIR=/tmp /usr/bin/time -f "synth: %e s, %M kB" $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ORFS_WORK)) \
	  ANDOVER_ROOT=$(CURDIR) ANDOVER_RTL="$(abspath $(RTL))" NUM_CORES=$(NUM_CORES) \
	  $(abspath $(ORFS_RESULTS))/1_2_yosys.v > $(BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/1_synth.log; exit 1; }
	tail -1 $(BUILD)/logs/1_synth.log
	cp $(ORFS_WORK)/reports/ihp-sg13g2/andover/base/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# OpenROAD stages, each from the database of the one before
OPENROAD_STAGE = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen /usr/bin/time -f "$(1): %e s, %M kB" \
  openroad -no_init -threads $(NUM_CORES) -exit flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1 \
  || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }; tail -1 $(BUILD)/logs/$(1).log

$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.digest
	SYNTH_NETLIST=$(BUILD)/synth/andover_chip.v SDC_FILE=constraints/func.sdc STAGE_DB=$@ \
	  STAGE_REPORT=$(BUILD)/reports/2_1_floorplan_cells.rpt $(call OPENROAD_STAGE,2_1_floorplan,floorplan)

$(BUILD)/2_2_macros.odb: $(BUILD)/2_2_macros.digest
	PREVIOUS_DB=$(BUILD)/2_1_floorplan.odb STAGE_DB=$@ $(call OPENROAD_STAGE,2_2_macros,macros)

$(BUILD)/2_3_pads.odb: $(BUILD)/2_3_pads.digest
	PREVIOUS_DB=$(BUILD)/2_2_macros.odb STAGE_DB=$@ $(call OPENROAD_STAGE,2_3_pads,pads)

$(BUILD)/2_4_pdn.odb: $(BUILD)/2_4_pdn.digest
	PREVIOUS_DB=$(BUILD)/2_3_pads.odb STAGE_DB=$@ $(call OPENROAD_STAGE,2_4_pdn,pdn)

$(BUILD)/3_place.odb: $(BUILD)/3_place.digest
	PREVIOUS_DB=$(BUILD)/2_4_pdn.odb SDC_FILE=constraints/func.sdc STAGE_DB=$@ \
	  STAGE_REPORT=$(BUILD)/reports/3_place_timing.rpt STAGE_IMAGE=$(BUILD)/3_place.png \
	  PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) $(call OPENROAD_STAGE,3_place,place)

# Floorplan and scan targets on the placed chip
check-floorplan: $(BUILD)/3_place.odb
	CHECK_DB=$(BUILD)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# The check must reject a floorplan with overlapping and flipped macros and misplaced pads
check-floorplan-bad:
	@mkdir -p $(BUILD)/logs
	! CHECK_DB=tests/cases/floorplan_bad.def openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/logs/check_floorplan_bad.log 2>&1
	grep "Floorplan check:" $(BUILD)/logs/check_floorplan_bad.log
	grep -q "overlap or crowd" $(BUILD)/logs/check_floorplan_bad.log
	grep -q "faces no partner" $(BUILD)/logs/check_floorplan_bad.log
	grep -q "on the east side, planned north" $(BUILD)/logs/check_floorplan_bad.log

flow-ci: check-floorplan check-floorplan-bad

# Sign-off's early checks of the mode constraints on the placed chip
check-sdc: $(BUILD)/3_place.odb
	signoff run signoff/andover.toml --early $(BUILD)/3_place.odb

# Reference model: rewrites the bench's vectors in tests/cases
model:
	python3 model/make_vectors.py

# Bench, coverage and mutants on the RTL
bench:
	signoff run signoff/andover.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

# The test command: the bench checks, the flow through global placement with its floorplan
# check, and sign-off's early constraint check on the placed database
ci: bench flow-ci
	signoff run signoff/andover.toml --early $(BUILD)/3_place.odb --out build/signoff/early

clean:
	rm -rf $(BUILD)
