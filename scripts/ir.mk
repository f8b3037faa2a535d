# Static IR drop of the core rails for each workload, held to the limit at 1.25 times full load
#
# Like the other project checks it reads the flow's results and never rebuilds them. The activity must
# come from the database's own netlist (CHECK_NETLIST, with CHECK_SPEF, from beside the final database),
# or too few of its pins find a value in the dump.

CHECK_DB ?= $(BUILD)/final/andover_chip.odb
IR_THREADS ?= 2

IR_SUPPLY := 1.2
IR_LIMIT_PERCENT := 2.0
# The limit applies at 1.25 times full load; the three workloads at their own power and the BIST workload are
# reported beside it. A workload takes the power window of its own name unless IR_WINDOW names another.
IR_WORKLOADS := full_load full_load_nominal partial_load idle mbist
IR_SCALE_full_load := 1.25
IR_SCALE_full_load_nominal := 1
IR_SCALE_partial_load := 1
IR_SCALE_idle := 1
IR_SCALE_mbist := 1
IR_WINDOW_full_load_nominal := full_load
ir_window = $(or $(IR_WINDOW_$(1)),$(1))

# The BIST marches link 0's SRAM pair without a pause from 255 us to 337 us. Its power window comes from
# the marks in the run's log like the others: 60 us from 10 us after the bench reads busy, which is
# 262 us. The Liberty charges the BIST port's power whatever A_BIST_EN is, and the BIST inputs are
# shared, so all eight macros look busy here.

.PHONY: ir-check ir-check-bad
.PRECIOUS: $(CHECKS)/ir/%.power

$(CHECKS)/ir/db.sha256: FORCE
	@mkdir -p $(@D)
	@test -f $(CHECK_DB) || { echo "Error: $(CHECK_DB) is missing, run make layout first"; echo "IR CHECK FAIL"; exit 1; }
	@sha256sum $(CHECK_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Instance powers from each window, read against the database
$(CHECKS)/ir/%.power: $(CHECKS)/power/window/%.vcd $(CHECKS)/ir/db.sha256 $(CHECKS)/spef.sha256 \
    scripts/ir/instance_power.tcl scripts/power/read_activity.tcl $(SDC_FILES)
	IR_DB=$(CHECK_DB) IR_LIBS="$(TYP_LIB_FILES)" IR_SDC=constraints/func.sdc IR_SPEF="$(CHECK_SPEF)" \
	  IR_VCD=$< IR_SCOPE=dump_top/u_tb/dut IR_POWER=$@ /usr/bin/time -f "$*.power: %e s, %M kB" \
	  openroad -no_init -threads $(IR_THREADS) -exit scripts/ir/instance_power.tcl > $(@D)/$*.power.log 2>&1 \
	  || { tail -20 $(@D)/$*.power.log; echo "IR CHECK FAIL"; exit 1; }
	grep -E "^(Core rail power|Activity from)" $(@D)/$*.power.log

$(CHECKS)/ir/%.result: $(CHECKS)/ir/$$(call ir_window,$$*).power $(CHECKS)/ir/db.sha256 scripts/ir/ir_drop.tcl
	IR_DB=$(CHECK_DB) IR_POWER=$< IR_SCALE=$(IR_SCALE_$*) IR_SUPPLY=$(IR_SUPPLY) IR_WORKLOAD=$* IR_RESULT=$@ \
	  /usr/bin/time -f "$*.ir: %e s, %M kB" openroad -no_init -threads $(IR_THREADS) -exit scripts/ir/ir_drop.tcl \
	  > $(@D)/$*.ir.log 2>&1 || { tail -20 $(@D)/$*.ir.log; echo "IR CHECK FAIL"; exit 1; }
	grep -E "^$*[ .]" $(@D)/$*.ir.log

ir-check: $(foreach workload,$(IR_WORKLOADS),$(CHECKS)/ir/$(workload).result)
	@echo "Database $(CHECK_DB), netlist $(CHECK_NETLIST), parasitics: $(if $(CHECK_SPEF),$(CHECK_SPEF),none)"
	python3 scripts/ir/ir_report.py $^ --supply $(IR_SUPPLY) --limit $(IR_LIMIT_PERCENT) \
	  --summary $(CHECKS)/ir/summary.txt

# Each bad input must fail: a drop above the limit, a cut-off result, and a power figure that overloads
# one SRAM of the real database
BAD_IR := tests/cases/checks_ir_bad

ir-check-bad: $(CHECKS)/ir/db.sha256
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/ir/ir_report.py $(BAD_IR).result --supply $(IR_SUPPLY) --limit $(IR_LIMIT_PERCENT) \
	  > $(CHECKS)/bad/ir.log
	grep -q "^FAIL: VDD full_load x1.25 worst drop 30.0 mV is 2.50% of 1.2 V" $(CHECKS)/bad/ir.log
	grep -q "^IR CHECK FAIL" $(CHECKS)/bad/ir.log
	! python3 scripts/ir/ir_report.py $(BAD_IR)_truncated.result --supply $(IR_SUPPLY) \
	  --limit $(IR_LIMIT_PERCENT) > $(CHECKS)/bad/ir_truncated.log
	grep -q "^IR CHECK ERROR: cannot parse" $(CHECKS)/bad/ir_truncated.log
	grep -q "^IR CHECK FAIL" $(CHECKS)/bad/ir_truncated.log
	IR_DB=$(CHECK_DB) IR_POWER=$(BAD_IR).power IR_SCALE=1 IR_SUPPLY=$(IR_SUPPLY) IR_WORKLOAD=overload \
	  IR_RESULT=$(CHECKS)/bad/ir_overload.result openroad -no_init -threads $(IR_THREADS) -exit \
	  scripts/ir/ir_drop.tcl > $(CHECKS)/bad/ir_overload.log 2>&1 || { tail -20 $(CHECKS)/bad/ir_overload.log; exit 1; }
	! python3 scripts/ir/ir_report.py $(CHECKS)/bad/ir_overload.result --supply $(IR_SUPPLY) \
	  --limit $(IR_LIMIT_PERCENT) > $(CHECKS)/bad/ir_overload_report.log
	grep "^FAIL: VDD overload x1 worst drop" $(CHECKS)/bad/ir_overload_report.log
	grep -q "^IR CHECK FAIL" $(CHECKS)/bad/ir_overload_report.log
	@echo "ir-check fails on the three bad inputs, as it must"
