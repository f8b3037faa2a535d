# Clock power per tree and per gate in each power window, on the final database with its parasitics. A report
# beside the power check, which judges the ratios.

CLOCK_POWER_WORKLOADS := idle partial_load full_load

.PHONY: clock-power

$(CHECKS)/power/%.clock.rpt: $(CHECKS)/power/window/%.vcd $(CHECKS)/ir/db.sha256 $(CHECKS)/spef.sha256 \
    scripts/power/clock_power.tcl scripts/power/read_activity.tcl $(SDC_FILES)
	CLOCK_POWER_DB=$(CHECK_DB) CLOCK_POWER_LIBS="$(TYP_LIB_FILES)" CLOCK_POWER_SDC=constraints/func.sdc \
	  CLOCK_POWER_SPEF="$(CHECK_SPEF)" CLOCK_POWER_VCD=$< CLOCK_POWER_SCOPE=dump_top/u_tb/dut CLOCK_POWER_REPORT=$@ \
	  openroad -no_init -threads 2 -exit scripts/power/clock_power.tcl > $(@D)/$*.clock.log 2>&1 \
	  || { tail -20 $(@D)/$*.clock.log; exit 1; }

clock-power: $(foreach workload,$(CLOCK_POWER_WORKLOADS),$(CHECKS)/power/$(workload).clock.rpt)
	@for workload in $(CLOCK_POWER_WORKLOADS); do echo "== $$workload"; sed -n '1,/^$$/p' $(CHECKS)/power/$$workload.clock.rpt; done
