FLAT_ENV = env BUILD=$(BUILD) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS)
FLAT_EARLY = $(BUILD)/checks/flat_early
FLAT_PARTITION_STAGE ?= cts
FLAT_TOP_STAGE ?= place
FLAT_EARLY_INPUTS = PARTITION_NETLIST=$(FLAT_EARLY)/orx_channel.v PARTITION_SPEF=$(FLAT_EARLY)/orx_channel.spef \
  TOP_NETLIST=$(FLAT_EARLY)/montijo_orx.v TOP_SPEF=$(FLAT_EARLY)/montijo_orx.spef \
  EARLY="orx_channel $(FLAT_PARTITION_STAGE).odb and montijo_orx $(FLAT_TOP_STAGE).odb, parasitics estimated from placement"

.PHONY: flat-timing flat-timing-early flat-timing-bad flat-early-inputs reset-timing reset-timing-bad

# FLAT TIMING
# Each level's final netlist and SPEF, linked flat with all four partitions
flat-timing:
	$(FLAT_ENV) tclsh scripts/flat_timing.tcl

# Before the levels are routed, netlists and estimated parasitics are written
# from the stage databases. The stages are not rebuilt here.
flat-early-inputs:
	$(FLAT_ENV) LEVEL=orx_channel STAGE=$(FLAT_PARTITION_STAGE) OUT_DIR=$(FLAT_EARLY) \
	  openroad -exit -no_init -threads $(THREADS) scripts/flat_timing_early.tcl
	$(FLAT_ENV) LEVEL=montijo_orx STAGE=$(FLAT_TOP_STAGE) OUT_DIR=$(FLAT_EARLY) \
	  openroad -exit -no_init -threads $(THREADS) scripts/flat_timing_early.tcl

flat-timing-early: flat-early-inputs
	$(FLAT_ENV) NAME=flat_timing_early $(FLAT_EARLY_INPUTS) tclsh scripts/flat_timing.tcl

# The check must reject clock trees and sample port hold against limits that
# nothing meets. The partition insertion passes its own limit on the early
# inputs, so its failure here comes from the limits file alone.
flat-timing-bad: flat-early-inputs
	! $(FLAT_ENV) NAME=flat_timing_tight MODES=func LIMITS=tests/cases/flat_timing_tight.tcl \
	  $(FLAT_EARLY_INPUTS) tclsh scripts/flat_timing.tcl
	grep -q "^func *slow *skew clk_adc0 .*FAIL" $(BUILD)/checks/flat_timing_tight.txt
	grep -q "^func *slow *insertion clk_adc0 in u_chan0 .*FAIL" $(BUILD)/checks/flat_timing_tight.txt
	grep -q "^func *fast *hold adc3 ports (21 registers, 21 under) .*FAIL" $(BUILD)/checks/flat_timing_tight.txt

# RESET TIMING RECORD
# Written from the reports of the last flat timing, which is not run again
# here. RUN and COMMIT name the build that it timed.
RUN ?=
COMMIT ?=
RESET_BAD = $(BUILD)/checks/reset_timing_bad

reset-timing:
	python3 scripts/reset_timing_rst.py --build $(BUILD) --run "$(RUN)" --commit "$(COMMIT)"

# The record must refuse a report with a table line cut short, and leave
# nothing written. The other reports come from the flat timing run just made.
reset-timing-bad: flat-timing
	rm -rf $(RESET_BAD)
	mkdir -p $(RESET_BAD)/checks
	cp $(BUILD)/checks/flat_timing.txt $(BUILD)/checks/reset_timing_func_fast.txt \
	  $(BUILD)/checks/reset_timing_shift_slow.txt $(BUILD)/checks/reset_timing_shift_fast.txt $(RESET_BAD)/checks
	cp tests/cases/reset_timing_func_slow_cut.txt $(RESET_BAD)/checks/reset_timing_func_slow.txt
	! python3 scripts/reset_timing_rst.py --build $(RESET_BAD) --run cut --commit cut \
	  --out $(RESET_BAD)/reset-timing.rst 2> $(RESET_BAD)/reset_timing_rst.log
	grep -q "^FAIL .*reset_timing_func_slow.txt:21: cannot parse table line 'u_chan2/u_reset.release_n " \
	  $(RESET_BAD)/reset_timing_rst.log
	test ! -e $(RESET_BAD)/reset-timing.rst
