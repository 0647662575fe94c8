HANDOFF := $(BUILD)/handoff
LIBERTY_ENV = env BUILD=$(BUILD) PDK_ROOT=$(PDK_ROOT)

.PHONY: handoff handoff-manifest-bad check-liberty check-liberty-bad

# HAND-OFF VIEWS
# Each level from its routed database into build/handoff/LEVEL. With
# HANDOFF_AS_BUILT=1 the routed stages are taken as they stand and never
# rebuilt, for a build folder copied from elsewhere.
handoff_source = $(if $(HANDOFF_AS_BUILT),,$(1))

# The flow extracts nominal capacitance, and sign-off's IHP extraction
# scales it by 1.12 at the slow corner and 0.88 at the fast one. Each
# corner's SPEF rewrites *C_UNIT by that factor, as the top's ECO does
# (flow/lib/eco.tcl), and its Liberty is written from that SPEF.
HANDOFF_CAPACITANCE_slow := 1.12
HANDOFF_CAPACITANCE_typ := 1
HANDOFF_CAPACITANCE_fast := 0.88

handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).odb $(1).v $(1).lef \
  $(foreach corner,$(CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(1)_func.sdc $(1)_shift.sdc orx_electrical.sdc)

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(call handoff_source,$(BUILD)/$(1)/final.gds)
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.gds $$@

$(HANDOFF)/$(1)/$(1).odb: $(call handoff_source,$(BUILD)/$(1)/final.odb)
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.odb $$@

$(HANDOFF)/$(1)/$(1).v: $(call handoff_source,$(BUILD)/$(1)/final.odb)
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(call handoff_source,$(BUILD)/$(1)/final.spef)
	@mkdir -p $$(@D)
	$$(if $$(HANDOFF_CAPACITANCE_$$*),,$$(error no capacitance scale for the $$* corner))
	sed '1,/^\*C_UNIT /s/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(HANDOFF_CAPACITANCE_$$*) PF/' $(BUILD)/$(1)/final.spef > $$@.new
	grep -q '^\*C_UNIT $$(HANDOFF_CAPACITANCE_$$*) PF$$$$' $$@.new
	mv $$@.new $$@

# One session a corner, as for the flow's abstracts; the LEF comes with the
# slow corner
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/$(1)_%.spef flow/lib/abstract.tcl flow/lib/abstract_antenna.tcl flow/lib/load.tcl flow/$(1)/setup.tcl \
    constraints/$(1)_func.sdc constraints/orx_electrical.sdc $(call handoff_source,$(BUILD)/$(1)/final.odb $(2))
	@mkdir -p $(HANDOFF)/logs
	$(call STAGE_ENV,$(1)) CORNERS=$$* STAGE=final SPEF=$$< VIEW_DIR=$$(@D) \
	  $(call openroad_level,$(1)) -log $(HANDOFF)/logs/$(1)_$$*.log flow/lib/abstract.tcl

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_slow.lib ;

$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/orx_electrical.sdc: constraints/orx_electrical.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level),$(if $(filter $(TOP),$(level)),$(PARTITION_VIEWS)))))

# The manifest is written every time, as the commit may have moved
handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level)))
	$(foreach level,$(LEVELS),python3 scripts/handoff_manifest.py --build $(BUILD) --level $(level) \
	  $(call handoff_files,$(level)) &&) true

# The manifest must refuse a hand-off folder with a file missing
handoff-manifest-bad:
	@mkdir -p $(BUILD)/checks
	! python3 scripts/handoff_manifest.py --build $(BUILD) --level $(PARTITION) --out $(BUILD)/checks/handoff_manifest_bad.txt \
	  $(call handoff_files,$(PARTITION)) $(HANDOFF)/$(PARTITION)/$(PARTITION)_corner.lib > $(BUILD)/checks/handoff_manifest_bad.log 2>&1
	grep -q "^FAIL .*$(PARTITION)_corner.lib is missing" $(BUILD)/checks/handoff_manifest_bad.log

# PARTITION LIBERTY AGAINST ITS LAYOUT
# The views that the top reads, unless LIBERTY_VIEWS names another folder
LIBERTY_VIEWS ?= $(BUILD)/$(PARTITION)
LIBERTY_INPUTS = $(call handoff_source,$(foreach corner,$(CORNERS),$(LIBERTY_VIEWS)/$(PARTITION)_$(corner).lib) \
  $(BUILD)/$(PARTITION)/final.odb $(BUILD)/$(PARTITION)/final.spef)
check-liberty: $(LIBERTY_INPUTS)
	$(LIBERTY_ENV) VIEW_DIR=$(LIBERTY_VIEWS) tclsh scripts/check_liberty.tcl

# The check must reject a fast view that carries the slow delays, and at the
# fast corner alone
check-liberty-bad: $(LIBERTY_INPUTS) tests/cases/orx_channel_lib_fast_slow.tcl
	tclsh tests/cases/orx_channel_lib_fast_slow.tcl $(LIBERTY_VIEWS) $(BUILD)/checks/liberty_fast_slow
	! $(LIBERTY_ENV) NAME=liberty_fast_slow VIEW_DIR=$(BUILD)/checks/liberty_fast_slow tclsh scripts/check_liberty.tcl
	grep -q "^fast .* FAIL$$" $(BUILD)/checks/liberty_fast_slow.txt
	! grep -q "^\(slow\|typ\) .* FAIL$$" $(BUILD)/checks/liberty_fast_slow.txt
