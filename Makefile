PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD ?= build
comma := ,
export PDK_ROOT FLOW_HOME THREADS

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PARTITION := orx_channel
TOP := montijo_orx
LEVELS := $(PARTITION) $(TOP)

# The abstract of the partition is written from its final, extracted stage,
# with the clock propagated so that its pins carry the partition's own
# insertion delay. ABSTRACT_STAGE=cts lets the top start before the partition
# is routed.
ABSTRACT_STAGE ?= final
CORNERS := slow typ fast

# Sign-off checks that make test runs after the locked limits and the design
# files: the bench, its coverage (RTL freeze) and the mutants
# (make test TEST_CHECKS=bench runs the bench alone)
TEST_CHECKS ?= bench,coverage,mutants

OPENROAD = openroad -exit -no_init -threads $(THREADS)
# A level's stages may run on a thread count of their own, so that the top
# runs wider without rebuilding the partition. A run repeats exactly only at
# the same count, which is part of every stage's hash.
THREADS_montijo_orx ?= 8
level_threads = $(or $(THREADS_$(1)),$(THREADS))
STAGE_ENV = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(call level_threads,$(1))
openroad_level = openroad -exit -no_init -threads $(call level_threads,$(1))

.PHONY: all synth place cts route final abstract handoff signoff-scripts ir-levels ir-levels-bad cell-classes power-groups load-share power-record stage-power test ci ci-flow early lock pictures \
        check-floorplan check-floorplan-bad check-diodes check-diodes-bad utilization utilization-bad exceptions exceptions-bad signoff clean FORCE
.SECONDARY:

all: final handoff

# STAGE STAMPS
# A stage reruns only when the hash of its inputs changes, so a rebuilt file
# with the same content does not restart the stages after it.
define hash_inputs
@mkdir -p $(@D)
@{ cat $(filter-out FORCE,$^); echo "threads $(call level_threads,$(notdir $(@D)))"; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ECO ROUNDS
# A partition takes its two rounds in one rule. The top's three rounds each
# take hours, so each is a target of its own, and an interrupted build
# resumes at the round that did not finish: the func round writes
# eco_func.odb, the shift round eco.odb and then its stamp, and the setup
# round reads and writes eco.odb.
define eco_rules
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.hash
	$(call STAGE_ENV,$(1)) ECO_MODE=func $(call openroad_level,$(1)) -log $(BUILD)/$(1)/eco_func.log flow/lib/eco.tcl
	$(call STAGE_ENV,$(1)) ECO_MODE=shift $(call openroad_level,$(1)) -log $(BUILD)/$(1)/eco.log flow/lib/eco.tcl
endef

define eco_top_rules
$(BUILD)/$(1)/eco_func.odb: $(BUILD)/$(1)/eco.hash
	$(call STAGE_ENV,$(1)) ECO_MODE=func $(call openroad_level,$(1)) -log $(BUILD)/$(1)/eco_func.log flow/lib/eco.tcl

$(BUILD)/$(1)/eco_shift.stamp: $(BUILD)/$(1)/eco_func.odb
	$(call STAGE_ENV,$(1)) ECO_MODE=shift $(call openroad_level,$(1)) -log $(BUILD)/$(1)/eco.log flow/lib/eco.tcl
	touch $$@

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco_shift.stamp
	$(call STAGE_ENV,$(1)) ECO_MODE=setup $(call openroad_level,$(1)) -log $(BUILD)/$(1)/eco_setup.log flow/lib/eco.tcl
endef

# STAGES OF ONE LEVEL
define level_rules
$(BUILD)/$(1)/synth.hash: $(RTL_FILES) flow/lib/synth.tcl flow/lib/abc.script flow/$(1)/setup.tcl FORCE
	$$(hash_inputs)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	$(call STAGE_ENV,$(1)) RTL_FILES="$(RTL_FILES)" yosys -q -c flow/lib/synth.tcl -l $(BUILD)/$(1)/synth.log
	cat $(BUILD)/$(1)/synth_cells.txt

$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/synth.v flow/lib/load.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1)_func.sdc constraints/orx_electrical.sdc $(2) FORCE
	$$(hash_inputs)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	$(call STAGE_ENV,$(1)) $(call openroad_level,$(1)) -log $(BUILD)/$(1)/floorplan.log flow/lib/floorplan.tcl

$(BUILD)/$(1)/place.hash: $(BUILD)/$(1)/floorplan.odb flow/lib/load.tcl flow/$(1)/setup.tcl flow/lib/place.tcl $(wildcard flow/$(1)/preplace.tcl) flow/lib/input_diodes.tcl flow/lib/scan.tcl flow/lib/report.tcl constraints/$(1)_func.sdc constraints/orx_electrical.sdc $(2) FORCE
	$$(hash_inputs)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.hash
	$(call STAGE_ENV,$(1)) $(call openroad_level,$(1)) -log $(BUILD)/$(1)/place.log flow/lib/place.tcl

$(BUILD)/$(1)/cts.hash: $(BUILD)/$(1)/place.odb flow/lib/load.tcl flow/$(1)/setup.tcl flow/lib/cts.tcl flow/lib/clock_balance.tcl flow/$(1)/clock.tcl constraints/$(1)_func.sdc constraints/orx_electrical.sdc $(2) $(4) FORCE
	$$(hash_inputs)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.hash
	$(call STAGE_ENV,$(1)) $(call openroad_level,$(1)) -log $(BUILD)/$(1)/cts.log flow/lib/cts.tcl
	$(if $(4),$(call STAGE_ENV,$(1)) $(call openroad_level,$(1)) -log $(BUILD)/$(1)/cts_hold_mode.log flow/lib/hold_mode.tcl)

$(BUILD)/$(1)/grt.hash: $(BUILD)/$(1)/cts.odb flow/lib/load.tcl flow/$(1)/setup.tcl flow/lib/grt.tcl flow/lib/block_diodes.tcl flow/lib/macro_diodes.tcl constraints/$(1)_func.sdc constraints/orx_electrical.sdc $(2) FORCE
	$$(hash_inputs)

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.hash
	$(call STAGE_ENV,$(1)) $(call openroad_level,$(1)) -log $(BUILD)/$(1)/grt.log flow/lib/grt.tcl

$(BUILD)/$(1)/route.hash: $(BUILD)/$(1)/grt.odb flow/lib/load.tcl flow/$(1)/setup.tcl flow/lib/route.tcl constraints/$(1)_func.sdc constraints/orx_electrical.sdc $(2) FORCE
	$$(hash_inputs)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.hash
	$(call STAGE_ENV,$(1)) $(call openroad_level,$(1)) -log $(BUILD)/$(1)/route.log flow/lib/route.tcl

# Two rounds on the routed database: the functional constraints, then hold in shift
$(BUILD)/$(1)/eco.hash: $(BUILD)/$(1)/route.odb flow/lib/load.tcl flow/$(1)/setup.tcl flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/cut_resistance.tcl \
    flow/lib/clock_balance.tcl $(wildcard flow/$(1)/eco_clock.tcl) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/orx_electrical.sdc $(2) FORCE
	$$(hash_inputs)

$(if $(filter $(TOP),$(1)),$(call eco_top_rules,$(1)),$(call eco_rules,$(1)))

$(BUILD)/$(1)/final.hash: $(BUILD)/$(1)/eco.odb flow/lib/load.tcl flow/$(1)/setup.tcl flow/lib/final.tcl flow/lib/cut_resistance.tcl constraints/$(1)_func.sdc constraints/orx_electrical.sdc $(2) FORCE
	$$(hash_inputs)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.hash
	$(call STAGE_ENV,$(1)) $(call openroad_level,$(1)) -log $(BUILD)/$(1)/final.log flow/lib/final.tcl

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/lib/gds.py $(3)
	klayout -zz -r flow/lib/gds.py -rd level=$(1) -rd build=$(BUILD)/$(1)

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
grt-$(1): $(BUILD)/$(1)/grt.odb
route-$(1): $(BUILD)/$(1)/route.odb
final-$(1): $(BUILD)/$(1)/final.gds
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1)
endef

$(eval $(call level_rules,$(PARTITION),,))
PARTITION_VIEWS := $(BUILD)/$(PARTITION)/$(PARTITION).lef $(foreach corner,$(CORNERS),$(BUILD)/$(PARTITION)/$(PARTITION)_$(corner).lib)
# The top repairs hold in shift as well, after its clock tree (flow/lib/hold_mode.tcl)
$(eval $(call level_rules,$(TOP),$(PARTITION_VIEWS),$(BUILD)/$(PARTITION)/final.gds,flow/lib/hold_mode.tcl constraints/$(TOP)_shift.sdc \
  flow/lib/clock_balance.tcl flow/$(TOP)/clock_gates.tcl flow/$(TOP)/clock_shift.tcl))

synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
final: $(foreach level,$(LEVELS),final-$(level))

# ABSTRACTS
# One session a corner, because with several corners loaded every view gets
# the slow clock-to-output and hides hold misses at the top. The partition's
# views feed the top; the top's are hand-off views.
define abstract_rule
$(BUILD)/$(1)/abstract.hash: $(BUILD)/$(1)/$(2).odb flow/lib/abstract.tcl flow/lib/abstract_antenna.tcl \
    $(if $(filter final,$(2)),$(BUILD)/$(1)/final.spef) FORCE
	$$(hash_inputs)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract.hash
	$(foreach corner,$(CORNERS),$(call STAGE_ENV,$(1)) CORNERS=$(corner) STAGE=$(2) \
	  $(call openroad_level,$(1)) -log $(BUILD)/$(1)/abstract_$(corner).log flow/lib/abstract.tcl &&) true

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(1).lef ;
$(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb ;
endef
$(eval $(call abstract_rule,$(PARTITION),$(ABSTRACT_STAGE)))
$(eval $(call abstract_rule,$(TOP),final))

abstract: $(BUILD)/$(PARTITION)/$(PARTITION).lef

# HAND-OFF VIEWS
include scripts/handoff.mk

# PROJECT CHECKS
include scripts/checks.mk
include scripts/timing.mk
check-floorplan: $(BUILD)/$(PARTITION)/place.odb
	$(call STAGE_ENV,$(PARTITION)) STAGE=place $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a settings file whose RAMs face away from the logic
check-floorplan-bad: $(BUILD)/$(PARTITION)/place.odb
	! $(call STAGE_ENV,$(PARTITION)) STAGE=place SETTINGS=tests/cases/orx_channel_ram_flipped.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Antenna diodes on the partition's inputs, which the top's antenna check
# cannot see through the partition's abstract (DIODE_STAGE=place in CI)
DIODE_STAGE ?= final
check-diodes: $(BUILD)/$(PARTITION)/$(DIODE_STAGE).odb
	@mkdir -p $(BUILD)/checks
	$(call STAGE_ENV,$(PARTITION)) STAGE=$(DIODE_STAGE) $(OPENROAD) scripts/check_input_diodes.tcl \
	  > $(BUILD)/checks/input_diodes.txt 2>&1 || { cat $(BUILD)/checks/input_diodes.txt; exit 1; }
	tail -1 $(BUILD)/checks/input_diodes.txt

# The check must reject a partition with one input's diode taken off
check-diodes-bad: $(BUILD)/$(PARTITION)/$(DIODE_STAGE).odb
	@mkdir -p $(BUILD)/checks
	! $(call STAGE_ENV,$(PARTITION)) STAGE=$(DIODE_STAGE) EDIT=tests/cases/orx_channel_diode_removed.tcl \
	  $(OPENROAD) scripts/check_input_diodes.tcl > $(BUILD)/checks/input_diodes_bad.txt 2>&1
	grep -q "^FAIL cfg_we carries no antenna diode" $(BUILD)/checks/input_diodes_bad.txt

# Utilization by region and the channel widths, on each level's final stage
# (UTILIZATION_STAGE=place for an early look)
UTILIZATION_STAGE ?= final
utilization: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(UTILIZATION_STAGE).odb)
	$(foreach level,$(LEVELS),$(call STAGE_ENV,$(level)) STAGE=$(UTILIZATION_STAGE) \
	  $(OPENROAD) scripts/utilization.tcl &&) true

# The check must reject channels wider than a limit that the floorplan breaks
utilization-bad: $(BUILD)/$(TOP)/$(UTILIZATION_STAGE).odb
	! $(call STAGE_ENV,$(TOP)) STAGE=$(UTILIZATION_STAGE) CHANNEL_LIMIT_UM=20 $(OPENROAD) scripts/utilization.tcl \
	  > $(BUILD)/checks/utilization_bad.log 2>&1
	grep -q "^FAIL .*channel north of u_chan0 " $(BUILD)/checks/utilization_bad.log

# Endpoints matched by each timing exception, by mode, from each level's final
# database into runs/ (EXCEPTIONS_STAGE=place for an early look)
EXCEPTIONS_STAGE ?= final
exceptions: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(EXCEPTIONS_STAGE).odb)
	$(foreach level,$(LEVELS),$(foreach mode,func shift,$(call STAGE_ENV,$(level)) STAGE=$(EXCEPTIONS_STAGE) MODE=$(mode) \
	  $(OPENROAD) scripts/exception_endpoints.tcl &&)) true

# The lists must stop on an exception option that they do not trace
exceptions-bad: $(BUILD)/$(PARTITION)/$(EXCEPTIONS_STAGE).odb
	@mkdir -p $(BUILD)/checks
	! $(call STAGE_ENV,$(PARTITION)) STAGE=$(EXCEPTIONS_STAGE) MODE=func SDC=tests/cases/exceptions_rise_to.sdc \
	  OUT=$(BUILD)/checks/exceptions_bad.txt $(OPENROAD) scripts/exception_endpoints.tcl > $(BUILD)/checks/exceptions_bad.log 2>&1
	grep -q "set_false_path option '-rise_to' is not handled" $(BUILD)/checks/exceptions_bad.log

# IR DROP SUMMED OVER THE LEVELS
# From each level's full sign-off run
ir-levels:
	@mkdir -p $(BUILD)/checks
	python3 scripts/ir_levels.py --build $(BUILD) --out $(BUILD)/checks/ir_levels.txt

# The check must reject a partition whose drop takes more than its share
ir-levels-bad:
	@mkdir -p $(BUILD)/checks
	! python3 scripts/ir_levels.py --build $(BUILD) --report orx_channel=tests/cases/ir_levels_partition_over.json \
	  --out $(BUILD)/checks/ir_levels_bad.txt
	grep -q "^FAIL orx_channel VDD: 1.900% over its share" $(BUILD)/checks/ir_levels_bad.txt

# RECORDS
# The top's cells by class and by the stage that added them, with the east
# region's utilization after each stage, from the stage databases of
# CELL_CLASSES_FROM (another build's level folder may be named; it is only read)
CELL_CLASSES_FROM ?= $(BUILD)/$(TOP)
cell-classes: $(CELL_CLASSES_FROM)/final.odb
	@mkdir -p $(BUILD)/checks
	env LEVEL=$(TOP) BUILD_DIR=$(CELL_CLASSES_FROM) OUT=$(BUILD)/checks/cell_classes.txt \
	  openroad -exit -no_init -threads 1 scripts/cell_classes.tcl

# Power by group (report_power) on the inputs of each level's sign-off power
# run in POWER_FROM
POWER_FROM ?= $(BUILD)/signoff
power-groups:
	@mkdir -p $(BUILD)/checks
	$(foreach level,$(LEVELS),env SIGNOFF_RUN=$(POWER_FROM)/$(level) OUT=$(BUILD)/checks/power_groups_$(level).txt \
	  openroad -exit -no_init -threads 1 scripts/power_groups.tcl &&) true

# Share of the workload's clock edges in which each register loads a new
# value, from the RTL under the testbench's workload run
load-share:
	python3 scripts/load_share.py

# Workload power by group, unit, register group and clock class, from each
# level's sign-off power run in POWER_FROM, with the load shares if made
power-record:
	@mkdir -p $(BUILD)/checks
	$(foreach level,$(LEVELS),env DB=$(POWER_FROM)/$(level)/layout/final.odb OUT=$(BUILD)/checks/clock_cells_$(level).tsv \
	  openroad -exit -no_init -threads 1 scripts/clock_cells.tcl && \
	  python3 scripts/power_record.py --instances $(POWER_FROM)/$(level)/power/instances.tsv \
	  --clock-cells $(BUILD)/checks/clock_cells_$(level).tsv \
	  $(if $(wildcard $(BUILD)/load_share/load_share.tsv),--load-share $(BUILD)/load_share/load_share.tsv) \
	  $(if $(filter $(PARTITION),$(level)),--prefix u_chan0) --out $(BUILD)/checks/power_record_$(level).txt &&) true

# Workload power of one stage's database at the typical corner, with the
# activity of a sign-off power run (ACTIVITY_FROM, that run's folder) on the
# pins whose names match, to judge a change before routing
STAGE ?= cts
ACTIVITY_FROM ?= $(BUILD)/signoff
stage-power:
	$(foreach level,$(LEVELS),$(call STAGE_ENV,$(level)) CORNERS=typ STAGE=$(STAGE) ACTIVITY=$(ACTIVITY_FROM)/$(level)/activity/activity.tcl \
	  $(call openroad_level,$(level)) -log $(BUILD)/$(level)/power_$(STAGE).log scripts/stage_power.tcl &&) true

# LAYOUT PICTURES
# Drawn by the OpenROAD viewer off screen into doc/images, where they are kept
pictures:
	$(foreach level,$(LEVELS),$(foreach stage,place final,$(if $(wildcard $(BUILD)/$(level)/$(stage).odb), \
	  $(call STAGE_ENV,$(level)) STAGE=$(stage) $(if $(filter $(TOP)final,$(level)$(stage)),CLOCKS=1) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_picture.tcl &&))) true

# SIGN-OFF
lock:
	signoff lock

early: $(BUILD)/$(PARTITION)/place.odb $(BUILD)/$(TOP)/synth.v
	signoff run signoff/$(PARTITION).toml --early $(BUILD)/$(PARTITION)/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/synth.v

# Both levels to GDS, the full sign-off run of each, then the project's own
# scripts. The partition's run starts once its GDS and views are built, so
# that with make -j3 it runs while the top is built, and the top's run follows
# it, as the top's levels check reads the partition's run. Each run's exit
# status is kept, so that a failure stops no other run; the target fails at
# the end.
signoff_status = $(BUILD)/checks/signoff_$(1).status
$(call signoff_status,$(PARTITION)): $(BUILD)/$(PARTITION)/final.gds $(PARTITION_VIEWS) FORCE
	@mkdir -p $(@D)
	signoff run signoff/$(PARTITION).toml; echo $$? > $@

$(call signoff_status,$(TOP)): $(BUILD)/$(TOP)/final.gds $(call signoff_status,$(PARTITION)) FORCE
	@mkdir -p $(@D)
	signoff run signoff/$(TOP).toml; echo $$? > $@

signoff: $(foreach level,$(LEVELS),$(call signoff_status,$(level)))
	status=0; \
	for level in $(LEVELS); do test "$$(cat $(BUILD)/checks/signoff_$$level.status)" = 0 || status=1; done; \
	$(MAKE) --keep-going signoff-scripts || status=1; \
	exit $$status

signoff-scripts: flat-timing flat-timing-bad utilization utilization-bad ir-levels ir-levels-bad \
  xcheck xcheck-bad scan-shift scan-shift-bad check-diodes check-diodes-bad check-liberty check-liberty-bad \
  handoff-manifest-bad reset-timing-bad check-antenna-strict check-antenna-strict-bad exceptions exceptions-bad \
  time-base-proof time-base-proof-bad

# TESTS AND CI
test: $(foreach level,$(LEVELS),test-$(level)) test-unit time-base-proof time-base-proof-bad

# Each level's test folder is its own, so both levels can run at once, and
# neither empties the folder of the level's full sign-off run, which the top's
# levels check reads
define test_rule
test-$(1): lock
	signoff run signoff/$(1).toml --out $(BUILD)/signoff/test-$(1) --only lock,design,$(TEST_CHECKS)
.PHONY: test-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call test_rule,$(level))))

# Unit testbench of the front end and the chip-timing loop, in Icarus
UNIT_RTL := $(addprefix rtl/,orx_ch_sample_in.sv orx_ch_dc_agc.sv orx_ch_nco.sv orx_ch_interp.sv orx_ch_ted.sv \
  orx_ch_loop_filter.sv orx_ch_prefix_adder.sv)
test-unit: tb/unit/orx_ch_front_tb.sv $(UNIT_RTL)
	@mkdir -p $(BUILD)/checks
	iverilog -g2012 -s orx_ch_front_tb -o $(BUILD)/checks/orx_ch_front_tb.vvp $^
	vvp -n $(BUILD)/checks/orx_ch_front_tb.vvp | tee $(BUILD)/checks/orx_ch_front_tb.log
	grep -q "^BENCH PASS" $(BUILD)/checks/orx_ch_front_tb.log
.PHONY: test-unit

ci-flow: check-floorplan check-floorplan-bad early
	$(MAKE) check-diodes check-diodes-bad DIODE_STAGE=place

ci: test ci-flow


clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
