FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3

# Empty keeps the RTL default of the port's SOURCES parameter.
SOURCES ?=
export SOURCES

MODES := full low shift
VIEW_CORNERS := SS TT FF
RTL := $(sort $(wildcard rtl/*.sv))
COMMON := flow/platform.tcl flow/common.tcl flow/strict_sdc.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/floorplan.py flow/settings.py flow/tapcell.tcl

# OpenROAD runs on 8 threads and yosys on one, so that runs repeat exactly.
OR := $(OPENROAD) -exit -no_init -no_splash -threads 8
ORPY := $(OPENROAD) -python -exit -no_splash

# Runs a step with its output in a log, and shows the end of the log when the step fails.
run = mkdir -p $(dir $(1)) && { $(2) > $(1) 2>&1 || { tail -40 $(1); echo "failed: see $(1)"; exit 1; }; }

.PHONY: all FORCE port-synth port-floorplan port-pdn port-global port-place port-views \
	top-synth top-floorplan top-pdn top-global top-place \
	ci-flow check-floorplan check-floorplan-selftest check-constraints-selftest \
	check-supply-selftest selftest test model

all: top-place

FORCE:

# A step that fails leaves no target behind, so the next run repeats it.
.DELETE_ON_ERROR:

# LEVEL STAGES
# $(1) level, $(2) short name, $(3) extra floorplan inputs, $(4) extra placement inputs
define level_rules

build/$(1)/synth.stamp: FORCE
	@$(PYTHON) flow/stamp.py $$@ $(RTL) flow/synth.tcl flow/cell_report.py flow/platform.tcl \
		flow/$(1).tcl value:SOURCES=$(SOURCES)

build/$(1)/1_synth.v: build/$(1)/synth.stamp
	@echo "synth $(1)"
	@$$(call run,build/$(1)/logs/1_synth.log,LEVEL=$(1) $(YOSYS) -c flow/synth.tcl)
	@$(PYTHON) flow/cell_report.py build/$(1)/reports/synth_stat.json build/$(1)/reports/synth_cells.txt
	@cat build/$(1)/reports/synth_cells.txt

build/$(1)/floorplan.stamp: build/$(1)/1_synth.v $(3) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) $(FLOORPLAN_SCRIPTS) $(COMMON) flow/$(1).tcl

build/$(1)/2_floorplan.odb: build/$(1)/floorplan.stamp
	@echo "floorplan $(1)"
	@$$(call run,build/$(1)/logs/2_1_outline.log,LEVEL=$(1) $(OR) flow/floorplan.tcl)
	@$$(call run,build/$(1)/logs/2_2_objects.log,LEVEL=$(1) $(ORPY) flow/floorplan.py \
		build/$(1)/2_1_outline.odb build/$(1)/2_2_objects.odb)
	@$$(call run,build/$(1)/logs/2_3_tapcell.log,LEVEL=$(1) $(OR) flow/tapcell.tcl)
	@cat build/$(1)/reports/floorplan.txt

build/$(1)/pdn.stamp: build/$(1)/2_floorplan.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/pdn.tcl flow/check_supply.tcl $(COMMON) flow/$(1).tcl

build/$(1)/3_pdn.odb: build/$(1)/pdn.stamp
	@echo "pdn $(1)"
	@$$(call run,build/$(1)/logs/3_pdn.log,LEVEL=$(1) $(OR) flow/pdn.tcl)

build/$(1)/global.stamp: build/$(1)/3_pdn.odb sdc/$(1).full.sdc $(4) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/global_place.tcl $(COMMON) flow/$(1).tcl

build/$(1)/4_1_global.odb: build/$(1)/global.stamp
	@echo "global placement $(1)"
	@$$(call run,build/$(1)/logs/4_1_global.log,LEVEL=$(1) $(OR) flow/global_place.tcl)

build/$(1)/place.stamp: build/$(1)/4_1_global.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/detail_place.tcl $(COMMON) flow/$(1).tcl

build/$(1)/4_place.odb: build/$(1)/place.stamp
	@echo "detailed placement $(1)"
	@$$(call run,build/$(1)/logs/4_2_place.log,LEVEL=$(1) $(OR) flow/detail_place.tcl)

$(2)-synth: build/$(1)/1_synth.v
$(2)-floorplan: build/$(1)/2_floorplan.odb
$(2)-pdn: build/$(1)/3_pdn.odb
$(2)-global: build/$(1)/4_1_global.odb
$(2)-place: build/$(1)/4_place.odb $(foreach mode,$(MODES),build/$(1)/reports/4_place.$(mode).timing)
endef

# Timing of a stage's database in one mode, slow corner for setup and fast corner for hold.
# $(1) level, $(2) stage, $(3) mode, $(4) extra inputs
define timing_rules

build/$(1)/reports/$(2).$(3).timing.stamp: build/$(1)/$(2).odb sdc/$(1).$(3).sdc $(4) flow/timing.tcl \
		$(COMMON) flow/$(1).tcl FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^)

build/$(1)/reports/$(2).$(3).timing: build/$(1)/reports/$(2).$(3).timing.stamp
	@echo "timing $(1) $(2) $(3)"
	@rm -f $$@.partial
	@$$(call run,build/$(1)/logs/timing.$(2).$(3).log,LEVEL=$(1) STAGE=$(2) MODE=$(3) \
		REPORT=$$@.partial $(OR) flow/timing.tcl)
	@mv $$@.partial $$@
	@grep -h "^summary" $$@
endef

PORT_VIEWS := build/trc_port/trc_port.lef \
	$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),build/trc_port/trc_port.$(mode).$(corner).lib))

$(eval $(call level_rules,trc_port,port,,))
$(eval $(call level_rules,trc_top,top,build/trc_port/trc_port.lef,$(PORT_VIEWS)))
$(foreach stage,4_1_global 4_place,$(foreach mode,$(MODES),\
	$(eval $(call timing_rules,trc_port,$(stage),$(mode),))\
	$(eval $(call timing_rules,trc_top,$(stage),$(mode),$(PORT_VIEWS)))))

# PORT ABSTRACT
# The top reads the placed port as a LEF and as a timing model for each mode and corner.
build/trc_port/views.stamp: build/trc_port/4_place.odb $(foreach mode,$(MODES),sdc/trc_port.$(mode).sdc) \
		flow/views.tcl $(COMMON) FORCE
	@$(PYTHON) flow/stamp.py $@ $(filter-out FORCE,$^)

build/trc_port/trc_port.lef: build/trc_port/views.stamp
	@echo "abstract trc_port"
	@$(call run,build/trc_port/logs/view.lef.log,LEVEL=trc_port VIEW=lef $(OR) flow/views.tcl)

build/trc_port/trc_port.%.lib: build/trc_port/views.stamp
	@echo "timing model trc_port $*"
	@$(call run,build/trc_port/logs/view.$*.log,LEVEL=trc_port VIEW=lib \
		MODE=$(firstword $(subst ., ,$*)) CORNER=$(lastword $(subst ., ,$*)) $(OR) flow/views.tcl)

port-views: $(PORT_VIEWS)

# CHECKS
# CI takes the port through global placement and stops on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or pin, or an unconnected supply (checked by the pdn stage).
ci-flow: $(foreach mode,$(MODES),build/trc_port/reports/4_1_global.$(mode).timing)
	LEVEL=trc_port $(ORPY) scripts/check_floorplan.py build/trc_port/4_1_global.odb

check-floorplan: build/trc_port/4_place.odb build/trc_top/4_place.odb
	LEVEL=trc_port $(ORPY) scripts/check_floorplan.py build/trc_port/4_place.odb
	LEVEL=trc_top $(ORPY) scripts/check_floorplan.py build/trc_top/4_place.odb

# Each check is run once on a bad input kept in tests/cases and must fail there with its message.
expect_failure = mkdir -p build/selftest && { $(2) > build/selftest/$(1).log 2>&1 \
	&& { echo "$(1): the check passed a bad input"; exit 1; } \
	|| grep -q "$(3)" build/selftest/$(1).log \
	|| { tail -20 build/selftest/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }; } \
	&& echo "$(1): failed as expected"

check-floorplan-selftest:
	@$(call run,build/selftest/floorplan_case.log,LEVEL=trc_port CASE=tests/cases/trc_port_floorplan.def \
		TARGET=build/selftest/trc_port_floorplan.odb $(OR) tests/cases/read_case.tcl)
	@$(call expect_failure,check_floorplan,LEVEL=trc_port $(ORPY) scripts/check_floorplan.py \
		build/selftest/trc_port_floorplan.odb,FLOORPLAN FAIL)

check-constraints-selftest: build/trc_port/4_1_global.odb
	@$(call expect_failure,unmatched_constraint,LEVEL=trc_port STAGE=4_1_global MODE=full \
		SDC_FILE=tests/cases/trc_port.unmatched.sdc \
		REPORT=build/selftest/unmatched.timing $(OR) flow/timing.tcl,matches nothing)
	@$(call expect_failure,unconstrained_endpoint,LEVEL=trc_port STAGE=4_1_global MODE=full \
		SDC_FILE=tests/cases/trc_port.unconstrained.sdc \
		REPORT=build/selftest/unconstrained.timing $(OR) flow/timing.tcl,check_setup is not clean)
	@$(call expect_failure,unbounded_crossing,LEVEL=trc_port STAGE=4_1_global MODE=full \
		SDC_FILE=tests/cases/trc_port.unbounded.sdc \
		REPORT=build/selftest/unbounded.timing $(OR) flow/timing.tcl,has no bound)

check-supply-selftest:
	@$(call run,build/selftest/supply_case.log,LEVEL=trc_port CASE=tests/cases/trc_port_supply.def \
		TARGET=build/selftest/trc_port_supply.odb $(OR) tests/cases/read_case.tcl)
	@$(call expect_failure,check_supply,LEVEL=trc_port CASE=build/selftest/trc_port_supply.odb \
		$(OR) tests/cases/check_supply_case.tcl,unconnected supply)

selftest: check-floorplan-selftest check-constraints-selftest check-supply-selftest

# Everything that CI runs, with a count of passed and failed steps at the end.
test:
	bash scripts/ci.sh

# PROTOCOL MODELS
model:
	bash protocol/run_models.sh
