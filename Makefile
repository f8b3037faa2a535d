# Andover-DES implementation flow

ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

# Placement, the trees and routing give other results at another thread count, so every flow stage runs on
# exactly this many, in CI and in make signoff alike. Sign-off's own jobs do not change its results.
override FLOW_THREADS := 8
SIGNOFF_JOBS ?= 12
DIE_SIDE := $(shell sed -n 's/^set die_side //p' flow/settings.tcl)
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
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(SRAM_VIEWS)/gds/$(SRAM).gds

# Timing-driven placement; about a minute more, which CI can afford
PLACE_TIMING_DRIVEN ?= 1

.PHONY: synth floorplan place flow-ci check-floorplan check-floorplan-bad check-sdc clean FORCE model bench ci \
  scan cts route eco final gds layout signoff

synth: $(BUILD)/synth/andover_chip.v
floorplan: $(BUILD)/2_4_pdn.odb
place: $(BUILD)/3_place.odb
scan: $(BUILD)/3_scan.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_8_ends.odb
final: $(BUILD)/final/andover_chip.odb
gds: $(BUILD)/final/andover_chip.gds
layout: $(BUILD)/final/andover_chip.gds $(BUILD)/final/andover_chip.odb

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
INPUTS_3_scan = flow/scan.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/3_place.odb
INPUTS_4_cts = flow/cts.tcl flow/clock_wires.tcl flow/edit.tcl flow/timing.tcl scripts/clock_tree_report.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/3_scan.odb
INPUTS_4_2_shift = flow/test_hold.tcl flow/clock_wires.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/4_cts.odb
INPUTS_4_3_capture = flow/test_hold.tcl flow/clock_wires.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/4_2_shift.odb
INPUTS_5_1_grt = flow/global_route.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/4_3_capture.odb
INPUTS_5_1_slow = flow/corner_repair.tcl flow/corner_views.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/5_1_grt.odb
INPUTS_5_1_fast = flow/corner_repair.tcl flow/corner_views.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/5_1_slow.odb
INPUTS_5_1_shift = flow/corner_repair.tcl flow/corner_views.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/5_1_fast.odb
INPUTS_5_1_capture = flow/corner_repair.tcl flow/corner_views.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/5_1_shift.odb
INPUTS_5_2_route = flow/detail_route.tcl $(STAGE_INPUTS) $(BUILD)/5_1_capture.odb
INPUTS_5_2_spef = flow/extract.tcl flow/extract_wires.tcl $(STAGE_INPUTS) $(BUILD)/5_2_route.odb
INPUTS_5_3_hold = flow/eco.tcl flow/edit.tcl flow/corner_views.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef
INPUTS_5_3_spef = flow/extract.tcl flow/extract_wires.tcl $(STAGE_INPUTS) $(BUILD)/5_3_hold.odb
INPUTS_5_4_shift = flow/eco.tcl flow/edit.tcl flow/corner_views.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/5_3_hold.odb $(BUILD)/5_3_hold.spef
INPUTS_5_4_spef = flow/extract.tcl flow/extract_wires.tcl $(STAGE_INPUTS) $(BUILD)/5_4_shift.odb
INPUTS_5_5_capture = flow/eco.tcl flow/edit.tcl flow/corner_views.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/5_4_shift.odb $(BUILD)/5_4_shift.spef
INPUTS_5_5_spef = flow/extract.tcl flow/extract_wires.tcl $(STAGE_INPUTS) $(BUILD)/5_5_capture.odb
INPUTS_5_6_eco = flow/eco.tcl flow/edit.tcl flow/corner_views.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/5_5_capture.odb $(BUILD)/5_5_capture.spef
INPUTS_5_6_spef = flow/extract.tcl flow/extract_wires.tcl $(STAGE_INPUTS) $(BUILD)/5_6_eco.odb
INPUTS_5_7_eco = flow/eco.tcl flow/edit.tcl flow/corner_views.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/5_6_eco.odb $(BUILD)/5_6_eco.spef
INPUTS_5_7_spef = flow/extract.tcl flow/extract_wires.tcl $(STAGE_INPUTS) $(BUILD)/5_7_eco.odb
INPUTS_5_8_trim = flow/eco.tcl flow/edit.tcl flow/hold_ends.tcl flow/setup_trim.tcl flow/corner_views.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) \
  $(BUILD)/5_7_eco.odb $(BUILD)/5_7_eco.spef
INPUTS_5_8_spef = flow/extract.tcl flow/extract_wires.tcl $(STAGE_INPUTS) $(BUILD)/5_8_trim.odb
INPUTS_5_8_lists = flow/hold_list.tcl flow/extract_wires.tcl flow/corner_views.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) \
  $(BUILD)/5_8_trim.odb
SETTINGS_5_8_lists = $(ENDS_LISTS)
INPUTS_5_8_ends = flow/eco.tcl flow/edit.tcl flow/hold_ends.tcl flow/corner_views.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/5_8_trim.odb \
  $(BUILD)/5_8_trim.spef $(BUILD)/5_8_lists.txt
# Sign-off's corners scale the extracted capacitance by 0.88 and 1.12, and each repair reads its corner's wires
SETTINGS_5_2_spef = EXTRACT_CAP_FACTOR=0.88
SETTINGS_5_3_spef = EXTRACT_CAP_FACTOR=0.88
SETTINGS_5_4_spef = EXTRACT_CAP_FACTOR=1.12
SETTINGS_5_5_spef = EXTRACT_CAP_FACTOR=1.12
SETTINGS_5_6_spef = EXTRACT_CAP_FACTOR=1.12
SETTINGS_5_7_spef = EXTRACT_CAP_FACTOR=1.12
SETTINGS_5_8_spef = EXTRACT_CAP_FACTOR=1.12
INPUTS_6_final = flow/final.tcl flow/grid_notches.tcl flow/timing.tcl $(SDC_FILES) $(STAGE_INPUTS) $(BUILD)/5_8_ends.odb
INPUTS_6_gds = flow/gds.py flow/fill.py $(BUILD)/final/andover_chip.def
SETTINGS_6_gds = DIE_SIDE=$(DIE_SIDE)

$(BUILD)/%.digest: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(INPUTS_$*); echo "$(SETTINGS_$*) threads $(FLOW_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(BUILD)/synth/andover_chip.v: $(BUILD)/1_synth.digest
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/reports $(ORFS_WORK)/logs
	mkdir -p $(@D)
	TMPDIR=/tmp /usr/bin/time -f "synth: %e s, %M kB" $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ORFS_WORK)) \
	  ANDOVER_ROOT=$(CURDIR) ANDOVER_RTL="$(abspath $(RTL))" NUM_CORES=$(FLOW_THREADS) \
	  $(abspath $(ORFS_RESULTS))/1_2_yosys.v > $(BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/1_synth.log; exit 1; }
	tail -1 $(BUILD)/logs/1_synth.log
	cp $(ORFS_WORK)/reports/ihp-sg13g2/andover/base/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# OpenROAD stages, each from the database of the one before
OPENROAD_STAGE = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen /usr/bin/time -f "$(1): %e s, %M kB" \
  openroad -no_init -threads $(FLOW_THREADS) -exit flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1 \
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

# Scan chains, stitched by location
$(BUILD)/3_scan.odb: $(BUILD)/3_scan.digest
	PREVIOUS_DB=$(BUILD)/3_place.odb SDC_FILE=constraints/func.sdc STAGE_DB=$@ \
	  STAGE_REPORT=$(BUILD)/reports/scan_chains.rpt $(call OPENROAD_STAGE,3_scan,scan)

# Clock trees, then setup and hold repair with the propagated clocks
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.digest
	PREVIOUS_DB=$(BUILD)/3_scan.odb SDC_FILE=constraints/func.sdc STAGE_DB=$@ BUILD_DIR=$(BUILD) \
	  STAGE_REPORT=$(BUILD)/reports/clock_tree.rpt $(call OPENROAD_STAGE,4_cts,cts)

# Hold in the scan modes, on top of the functional repair
$(BUILD)/4_2_shift.odb: $(BUILD)/4_2_shift.digest
	PREVIOUS_DB=$(BUILD)/4_cts.odb SDC_FILE=constraints/shift.sdc STAGE_DB=$@ \
	  $(call OPENROAD_STAGE,4_2_shift,test_hold)

$(BUILD)/4_3_capture.odb: $(BUILD)/4_3_capture.digest
	PREVIOUS_DB=$(BUILD)/4_2_shift.odb SDC_FILE=constraints/capture.sdc STAGE_DB=$@ \
	  $(call OPENROAD_STAGE,4_3_capture,test_hold)

# Global route, antenna diodes and fill cells, then detailed route
$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.digest
	PREVIOUS_DB=$(BUILD)/4_3_capture.odb SDC_FILE=constraints/func.sdc STAGE_DB=$@ \
	  STAGE_REPORT=$(BUILD)/reports/5_1_congestion.rpt $(call OPENROAD_STAGE,5_1_grt,global_route)

# Repair again at each corner alone: slew, capacitance, setup and hold at the slow corner, then hold at the
# fast one in each mode
$(BUILD)/5_1_slow.odb: $(BUILD)/5_1_slow.digest
	PREVIOUS_DB=$(BUILD)/5_1_grt.odb SDC_FILE=constraints/func.sdc REPAIR_CORNER=slow STAGE_DB=$@ \
	  $(call OPENROAD_STAGE,5_1_slow,corner_repair)

$(BUILD)/5_1_fast.odb: $(BUILD)/5_1_fast.digest
	PREVIOUS_DB=$(BUILD)/5_1_slow.odb SDC_FILE=constraints/func.sdc REPAIR_CORNER=fast STAGE_DB=$@ \
	  $(call OPENROAD_STAGE,5_1_fast,corner_repair)

$(BUILD)/5_1_shift.odb: $(BUILD)/5_1_shift.digest
	PREVIOUS_DB=$(BUILD)/5_1_fast.odb SDC_FILE=constraints/shift.sdc REPAIR_CORNER=fast STAGE_DB=$@ \
	  $(call OPENROAD_STAGE,5_1_shift,corner_repair)

$(BUILD)/5_1_capture.odb: $(BUILD)/5_1_capture.digest
	PREVIOUS_DB=$(BUILD)/5_1_shift.odb SDC_FILE=constraints/capture.sdc REPAIR_CORNER=fast STAGE_DB=$@ \
	  $(call OPENROAD_STAGE,5_1_capture,corner_repair)

$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.digest
	PREVIOUS_DB=$(BUILD)/5_1_capture.odb STAGE_DB=$@ STAGE_REPORT=$(BUILD)/reports/5_2_route_drc.rpt \
	  $(call OPENROAD_STAGE,5_2_route,detail_route)

# Repair on the extracted wires, one corner and mode a stage, each followed by routing of the touched nets: hold
# in func and shift at the fast corner and in capture at the slow one, then slew, capacitance and setup at the
# slow corner twice, the second time on the wires of the first. Setup comes after hold because the scan modes' hold
# delay on the tester inputs shares their functional paths; a trim stage swaps hold cells on paths still short of
# setup on the extracted wires, and a last stage mends hold at single endpoints.
$(BUILD)/5_2_route.spef: $(BUILD)/5_2_spef.digest
	PREVIOUS_DB=$(BUILD)/5_2_route.odb STAGE_SPEF=$@ $(SETTINGS_5_2_spef) $(call OPENROAD_STAGE,5_2_spef,extract)

$(BUILD)/5_3_hold.odb: $(BUILD)/5_3_hold.digest
	PREVIOUS_DB=$(BUILD)/5_2_route.odb ROUTE_SPEF=$(BUILD)/5_2_route.spef SDC_FILE=constraints/func.sdc ECO_CORNER=fast \
	  ECO_REPAIR=hold STAGE_DB=$@ STAGE_REPORT=$(BUILD)/reports/5_3_hold_drc.rpt $(call OPENROAD_STAGE,5_3_hold,eco)

$(BUILD)/5_3_hold.spef: $(BUILD)/5_3_spef.digest
	PREVIOUS_DB=$(BUILD)/5_3_hold.odb STAGE_SPEF=$@ $(SETTINGS_5_3_spef) $(call OPENROAD_STAGE,5_3_spef,extract)

$(BUILD)/5_4_shift.odb: $(BUILD)/5_4_shift.digest
	PREVIOUS_DB=$(BUILD)/5_3_hold.odb ROUTE_SPEF=$(BUILD)/5_3_hold.spef SDC_FILE=constraints/shift.sdc ECO_CORNER=fast \
	  ECO_REPAIR=hold STAGE_DB=$@ STAGE_REPORT=$(BUILD)/reports/5_4_shift_drc.rpt $(call OPENROAD_STAGE,5_4_shift,eco)

$(BUILD)/5_4_shift.spef: $(BUILD)/5_4_spef.digest
	PREVIOUS_DB=$(BUILD)/5_4_shift.odb STAGE_SPEF=$@ $(SETTINGS_5_4_spef) $(call OPENROAD_STAGE,5_4_spef,extract)

$(BUILD)/5_5_capture.odb: $(BUILD)/5_5_capture.digest
	PREVIOUS_DB=$(BUILD)/5_4_shift.odb ROUTE_SPEF=$(BUILD)/5_4_shift.spef SDC_FILE=constraints/capture.sdc ECO_CORNER=slow \
	  ECO_REPAIR=hold STAGE_DB=$@ STAGE_REPORT=$(BUILD)/reports/5_5_capture_drc.rpt $(call OPENROAD_STAGE,5_5_capture,eco)

$(BUILD)/5_5_capture.spef: $(BUILD)/5_5_spef.digest
	PREVIOUS_DB=$(BUILD)/5_5_capture.odb STAGE_SPEF=$@ $(SETTINGS_5_5_spef) $(call OPENROAD_STAGE,5_5_spef,extract)

$(BUILD)/5_6_eco.odb: $(BUILD)/5_6_eco.digest
	PREVIOUS_DB=$(BUILD)/5_5_capture.odb ROUTE_SPEF=$(BUILD)/5_5_capture.spef SDC_FILE=constraints/func.sdc ECO_CORNER=slow \
	  ECO_REPAIR=setup STAGE_DB=$@ STAGE_REPORT=$(BUILD)/reports/5_6_eco_drc.rpt $(call OPENROAD_STAGE,5_6_eco,eco)

$(BUILD)/5_6_eco.spef: $(BUILD)/5_6_spef.digest
	PREVIOUS_DB=$(BUILD)/5_6_eco.odb STAGE_SPEF=$@ $(SETTINGS_5_6_spef) $(call OPENROAD_STAGE,5_6_spef,extract)

$(BUILD)/5_7_eco.odb: $(BUILD)/5_7_eco.digest
	PREVIOUS_DB=$(BUILD)/5_6_eco.odb ROUTE_SPEF=$(BUILD)/5_6_eco.spef SDC_FILE=constraints/func.sdc ECO_CORNER=slow \
	  ECO_REPAIR=setup STAGE_DB=$@ STAGE_REPORT=$(BUILD)/reports/5_7_eco_drc.rpt $(call OPENROAD_STAGE,5_7_eco,eco)

# Setup trim on the extracted wires of the last setup stage: hold cells on the paths still short become buffers.
# It runs as the stage of single endpoints with an empty list of hold endpoints.
$(BUILD)/5_8_trim.odb: $(BUILD)/5_8_trim.digest
	PREVIOUS_DB=$(BUILD)/5_7_eco.odb ROUTE_SPEF=$(BUILD)/5_7_eco.spef SDC_FILE=constraints/func.sdc ECO_CORNER=slow \
	  ECO_REPAIR=ends ENDS_TRIM=1 ENDS_LIST=/dev/null STAGE_DB=$@ STAGE_REPORT=$(BUILD)/reports/5_8_trim_drc.rpt \
	  $(call OPENROAD_STAGE,5_8_trim,eco)

$(BUILD)/5_8_trim.spef: $(BUILD)/5_8_spef.digest
	PREVIOUS_DB=$(BUILD)/5_8_trim.odb STAGE_SPEF=$@ $(SETTINGS_5_8_spef) $(call OPENROAD_STAGE,5_8_spef,extract)

# Hold at each endpoint that the setup stages left short, in every mode at the corners of the repairs: the
# endpoints near their hold and setup limits are listed a mode and corner a session, four sessions at a time on
# the stage's threads, and a delay cell goes in front of each pin short of hold where setup allows it
ENDS_LISTS := func:fast:hold:0.1 bist:fast:hold:0.1 shift:fast:hold:0.1 shift:slow:hold:0.1 capture:fast:hold:0.1 \
  capture:slow:hold:0.1 func:slow:setup:5 bist:slow:setup:5
$(BUILD)/5_7_eco.spef: $(BUILD)/5_7_spef.digest
	PREVIOUS_DB=$(BUILD)/5_7_eco.odb STAGE_SPEF=$@ $(SETTINGS_5_7_spef) $(call OPENROAD_STAGE,5_7_spef,extract)

$(BUILD)/5_8_lists.txt: $(BUILD)/5_8_lists.digest
	rm -rf $(BUILD)/lists
	mkdir -p $(BUILD)/lists
	printf '%s\n' $(ENDS_LISTS) | tr ':' ' ' | TMPDIR=/tmp xargs -P 4 -L 1 sh -c \
	  'PREVIOUS_DB=$(BUILD)/5_8_trim.odb SDC_FILE=constraints/$$0.sdc LIST_CORNER=$$1 LIST_CHECK=$$2 LIST_SLACK=$$3 \
	  LIST_FILE=$(BUILD)/lists/$$0_$$1_$$2.txt openroad -no_init -threads $(shell expr $(FLOW_THREADS) / 4) -exit \
	  flow/hold_list.tcl > $(BUILD)/logs/5_8_list_$$0_$$1_$$2.log 2>&1 || { tail -30 $(BUILD)/logs/5_8_list_$$0_$$1_$$2.log; exit 255; }'
	for spec in $(ENDS_LISTS); do \
	  set -- $$(echo $$spec | tr ':' ' '); \
	  sed "s/^/$$1 $$2 $$3 /" $(BUILD)/lists/$$1_$$2_$$3.txt || exit 1; echo; \
	done | awk NF > $@.new
	mv $@.new $@
	grep -h "^List:" $(BUILD)/logs/5_8_list_*.log

$(BUILD)/5_8_ends.odb: $(BUILD)/5_8_ends.digest
	PREVIOUS_DB=$(BUILD)/5_8_trim.odb ROUTE_SPEF=$(BUILD)/5_8_trim.spef SDC_FILE=constraints/func.sdc ECO_CORNER=slow \
	  ECO_REPAIR=ends ENDS_LIST=$(BUILD)/5_8_lists.txt STAGE_DB=$@ STAGE_REPORT=$(BUILD)/reports/5_8_ends_drc.rpt \
	  $(call OPENROAD_STAGE,5_8_ends,eco)

# Final database, DEF and netlist
$(BUILD)/final/andover_chip.odb: $(BUILD)/6_final.digest
	mkdir -p $(@D)
	PREVIOUS_DB=$(BUILD)/5_8_ends.odb SDC_FILE=constraints/func.sdc STAGE_DB=$@ \
	  STAGE_DEF=$(BUILD)/final/andover_chip.def STAGE_REPORT=$(BUILD)/reports/6_final_timing.rpt \
	  STAGE_IMAGE=$(BUILD)/final/andover_chip.png $(call OPENROAD_STAGE,6_final,final)

$(BUILD)/final/andover_chip.def $(BUILD)/final/andover_chip.png: $(BUILD)/final/andover_chip.odb

# GDS: cells streamed as instances, then the seal ring and metal fill in the top cell. The kit's fill script
# fills only inside a seal ring, and its Activ and GatPoly step takes hours on this die, so it is left out; our
# own tiled Activ fill and Metal1 to Metal4 fill in the sparse windows follow it.
KLAYOUT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout QT_QPA_PLATFORM=offscreen
$(BUILD)/final/andover_chip.gds: $(BUILD)/6_gds.digest
	QT_QPA_PLATFORM=offscreen /usr/bin/time -f "6_stream: %e s, %M kB" klayout -zz \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd design_name=andover_chip \
	  -rd in_def=$(BUILD)/final/andover_chip.def -rd out_file=$(BUILD)/final/streamed.gds \
	  -rd in_files="$(GDS_FILES)" -r flow/gds.py > $(BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/6_gds.log; exit 1; }
	$(KLAYOUT_KIT) /usr/bin/time -f "6_seal: %e s, %M kB" klayout -n sg13g2 -zz -r $(KLAYOUT_SCRIPTS)/sealring.py \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd input=$(BUILD)/final/streamed.gds \
	  -rd output=$(BUILD)/final/sealed.gds >> $(BUILD)/logs/6_gds.log 2>&1 || { tail -30 $(BUILD)/logs/6_gds.log; exit 1; }
	$(KLAYOUT_KIT) /usr/bin/time -f "6_fill: %e s, %M kB" klayout -n sg13g2 -zz -r $(KLAYOUT_SCRIPTS)/filler.py \
	  -rd output_file=$@.tmp.gds -rd no_activ $(BUILD)/final/sealed.gds >> $(BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/6_gds.log; exit 1; }
	$(KLAYOUT_KIT) /usr/bin/time -f "6_density: %e s, %M kB" klayout -n sg13g2 -zz -r flow/fill.py \
	  -rd input=$@.tmp.gds -rd output=$@.fill.gds >> $(BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/6_gds.log; exit 1; }
	rm $@.tmp.gds
	mv $@.fill.gds $@
	grep -h "^6_" $(BUILD)/logs/6_gds.log

# Whole build from the sources, then sign-off and the project's own checks on the final netlist and database.
# A failing sign-off still lets the own checks run, and either failure fails the target. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
-include scripts/checks.mk
-include scripts/scan_shift.mk
-include scripts/ir.mk
-include scripts/clock_power.mk
-include scripts/views.mk
FINAL_CHECKS := CHECK_NETLIST=$(BUILD)/final/andover_chip.v CHECK_SPEF=$(BUILD)/final/andover_chip.spef \
  CHECK_PLACED_DB=$(BUILD)/final/andover_chip.odb CHECK_DB=$(BUILD)/final/andover_chip.odb
OWN_CHECKS := power-check clock-power gating-check sram-idle-check reset-x-check utilization scan-check ir-check checks-bad
signoff: layout
	status=0; signoff run signoff/andover.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) -k $(FINAL_CHECKS) $(OWN_CHECKS) views views-bad || status=1; exit $$status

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
	signoff run signoff/andover.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# The test command: the bench checks, the flow through global placement with its floorplan
# check, and sign-off's early constraint check on the placed database
ci: bench flow-ci
	signoff run signoff/andover.toml --early $(BUILD)/3_place.odb --out build/signoff/early

clean:
	rm -rf $(BUILD)
