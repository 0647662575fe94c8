CHECK_ENV = env BUILD=$(BUILD) PDK_ROOT=$(PDK_ROOT) THREADS=$(THREADS)

.PHONY: xcheck xcheck-bad scan-shift scan-shift-bad time-base-proof time-base-proof-bad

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

# STRICT ANTENNA CHECK
# The kit's antenna deck, edited so that a diffusion counts only on the layers
# at and above the one that joins it, run on the top's GDS. It counts the wire
# that OpenROAD's antenna check leaves out: the partition's own wire behind
# each of its pins, and a RAM's wire behind each of its inputs. Every net is
# held to the kit's cumulative ratio of 200.
BUILD ?= build
PYTHON_EXE ?= python3
ANTENNA_GDS ?= $(BUILD)/montijo_orx/final.gds
ANTENNA_TOP_CELL ?= montijo_orx
ANTENNA_NAME ?= antenna_strict
ANTENNA_ALLOWED ?= 200
ANTENNA_TIMEOUT ?= 10800

.PHONY: check-antenna-strict check-antenna-strict-bad

check-antenna-strict:
	$(CHECK_ENV) python3 scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP_CELL) \
	  --out-dir $(BUILD)/checks --name $(ANTENNA_NAME) --allowed $(ANTENNA_ALLOWED) --timeout $(ANTENNA_TIMEOUT)

# The check must flag a single gate on a long Metal1 wire that has no diode,
# and the same gate when a drain joins the wire on Metal2 only, which the kit
# deck passes
check-antenna-strict-bad:
	@mkdir -p $(BUILD)/checks
	$(PYTHON_EXE) tests/cases/antenna_long_wire.py $(BUILD)/checks/antenna_long_wire.gds
	! $(CHECK_ENV) python3 scripts/antenna_strict.py --gds $(BUILD)/checks/antenna_long_wire.gds \
	  --top antenna_long_wire --out-dir $(BUILD)/checks --name antenna_strict_bad --allowed $(ANTENNA_ALLOWED) --timeout 600
	grep -q "^FAIL Ant.b_Metal1 ratio 616.4 > 200.0 at 0.40,0.25 in antenna_long_wire" \
	  $(BUILD)/checks/antenna_strict_bad.txt
	$(PYTHON_EXE) tests/cases/antenna_long_wire.py --metal2-driver $(BUILD)/checks/antenna_metal2_driver.gds
	! $(CHECK_ENV) python3 scripts/antenna_strict.py --gds $(BUILD)/checks/antenna_metal2_driver.gds \
	  --top antenna_long_wire --out-dir $(BUILD)/checks --name antenna_strict_bad_driver --allowed $(ANTENNA_ALLOWED) --timeout 600
	grep -q "^FAIL Ant.b_Metal1 ratio 616.4 > 200.0 at 0.40,0.25 in antenna_long_wire" \
	  $(BUILD)/checks/antenna_strict_bad_driver.txt

# TIME BASE PROOF
# The three-part time base must equal a plain 48-bit count on every cycle.
# Induction of length 1 closes because the RTL's flag assertion is proven
# alongside. An induction that is not closed within four steps fails.
time_base_proof = yosys -p "read_verilog -sv -formal -DFORMAL $(1) tests/cases/time_base_proof.sv; \
  prep -top time_base_proof; async2sync; flatten; sat -verify -tempinduct -prove-asserts -set-init-zero -maxsteps 4" \
  >$(BUILD)/checks/$(2).log 2>&1

time-base-proof:
	@mkdir -p $(BUILD)/checks
	$(call time_base_proof,rtl/orx_timebase.sv,time_base_proof)
	grep -q "Induction step proven: SUCCESS" $(BUILD)/checks/time_base_proof.log

# Each broken carry must give a counterexample from reset
time-base-proof-bad:
	@mkdir -p $(BUILD)/checks
	for case in tests/cases/orx_timebase_*.sv; do \
	  name=time_base_proof_$$(basename $$case .sv); \
	  ! $(call time_base_proof,$$case,$$name) || exit 1; \
	  grep -q "model found for base case: FAIL" $(BUILD)/checks/$$name.log || exit 1; \
	done
