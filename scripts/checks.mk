# Project checks beside sign-off: power ratios, clock gating, SRAM enables at idle, reset X, utilization
#
# They read the flow's results and never rebuild them, so run make synth or make place first.

CHECKS := $(BUILD)/checks
CHECK_NETLIST ?= $(BUILD)/synth/andover_chip.v
CHECK_SPEF ?=
CHECK_PLACED_DB ?= $(BUILD)/3_place.odb
CHECK_THREADS ?= 3

STDCELL_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IO_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
TYP_LIB_FILES := $(STDCELL_TYP_LIB) $(ADDITIONAL_TYP_LIBS)
BENCH_FILES := tb/andover_tb.sv tb/link_driver.sv tb/output_monitor.sv tb/spi_master.sv
SRAM_MODELS := $(SRAM_VIEWS)/verilog/$(SRAM).v $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_MODELS := $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  $(SRAM_MODELS) scripts/power/bondpad.v

.PHONY: power-check sram-idle-check gating-check reset-x-check utilization
.PHONY: power-check-bad power-window-bad sram-idle-check-bad gating-check-bad reset-x-check-bad utilization-bad
.PHONY: fill-bad checks-bad

# The netlist is followed by its content, so that a check never asks the flow to rebuild it
$(CHECKS)/netlist.sha256: FORCE
	@mkdir -p $(@D)
	@test -f $(CHECK_NETLIST) || { echo "Error: $(CHECK_NETLIST) is missing, run make synth first"; exit 1; }
	@sha256sum $(CHECK_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECKS)/spef.sha256: FORCE
	@mkdir -p $(@D)
	@if [ -n "$(CHECK_SPEF)" ]; then test -f $(CHECK_SPEF) || { echo "Error: $(CHECK_SPEF) is missing"; exit 1; }; \
	  sha256sum $(CHECK_SPEF); else echo "no parasitics"; fi > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Bench activity on the netlist

# Cell and pad models from the typical Liberty; scripts/power/cells.v adds the cells it leaves out
$(CHECKS)/power/cell_models.v: $(STDCELL_TYP_LIB) $(IO_TYP_LIB)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/cell_models.log \
	  -p "read_liberty -ignore_miss_func $(STDCELL_TYP_LIB); read_liberty -ignore_miss_func $(IO_TYP_LIB); write_verilog -noattr $@"

$(CHECKS)/power/obj/sim: $(CHECKS)/netlist.sha256 $(CHECKS)/power/cell_models.v scripts/power/cells.v \
    scripts/power/bondpad.v scripts/power/dump_top.sv scripts/power/trace.vlt $(SRAM_MODELS) $(BENCH_FILES)
	rm -rf $(@D)
	/usr/bin/time -f "verilator: %e s, %M kB" verilator --binary --timing --trace --trace-underscore \
	  -j $(CHECK_THREADS) --Mdir $(@D) -o sim --top-module dump_top -DFUNCTIONAL --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style scripts/power/trace.vlt $(CHECKS)/power/cell_models.v \
	  scripts/power/cells.v scripts/power/bondpad.v $(SRAM_MODELS) $(CHECK_NETLIST) $(BENCH_FILES) scripts/power/dump_top.sv \
	  > $(CHECKS)/power/verilator.log 2>&1 || { tail -30 $(CHECKS)/power/verilator.log; exit 1; }
	tail -1 $(CHECKS)/power/verilator.log

# Each run is dumped from the release of rst_n to its end, and must pass on the netlist
DUMP_FROM_NS := 1000

$(CHECKS)/power/dump/%.vcd: $(CHECKS)/power/obj/sim tests/cases/%/script.hex
	@mkdir -p $(@D)
	$(CHECKS)/power/obj/sim +test=$* +activity=$@ +from_ns=$(DUMP_FROM_NS) > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }
	grep -q "^BENCH PASS" $(@D)/$*.log || { tail -20 $(@D)/$*.log; exit 1; }

# Power windows (ns), from the MARK power_start and power_end lines that the bench prints into the
# run's log. The loaded runs mark from the moment every link sends a line and every output has
# started one to the end of the first link's last line, idle from the lock of every link to the end
# of the link streams, and memory BIST a stretch of link 0's march. A missing or reversed mark stops
# the check. The variables are read only once the run's dump, and so its log, exists.
power_window = $(shell python3 scripts/power/vcd_window.py --print-window $(CHECKS)/power/dump/$(1).log || echo none none)
POWER_WINDOW_full_load = $(call power_window,full_load)
POWER_WINDOW_partial_load = $(call power_window,partial_load)
POWER_WINDOW_idle = $(call power_window,idle)

$(CHECKS)/power/window/%.vcd: $(CHECKS)/power/dump/%.vcd scripts/power/vcd_window.py
	@mkdir -p $(@D)
	python3 scripts/power/vcd_window.py $< $@ --markers $(CHECKS)/power/dump/$*.log

$(CHECKS)/power/%.json: $(CHECKS)/power/window/%.vcd $(CHECKS)/netlist.sha256 $(CHECKS)/spef.sha256 \
    scripts/power/power.tcl scripts/power/read_activity.tcl $(SDC_FILES)
	POWER_LIBS="$(TYP_LIB_FILES)" POWER_NETLIST=$(CHECK_NETLIST) POWER_SPEF="$(CHECK_SPEF)" \
	  POWER_SDC=constraints/func.sdc POWER_VCD=$< POWER_SCOPE=dump_top/u_tb/dut POWER_REPORT=$@ \
	  sta -no_init -exit scripts/power/power.tcl > $(CHECKS)/power/$*.power.log 2>&1 \
	  || { tail -20 $(CHECKS)/power/$*.power.log; exit 1; }

power-check: $(CHECKS)/power/full_load.json $(CHECKS)/power/partial_load.json $(CHECKS)/power/idle.json
	@echo "Netlist $(CHECK_NETLIST), parasitics: $(if $(CHECK_SPEF),$(CHECK_SPEF),none)"
	python3 scripts/power/power_ratios.py --full $(word 1,$^) --partial $(word 2,$^) --idle $(word 3,$^) \
	  --summary $(CHECKS)/power/summary.txt

# SRAM enables: none in the idle window, none on links 2 and 3 during the whole partial-load run
sram-idle-check: $(CHECKS)/power/dump/idle.vcd $(CHECKS)/power/dump/partial_load.vcd
	python3 scripts/sram_enables.py $(CHECKS)/power/dump/idle.vcd --run idle --links 0 1 2 3 \
	  --from-ns $(word 1,$(POWER_WINDOW_idle)) --to-ns $(word 2,$(POWER_WINDOW_idle))
	python3 scripts/sram_enables.py $(CHECKS)/power/dump/partial_load.vcd --run partial_load --links 2 3

# Clock gating, counted on the netlist's structure
gating-check: $(CHECKS)/netlist.sha256
	GATING_DESIGN=$(CHECK_NETLIST) GATING_LIBS="$(TYP_LIB_FILES)" GATING_REPORT=$(CHECKS)/clock_gating.rpt \
	  openroad -no_init -exit scripts/clock_gating.tcl > $(CHECKS)/clock_gating.log 2>&1 \
	  || { tail -30 $(CHECKS)/clock_gating.log; exit 1; }
	cat $(CHECKS)/clock_gating.rpt

# Four-state reset simulation in Icarus Verilog
reset-x-check: $(CHECKS)/netlist.sha256
	python3 scripts/reset_x_check.py --netlist $(CHECK_NETLIST) --models $(KIT_MODELS) --work $(CHECKS)/reset_x

# Utilization of the placed chip
utilization:
	@mkdir -p $(CHECKS)
	@test -f $(CHECK_PLACED_DB) || { echo "Error: $(CHECK_PLACED_DB) is missing, run make place first"; exit 1; }
	UTILIZATION_DESIGN=$(CHECK_PLACED_DB) UTILIZATION_REPORT=$(CHECKS)/utilization.rpt \
	  openroad -no_init -exit scripts/utilization.tcl > $(CHECKS)/utilization.log 2>&1 \
	  || { tail -30 $(CHECKS)/utilization.log; exit 1; }
	cat $(CHECKS)/utilization.rpt

# Each check must be seen to fail on a bad input

BAD_POWER := tests/cases/checks_power_bad

power-check-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/power/power_ratios.py --full $(BAD_POWER)/full_load.json \
	  --partial $(BAD_POWER)/partial_load.json --idle $(BAD_POWER)/idle.json > $(CHECKS)/bad/power.log
	grep -q "^FAIL: idle is 25.0% of full load" $(CHECKS)/bad/power.log
	! python3 scripts/power/power_ratios.py --full $(BAD_POWER)/full_load.json \
	  --partial $(BAD_POWER)/partial_load.json --idle $(BAD_POWER)/truncated.json > $(CHECKS)/bad/power_truncated.log
	grep -q "^POWER CHECK ERROR: cannot parse" $(CHECKS)/bad/power_truncated.log
	@echo "power-check fails on both bad inputs, as it must"

# The hand-made dump carries its own idle window
sram-idle-check-bad: POWER_WINDOW_idle = 50000 80000

# A log without a power_end mark, and one whose end comes before its start, give no window
BAD_POWER_WINDOW := tests/cases/checks_power_window_bad

power-window-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/power/vcd_window.py tests/cases/checks_sram_enables_bad.vcd $(CHECKS)/bad/window.vcd \
	  --markers $(BAD_POWER_WINDOW)_missing.log 2> $(CHECKS)/bad/power_window.log
	grep -q "^vcd_window: no MARK power_end line in $(BAD_POWER_WINDOW)_missing.log" $(CHECKS)/bad/power_window.log
	test ! -e $(CHECKS)/bad/window.vcd
	! python3 scripts/power/vcd_window.py --print-window $(BAD_POWER_WINDOW)_reversed.log \
	  > $(CHECKS)/bad/power_window_reversed.log 2>&1
	grep -q "power_end at 150000 ns is not after power_start at 210000 ns" $(CHECKS)/bad/power_window_reversed.log
	@echo "the power window fails on both bad logs, as it must"

sram-idle-check-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/sram_enables.py tests/cases/checks_sram_enables_bad.vcd --run idle --links 0 1 2 3 \
	  --from-ns $(word 1,$(POWER_WINDOW_idle)) --to-ns $(word 2,$(POWER_WINDOW_idle)) > $(CHECKS)/bad/sram.log
	grep -q "^FAIL: .*g_link\[2\]\.u_fifo\.g_macro\[1\]\.u_sram/u_macro/B_MEN is 1 at 60.000 us" $(CHECKS)/bad/sram.log
	@echo "sram-idle-check fails on the bad input, as it must"

gating-check-bad:
	@mkdir -p $(CHECKS)/bad
	! GATING_DESIGN=tests/cases/checks_gating_bad.v GATING_LIBS="$(TYP_LIB_FILES)" \
	  GATING_REPORT=$(CHECKS)/bad/clock_gating.rpt openroad -no_init -exit scripts/clock_gating.tcl \
	  > $(CHECKS)/bad/clock_gating.log 2>&1
	grep -q "^Flops: 8, behind 1 clock gates: 2 (25.0%)" $(CHECKS)/bad/clock_gating.rpt
	grep -q "^GATING CHECK FAIL" $(CHECKS)/bad/clock_gating.rpt
	@echo "gating-check fails on the bad input, as it must"

reset-x-check-bad:
	@mkdir -p $(CHECKS)/bad
	! python3 scripts/reset_x_check.py --netlist tests/cases/checks_reset_x_bad.v --models $(KIT_MODELS) \
	  --work $(CHECKS)/bad/reset_x > $(CHECKS)/bad/reset_x.log
	grep -q "^X at .*out0_valid x" $(CHECKS)/bad/reset_x.log
	grep -q "^RESET X CHECK FAIL" $(CHECKS)/bad/reset_x.log
	@echo "reset-x-check fails on the bad input, as it must"

utilization-bad:
	@mkdir -p $(CHECKS)/bad
	! UTILIZATION_DESIGN=tests/cases/checks_utilization_bad.def UTILIZATION_REPORT=$(CHECKS)/bad/utilization.rpt \
	  openroad -no_init -exit scripts/utilization.tcl > $(CHECKS)/bad/utilization.log 2>&1
	grep -q "^Utilization: 60.9%" $(CHECKS)/bad/utilization.rpt
	grep -q "^UTILIZATION FAIL" $(CHECKS)/bad/utilization.rpt
	@echo "utilization fails on the bad input, as it must"

fill-bad:
	@mkdir -p $(CHECKS)/bad
	! QT_QPA_PLATFORM=offscreen klayout -n sg13g2 -zz -r flow/fill.py -rd input=tests/cases/checks_fill_bad.txt \
	  -rd output=$(CHECKS)/bad/fill.gds > $(CHECKS)/bad/fill.log 2>&1
	grep -q "^FAIL: M1Fil.h 2 windows of Metal1 under 25%" $(CHECKS)/bad/fill.log
	test ! -e $(CHECKS)/bad/fill.gds
	@echo "fill fails on the bad input, as it must"

checks-bad: power-check-bad power-window-bad sram-idle-check-bad gating-check-bad reset-x-check-bad utilization-bad \
  scan-check-bad ir-check-bad fill-bad
