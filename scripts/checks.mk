CHECK_ENV = env BUILD=$(BUILD) PDK_ROOT=$(PDK_ROOT) THREADS=$(THREADS)

.PHONY: xcheck xcheck-bad scan-shift scan-shift-bad

# FOUR-STATE RESET CHECK
xcheck:
	$(CHECK_ENV) tclsh scripts/xcheck.tcl

# The check must reject a restart hold whose release flop has no reset, and
# for that reason rather than any other
xcheck-bad:
	! $(CHECK_ENV) LEVELS=$(PARTITION) NAME=xcheck_bad REPLACE=tests/cases/orx_ch_reset_unreset.sv \
	  tclsh scripts/xcheck.tcl
	grep -q "stat_running is x" $(BUILD)/checks/xcheck_bad.txt

# SCAN SHIFT
scan-shift: $(BUILD)/$(PARTITION)/place.odb $(BUILD)/$(TOP)/place.odb
	$(CHECK_ENV) tclsh scripts/scan_shift.tcl

# The check must reject a partition chain cut open, and one with two links
# swapped, which leaves a loop of flops off the chain
scan-shift-bad: $(BUILD)/$(PARTITION)/place.odb
	! $(CHECK_ENV) LEVELS=$(PARTITION) NAME=scan_shift_cut EDIT=tests/cases/orx_channel_scan_cut.tcl \
	  tclsh scripts/scan_shift.tcl
	grep -q "chain 2 is broken" $(BUILD)/checks/scan_shift_cut.txt
	! $(CHECK_ENV) LEVELS=$(PARTITION) NAME=scan_shift_swap EDIT=tests/cases/orx_channel_scan_swap.tcl \
	  tclsh scripts/scan_shift.tcl
	grep -q "scan flops are on a chain" $(BUILD)/checks/scan_shift_swap.txt
