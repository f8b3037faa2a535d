# Hand-off views of the chip, each read back in a fresh tool session
#
# Like the project checks they read the flow's results and never rebuild them, so run make layout first.

VIEWS_DIR ?= $(BUILD)/views
VIEWS_DB ?= $(BUILD)/final/andover_chip.odb
VIEWS_GDS ?= $(BUILD)/final/andover_chip.gds
VIEWS_SPEF ?= $(BUILD)/final/andover_chip.spef
VIEWS_THREADS ?= 4
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_FACTS := $(VIEWS_LOGS)/export.facts
VIEWS_REMOVED := $(VIEWS_LOGS)/removed_on_nets.txt
VIEWS_RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
VIEWS_MODES := func bist shift capture
VIEWS_CORNERS := slow typ fast

# Libraries of each corner, standard cells first: the model takes its nominal conditions from them
VIEWS_LIBS_slow = $(SLOW_LIB_FILES)
VIEWS_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
VIEWS_LIBS_fast = $(FAST_LIB_FILES)
VIEWS_NOMINAL_slow := 1.08 125
VIEWS_NOMINAL_typ := 1.20 25
VIEWS_NOMINAL_fast := 1.32 -40

# Parasitic corners. The kit's rules hold one process corner, so the slow and fast parasitics are its
# extraction with the capacitance 12% up and down, the spread that sign-off times the RC corners with.
# Resistance is left as extracted. Factors: capacitance, resistance.
VIEWS_RC_slow := 1.12 1.0
VIEWS_RC_typ := 1.0 1.0
VIEWS_RC_fast := 0.88 1.0

# Drivers with loads but without parasitics that a netlist read-back accepts
VIEWS_UNANNOTATED_MAX ?= 0

VIEWS_NETLISTS := $(VIEWS_DIR)/andover_chip.v $(VIEWS_DIR)/andover_chip.phys.v $(VIEWS_DIR)/andover_chip.pg.v
VIEWS_FILES := $(VIEWS_DIR)/andover_chip.gds $(VIEWS_NETLISTS) $(VIEWS_DIR)/andover_chip.lef \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/andover_chip_$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/andover_chip_$(corner).spef $(VIEWS_DIR)/andover_chip_$(corner).lib)
VIEWS_READBACKS := $(VIEWS_LOGS)/read_gds.rpt $(VIEWS_LOGS)/read_lef.rpt \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/read_$(corner).rpt) \
  $(VIEWS_LOGS)/read_logical.rpt $(foreach mode,$(VIEWS_MODES),$(VIEWS_LOGS)/read_$(mode).rpt) \
  $(VIEWS_LOGS)/read_pg.rpt $(VIEWS_LOGS)/read_spef.rpt

# A tool session with its log in the views' log folder, named $(1)
VIEWS_RUN = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen /usr/bin/time -f "$(1): %e s, %M kB"
VIEWS_LOG = > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(1).log; echo "VIEWS FAIL: $(1)"; exit 1; }
VIEWS_FACT = $$(awk '$$1 == "$(1)" {print $$2}' $(VIEWS_FACTS))
VIEWS_SLACK = $$(awk '/^worst slack/ {printf "%s ", $$4}' $(VIEWS_LOGS)/$(1).log)

.PHONY: views views-bad

# The flow's results are followed by their content
VIEWS_INPUT_db := $(VIEWS_DB)
VIEWS_INPUT_gds := $(VIEWS_GDS)
VIEWS_INPUT_spef := $(VIEWS_SPEF)

$(VIEWS_LOGS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@test -f "$(VIEWS_INPUT_$*)" || { echo "Error: '$(VIEWS_INPUT_$*)' is missing, run make layout first"; exit 1; }
	@sha256sum $(VIEWS_INPUT_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS as signed off
$(VIEWS_DIR)/andover_chip.gds: $(VIEWS_LOGS)/gds.sha256
	cp $(VIEWS_GDS) $@

# Netlists, abstract LEF and the figures the read-backs compare against
$(VIEWS_NETLISTS) $(VIEWS_DIR)/andover_chip.lef $(VIEWS_FACTS) $(VIEWS_REMOVED) &: $(VIEWS_LOGS)/db.sha256 \
    scripts/views/export.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_FACTS=$(VIEWS_FACTS) VIEWS_REMOVED=$(VIEWS_REMOVED) \
	  $(call VIEWS_RUN,export) openroad -no_init -threads $(VIEWS_THREADS) -exit scripts/views/export.tcl \
	  $(call VIEWS_LOG,export)
	tail -1 $(VIEWS_LOGS)/export.log

# Each mode's constraints as the timer read them, and the database's slack with them
$(VIEWS_DIR)/andover_chip_%.sdc: $(VIEWS_LOGS)/db.sha256 $(VIEWS_LOGS)/spef.sha256 scripts/views/sdc.tcl $(SDC_FILES)
	VIEWS_LIBS="$(VIEWS_LIBS_typ)" VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_MODE_SDC=constraints/$*.sdc \
	  VIEWS_SDC=$@ $(call VIEWS_RUN,sdc_$*) openroad -no_init -threads $(VIEWS_THREADS) -exit scripts/views/sdc.tcl \
	  $(call VIEWS_LOG,sdc_$*)
	grep -h "^Clocks\|^worst slack\|^sdc_" $(VIEWS_LOGS)/sdc_$*.log

# Parasitics and timing model of each corner, one session at a time
$(VIEWS_DIR)/andover_chip_%.spef $(VIEWS_DIR)/andover_chip_%.lib: $(VIEWS_LOGS)/db.sha256 scripts/views/corner.tcl \
    $(SDC_FILES)
	VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_DB=$(VIEWS_DB) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
	  VIEWS_CAP_FACTOR=$(word 1,$(VIEWS_RC_$*)) VIEWS_RES_FACTOR=$(word 2,$(VIEWS_RC_$*)) \
	  VIEWS_SPEF_OUT=$(VIEWS_DIR)/andover_chip_$*.spef VIEWS_MODEL_SDC=constraints/func.sdc VIEWS_CORNER=$* \
	  VIEWS_LIB_OUT=$(VIEWS_DIR)/andover_chip_$*.lib \
	  $(call VIEWS_RUN,corner_$*) openroad -no_init -threads $(VIEWS_THREADS) -exit scripts/views/corner.tcl \
	  $(call VIEWS_LOG,corner_$*)
	grep -h "^worst slack\|^corner_" $(VIEWS_LOGS)/corner_$*.log

$(VIEWS_DIR)/andover_chip_typ.spef $(VIEWS_DIR)/andover_chip_typ.lib: | $(VIEWS_DIR)/andover_chip_slow.lib
$(VIEWS_DIR)/andover_chip_fast.spef $(VIEWS_DIR)/andover_chip_fast.lib: | $(VIEWS_DIR)/andover_chip_typ.lib

# Read-backs

$(VIEWS_LOGS)/read_gds.rpt: $(VIEWS_DIR)/andover_chip.gds scripts/views/read_gds.py
	$(call VIEWS_RUN,read_gds) klayout -zz -r scripts/views/read_gds.py -rd gds=$< -rd top=andover_chip \
	  -rd side=$(DIE_SIDE) $(call VIEWS_LOG,read_gds)
	grep -h "^Top\|^Bounding\|^Instances\|^read_gds" $(VIEWS_LOGS)/read_gds.log | tee $@

$(VIEWS_LOGS)/read_lef.rpt: $(VIEWS_DIR)/andover_chip.lef $(VIEWS_FACTS) scripts/views/read_lef.tcl
	VIEWS_LEF=$< VIEWS_SIDE=$(DIE_SIDE) VIEWS_PORTS=$(call VIEWS_FACT,ports) \
	  $(call VIEWS_RUN,read_lef) openroad -no_init -exit scripts/views/read_lef.tcl $(call VIEWS_LOG,read_lef)
	grep -h "^Macro\|^Pins\|^Blockages\|^read_lef" $(VIEWS_LOGS)/read_lef.log | tee $@

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/read_$(corner).rpt): $(VIEWS_LOGS)/read_%.rpt: \
    $(VIEWS_DIR)/andover_chip_%.lib $(VIEWS_FACTS) scripts/views/read_liberty.tcl
	VIEWS_LIB=$< VIEWS_CORNER=$* VIEWS_NOMINAL="$(VIEWS_NOMINAL_$*)" VIEWS_PORTS=$(call VIEWS_FACT,ports) \
	  $(call VIEWS_RUN,read_$*) openroad -no_init -exit scripts/views/read_liberty.tcl $(call VIEWS_LOG,read_$*)
	grep -h "^Library\|^Cell\|^Arc\|^read_" $(VIEWS_LOGS)/read_$*.log | tee $@

# Netlists in OpenSTA with the typical parasitics. The one with every cell is read with each mode's SDC
# and must give the database's slack. The logical one is read with the functional SDC only: the extracted
# networks run through the antenna diodes it leaves out, so its nets with diodes keep part of theirs.
VIEWS_NETLIST_logical := $(VIEWS_DIR)/andover_chip.v
VIEWS_NETLIST_mode := $(VIEWS_DIR)/andover_chip.phys.v
VIEWS_READ_NETLIST = VIEWS_LIBS="$(VIEWS_LIBS_typ)" VIEWS_SPEF=$(VIEWS_DIR)/andover_chip_typ.spef \
  VIEWS_REMOVED=$(VIEWS_REMOVED) VIEWS_UNANNOTATED_MAX=$(VIEWS_UNANNOTATED_MAX) $(call VIEWS_RUN,read_$(1)) \
  sta -no_init -threads $(VIEWS_THREADS) -exit scripts/views/read_netlist.tcl $(call VIEWS_LOG,read_$(1))
VIEWS_NETLIST_SUMMARY := "^SPEF\|^Unannotated\|^Netlist\|^Clocks\|^worst slack\|^Worst slack\|^read_"

$(VIEWS_LOGS)/read_logical.rpt: $(VIEWS_NETLIST_logical) $(VIEWS_DIR)/andover_chip_func.sdc \
    $(VIEWS_DIR)/andover_chip_typ.spef $(VIEWS_FACTS) $(VIEWS_REMOVED) scripts/views/read_netlist.tcl
	VIEWS_NETLIST=$< VIEWS_SDC=$(VIEWS_DIR)/andover_chip_func.sdc VIEWS_SLACK=none \
	  VIEWS_INSTANCES=$(call VIEWS_FACT,logical_instances) $(call VIEWS_READ_NETLIST,logical)
	grep -h $(VIEWS_NETLIST_SUMMARY) $(VIEWS_LOGS)/read_logical.log | tee $@

$(foreach mode,$(VIEWS_MODES),$(VIEWS_LOGS)/read_$(mode).rpt): $(VIEWS_LOGS)/read_%.rpt: \
    $(VIEWS_NETLIST_mode) $(VIEWS_DIR)/andover_chip_%.sdc $(VIEWS_DIR)/andover_chip_typ.spef $(VIEWS_FACTS) \
    $(VIEWS_REMOVED) scripts/views/read_netlist.tcl
	VIEWS_NETLIST=$< VIEWS_SDC=$(VIEWS_DIR)/andover_chip_$*.sdc VIEWS_SLACK="$(call VIEWS_SLACK,sdc_$*)" \
	  VIEWS_INSTANCES=$(call VIEWS_FACT,instances) $(call VIEWS_READ_NETLIST,$*)
	grep -h $(VIEWS_NETLIST_SUMMARY) $(VIEWS_LOGS)/read_$*.log | tee $@

# The power-aware netlist against the LEF views, every supply pin connected
$(VIEWS_LOGS)/read_pg.rpt: $(VIEWS_DIR)/andover_chip.pg.v $(VIEWS_FACTS) scripts/views/read_pg.tcl
	VIEWS_NETLIST=$< VIEWS_INSTANCES=$(call VIEWS_FACT,instances) VIEWS_PORTS=$(call VIEWS_FACT,ports) \
	  $(call VIEWS_RUN,read_pg) openroad -no_init -exit scripts/views/read_pg.tcl $(call VIEWS_LOG,read_pg)
	grep -h "^Netlist\|^read_" $(VIEWS_LOGS)/read_pg.log | tee $@

# The typical parasitics are the flow's own extraction, apart from the date line
$(VIEWS_LOGS)/read_spef.rpt: $(VIEWS_DIR)/andover_chip_typ.spef $(VIEWS_LOGS)/spef.sha256
	cmp -s <(grep -v '^\*DATE' $<) <(grep -v '^\*DATE' $(VIEWS_SPEF)) \
	  || { echo "VIEWS FAIL: $< differs from $(VIEWS_SPEF)"; exit 1; }
	echo "Typical parasitics equal $(VIEWS_SPEF) apart from the date" | tee $@

views: $(VIEWS_FILES) $(VIEWS_READBACKS)
	@echo "Views in $(VIEWS_DIR), from $(VIEWS_DB):"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES)) | awk '{printf "  %-26s %11d bytes\n", $$NF, $$5}'
	@tail -n +1 $(VIEWS_READBACKS)

# Each read-back must fail on a bad input, made here from the views or taken from the kit: an outline
# 100 um short, a typical model that claims to be the fast one, parasitics without every 50th net, and the
# SRAM macro's GDS in place of the chip's
VIEWS_BAD := $(VIEWS_DIR)/bad

views-bad: $(VIEWS_DIR)/andover_chip.lef $(VIEWS_DIR)/andover_chip_typ.lib $(VIEWS_NETLIST_mode) \
    $(VIEWS_DIR)/andover_chip_func.sdc $(VIEWS_DIR)/andover_chip_typ.spef $(VIEWS_FACTS) $(VIEWS_REMOVED)
	@mkdir -p $(VIEWS_BAD)
	sed 's/^\( *SIZE [0-9.]* BY \)[0-9.]*/\13000/' $(VIEWS_DIR)/andover_chip.lef > $(VIEWS_BAD)/short.lef
	! VIEWS_LEF=$(VIEWS_BAD)/short.lef VIEWS_SIDE=$(DIE_SIDE) VIEWS_PORTS=$(call VIEWS_FACT,ports) \
	  openroad -no_init -exit scripts/views/read_lef.tcl > $(VIEWS_BAD)/lef.log 2>&1
	grep "the macro is 3100.0 x 3000.0 um" $(VIEWS_BAD)/lef.log
	sed 's/^library (andover_chip_typ)/library (andover_chip_fast)/' $(VIEWS_DIR)/andover_chip_typ.lib \
	  > $(VIEWS_BAD)/typ_as_fast.lib
	! VIEWS_LIB=$(VIEWS_BAD)/typ_as_fast.lib VIEWS_CORNER=fast VIEWS_NOMINAL="$(VIEWS_NOMINAL_fast)" \
	  VIEWS_PORTS=$(call VIEWS_FACT,ports) openroad -no_init -exit scripts/views/read_liberty.tcl \
	  > $(VIEWS_BAD)/liberty.log 2>&1
	grep "nominal 1.20 V, 25.0 C, the fast corner is" $(VIEWS_BAD)/liberty.log
	awk '/^\*D_NET/ {count++; skip = count % 50 == 0} !skip; /^\*END/ {skip = 0}' \
	  $(VIEWS_DIR)/andover_chip_typ.spef > $(VIEWS_BAD)/thinned.spef
	! VIEWS_LIBS="$(VIEWS_LIBS_typ)" VIEWS_NETLIST=$(VIEWS_NETLIST_mode) VIEWS_SDC=$(VIEWS_DIR)/andover_chip_func.sdc \
	  VIEWS_SPEF=$(VIEWS_BAD)/thinned.spef VIEWS_REMOVED=$(VIEWS_REMOVED) VIEWS_UNANNOTATED_MAX=0 VIEWS_SLACK=none \
	  VIEWS_INSTANCES=$(call VIEWS_FACT,instances) sta -no_init -threads $(VIEWS_THREADS) -exit \
	  scripts/views/read_netlist.tcl > $(VIEWS_BAD)/netlist.log 2>&1
	grep "^Unannotated drivers" $(VIEWS_BAD)/netlist.log
	grep -q "drivers with loads lack parasitics, 0 allowed" $(VIEWS_BAD)/netlist.log
	! QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/views/read_gds.py -rd gds=$(SRAM_VIEWS)/gds/$(SRAM).gds \
	  -rd top=$(SRAM) -rd side=$(DIE_SIDE) > $(VIEWS_BAD)/gds.log 2>&1
	grep "^GDS READ-BACK FAIL: the bounding box is not the" $(VIEWS_BAD)/gds.log
	@echo "The view read-backs fail on the four bad inputs, as they must"
