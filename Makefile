FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3

# Empty keeps the RTL default of the port's SOURCES parameter.
SOURCES ?=
export SOURCES

MODES := full low shift
# Modes of the timing ECO's sessions, in order. The last one routes. The full mode, whose setup
# is the tightest, ends it: a last low session can put a hold buffer of 100 ps on a path where
# the low mode has nanoseconds of setup slack and the full mode very little.
ECO_SESSIONS := shift low full shift low full
VIEW_CORNERS := SS TT FF
RTL := $(sort $(wildcard rtl/*.sv))
COMMON := flow/platform.tcl flow/common.tcl flow/strict_sdc.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/floorplan.py flow/settings.py flow/tapcell.tcl

# OpenROAD runs on a fixed count of threads and yosys on one, so that runs repeat exactly. Yosys
# splits some passes over a thread pool of its own, and under load the order in which their results
# merge reordered the bits of a tied bus ahead of insbuf, so its pool is held to one thread. The
# stages of a level form one chain, so each takes 12 of the 15 cores, and the views, written four
# at a time, take 3 each.
export YOSYS_MAX_THREADS := 1
THREADS := 12
VIEW_THREADS := 3
OR := THREADS=$(THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)
OR_VIEW := THREADS=$(VIEW_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(VIEW_THREADS)
ORPY := $(OPENROAD) -python -exit -no_splash

# Runs a step with its output in a log, and shows the end of the log when the step fails.
run = mkdir -p $(dir $(1)) && { $(2) > $(1) 2>&1 || { tail -40 $(1); echo "failed: see $(1)"; exit 1; }; }

.PHONY: all FORCE port-synth port-floorplan port-pdn port-global port-place port-views \
	top-synth top-floorplan top-pdn top-global top-place \
	ci-flow check-floorplan check-floorplan-selftest check-constraints-selftest \
	check-supply-selftest handoff-sdc-selftest selftest test model port-release handoff signoff own-checks \
	port-cts port-grt port-route port-final top-cts top-grt top-route top-final \
	own-checks-selftest own-utilization own-slvt-share own-scan-shift own-spares \
	four-state switch-test four-state-selftest switch-test-selftest bench-covers

all: top-place

FORCE:

# A step that fails leaves no target behind, so the next run repeats it.
.DELETE_ON_ERROR:

KLAYOUT ?= klayout
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM)/lef/$(sram).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
comma := ,
empty :=
space := $(empty) $(empty)
# The top reads the finished port as a block, its LEF for the DEF and its GDS for the merge.
lef_list = $(subst $(space),$(comma),$(CELL_LEFS) $(if $(filter trc_top,$(1)),$(abspath build/trc_port/trc_port.lef)))
gds_list = $(subst $(space),$(comma),$(CELL_GDS) $(if $(filter trc_top,$(1)),$(abspath build/trc_port/6_final.gds)))

# LEVEL STAGES
# $(1) level, $(2) short name, $(3) extra floorplan inputs, $(4) extra placement inputs,
# $(5) extra stream inputs
define level_rules

build/$(1)/synth.stamp: FORCE
	@$(PYTHON) flow/stamp.py $$@ $(RTL) flow/synth.tcl flow/cell_report.py flow/platform.tcl \
		settings:flow/$(1).tcl:SYNTHESIS value:SOURCES=$(SOURCES)

build/$(1)/1_synth.v: build/$(1)/synth.stamp
	@echo "synth $(1)"
	@$$(call run,build/$(1)/logs/1_synth.log,LEVEL=$(1) $(YOSYS) -c flow/synth.tcl)
	@$(PYTHON) flow/cell_report.py build/$(1)/reports/synth_stat.json build/$(1)/reports/synth_cells.txt
	@cat build/$(1)/reports/synth_cells.txt

build/$(1)/floorplan.stamp: build/$(1)/1_synth.v $(3) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) $(FLOORPLAN_SCRIPTS) $(COMMON) settings:flow/$(1).tcl:FLOORPLAN

build/$(1)/2_floorplan.odb: build/$(1)/floorplan.stamp
	@echo "floorplan $(1)"
	@$$(call run,build/$(1)/logs/2_1_outline.log,LEVEL=$(1) $(OR) flow/floorplan.tcl)
	@$$(call run,build/$(1)/logs/2_2_objects.log,LEVEL=$(1) $(ORPY) flow/floorplan.py \
		build/$(1)/2_1_outline.odb build/$(1)/2_2_objects.odb)
	@$$(call run,build/$(1)/logs/2_3_tapcell.log,LEVEL=$(1) $(OR) flow/tapcell.tcl)
	@cat build/$(1)/reports/floorplan.txt

build/$(1)/pdn.stamp: build/$(1)/2_floorplan.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/pdn.tcl flow/pdn_$(1).tcl flow/check_supply.tcl $(COMMON) settings:flow/$(1).tcl:PDN

build/$(1)/3_pdn.odb: build/$(1)/pdn.stamp
	@echo "pdn $(1)"
	@$$(call run,build/$(1)/logs/3_pdn.log,LEVEL=$(1) $(OR) flow/pdn.tcl)

build/$(1)/swap.stamp: build/$(1)/3_pdn.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/scan.py flow/settings.py settings:flow/$(1).tcl:SCAN

build/$(1)/3_scan.odb: build/$(1)/swap.stamp
	@echo "scan flops $(1)"
	@$$(call run,build/$(1)/logs/3_scan.log,$(ORPY) -threads 1 flow/scan.py swap $(1) \
		build/$(1)/3_pdn.odb build/$(1)/3_scan.odb build/$(1)/reports/scan_swap.txt)

build/$(1)/global.stamp: build/$(1)/3_scan.odb sdc/$(1).full.sdc $(4) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/global_place.tcl $(COMMON) settings:flow/$(1).tcl:PLACEMENT

build/$(1)/4_1_placed.odb: build/$(1)/global.stamp
	@echo "global placement $(1)"
	@$$(call run,build/$(1)/logs/4_1_global.log,LEVEL=$(1) $(OR) flow/global_place.tcl)

# Chains are stitched in placement order right after global placement, so that every later
# timing step sees driven scan inputs.
build/$(1)/stitch.stamp: build/$(1)/4_1_placed.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/scan.py flow/settings.py settings:flow/$(1).tcl:PLACEMENT

build/$(1)/4_1_global.odb: build/$(1)/stitch.stamp
	@echo "scan chains $(1)"
	@$$(call run,build/$(1)/logs/4_1_stitch.log,$(ORPY) -threads 1 flow/scan.py stitch $(1) \
		build/$(1)/4_1_placed.odb build/$(1)/4_1_global.odb build/$(1)/reports/scan_chains.txt)
	@cat build/$(1)/reports/scan_chains.txt

build/$(1)/split.stamp: build/$(1)/4_1_global.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/split_clock_gates.py flow/settings.py settings:flow/$(1).tcl:PLACEMENT

build/$(1)/4_1_split.odb: build/$(1)/split.stamp
	@echo "clock gate splitting $(1)"
	@$$(call run,build/$(1)/logs/4_1_split.log,$(ORPY) flow/split_clock_gates.py $(1) \
		build/$(1)/4_1_global.odb build/$(1)/4_1_split.odb build/$(1)/reports/gate_split.txt)
	@grep -h "^summary" build/$(1)/reports/gate_split.txt

# Spare cells for a metal-only ECO, fixed at legal sites before the detailed placement legalizes
# the rest around them (specification, ECO provisions).
build/$(1)/spares.stamp: build/$(1)/4_1_split.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/spares.py flow/settings.py settings:flow/$(1).tcl:PLACEMENT

build/$(1)/4_1_spares.odb: build/$(1)/spares.stamp
	@echo "spare cells $(1)"
	@$$(call run,build/$(1)/logs/4_1_spares.log,$(ORPY) flow/spares.py $(1) \
		build/$(1)/4_1_split.odb build/$(1)/4_1_spares.odb build/$(1)/reports/spares.txt)
	@grep -h "^summary" build/$(1)/reports/spares.txt

build/$(1)/place.stamp: build/$(1)/4_1_spares.odb sdc/$(1).full.sdc $(4) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/detail_place.tcl $(COMMON) settings:flow/$(1).tcl:PLACEMENT

build/$(1)/4_place.odb: build/$(1)/place.stamp
	@echo "detailed placement $(1)"
	@$$(call run,build/$(1)/logs/4_2_place.log,LEVEL=$(1) $(OR) flow/detail_place.tcl)

build/$(1)/cts.stamp: build/$(1)/4_place.odb $(4) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/cts.tcl flow/root_delays.tcl sdc/$(1).full.sdc $(COMMON) "settings:flow/$(1).tcl:CLOCK TREE"

build/$(1)/5_1_cts.odb: build/$(1)/cts.stamp
	@echo "clock tree $(1)"
	@$$(call run,build/$(1)/logs/5_1_cts.log,LEVEL=$(1) $(OR) flow/cts.tcl)

build/$(1)/shift_repair.stamp: build/$(1)/5_1_cts.odb $(4) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/mode_repair.tcl sdc/$(1).shift.sdc $(COMMON) "settings:flow/$(1).tcl:CLOCK TREE" settings:flow/$(1).tcl:ECO

build/$(1)/5_cts.odb: build/$(1)/shift_repair.stamp
	@echo "shift-mode hold repair $(1)"
	@$$(call run,build/$(1)/logs/5_1_shift_repair.log,LEVEL=$(1) MODE=shift $(OR) flow/mode_repair.tcl)

build/$(1)/grt.stamp: build/$(1)/5_cts.odb $(4) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/global_route.tcl sdc/$(1).full.sdc $(COMMON) settings:flow/$(1).tcl:ROUTING

build/$(1)/5_2_grt.odb: build/$(1)/grt.stamp
	@echo "global route $(1)"
	@$$(call run,build/$(1)/logs/5_2_grt.log,LEVEL=$(1) $(OR) flow/global_route.tcl)

build/$(1)/route.stamp: build/$(1)/5_2_grt.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/detail_route.tcl $(COMMON) settings:flow/$(1).tcl:ROUTING

build/$(1)/5_3_route.odb: build/$(1)/route.stamp
	@echo "detailed route $(1)"
	@$$(call run,build/$(1)/logs/5_3_route.log,LEVEL=$(1) $(OR) flow/detail_route.tcl)

build/$(1)/finish.stamp: build/$(1)/5_4_eco.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/finish.tcl flow/extract.tcl $(COMMON) settings:flow/$(1).tcl:ROUTING settings:flow/$(1).tcl:ECO \
		settings:flow/$(1).tcl:FINISH

build/$(1)/6_final.odb: build/$(1)/finish.stamp
	@echo "fill and extraction $(1)"
	@$$(call run,build/$(1)/logs/6_final.log,LEVEL=$(1) $(OR) flow/finish.tcl)

build/$(1)/6_final.gds: build/$(1)/6_final.odb flow/stream.py $(5)
	@echo "stream $(1)"
	@$$(call run,build/$(1)/logs/6_stream.log,$(KLAYOUT) -zz -r flow/stream.py \
		-rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd design=$(1) \
		-rd def_file=build/$(1)/6_final.def -rd lefs=$$(call lef_list,$(1)) \
		-rd gds_files=$$(call gds_list,$(1)) -rd out=$$@)

# The timing ECO on the routed database (flow/eco.sh), one mode a session, routed after the last.
# Each session reads the parasitics that a session of its own extracts from the database before it.
# The shift and low sessions come again after the full session, whose setup repair sees only the
# full mode, and a last full session mends the setup that their hold buffers take.
build/$(1)/eco.stamp: build/$(1)/5_3_route.odb $(foreach mode,$(MODES),sdc/$(1).$(mode).sdc) $(4) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^) flow/eco.tcl flow/eco.sh $(COMMON) \
		settings:flow/$(1).tcl:ROUTING settings:flow/$(1).tcl:ECO "value:ECO_SESSIONS=$(ECO_SESSIONS)"

build/$(1)/5_4_eco.odb: build/$(1)/eco.stamp
	@echo "timing ECO $(1)"
	@bash flow/eco.sh $(1) "$(ECO_SESSIONS)" $(OR)

$(2)-synth: build/$(1)/1_synth.v
$(2)-floorplan: build/$(1)/2_floorplan.odb
$(2)-pdn: build/$(1)/3_pdn.odb
$(2)-global: build/$(1)/4_1_global.odb
$(2)-place: build/$(1)/4_place.odb $(foreach mode,$(MODES),build/$(1)/reports/4_place.$(mode).timing)
$(2)-cts: build/$(1)/5_cts.odb
$(2)-grt: build/$(1)/5_2_grt.odb
$(2)-route: build/$(1)/5_3_route.odb
$(2)-final: build/$(1)/6_final.odb build/$(1)/6_final.gds
$(2)-eco: build/$(1)/5_4_eco.odb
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

# With PORT_RELEASED=1 the port's views, GDS and latency are taken as released files and the top
# is built on them without checking the port's own stages, as a top team would take a delivered
# block.
PORT_LEVELS := $(if $(PORT_RELEASED),,trc_port)

$(if $(PORT_LEVELS),$(eval $(call level_rules,trc_port,port,,,)))
$(eval $(call level_rules,trc_top,top,build/trc_port/trc_port.lef,$(PORT_VIEWS),build/trc_port/6_final.gds))
$(foreach stage,4_1_global 4_place,$(foreach mode,$(MODES),\
	$(if $(PORT_LEVELS),$(eval $(call timing_rules,trc_port,$(stage),$(mode),)))\
	$(eval $(call timing_rules,trc_top,$(stage),$(mode),$(PORT_VIEWS)))))

# ABSTRACTS
# The top reads the finished port as a LEF and as a timing model for each mode and corner. The
# top's own views are written the same way for the hand-off.
define view_rules
build/$(1)/views.stamp: build/$(1)/6_final.odb $(foreach mode,$(MODES),sdc/$(1).$(mode).sdc) \
		$(if $(filter trc_top,$(1)),$(PORT_VIEWS)) flow/views.tcl $(COMMON) FORCE
	@$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^)

build/$(1)/$(1).lef: build/$(1)/views.stamp
	@echo "abstract $(1)"
	@$$(call run,build/$(1)/logs/view.lef.log,LEVEL=$(1) VIEW=lef $(OR_VIEW) flow/views.tcl)

build/$(1)/$(1).%.lib: build/$(1)/views.stamp
	@echo "timing model $(1) $$*"
	@$$(call run,build/$(1)/logs/view.$$*.log,LEVEL=$(1) VIEW=lib \
		MODE=$$(firstword $$(subst ., ,$$*)) CORNER=$$(lastword $$(subst ., ,$$*)) $(OR_VIEW) flow/views.tcl)

build/$(1)/$(1).latency.%: build/$(1)/views.stamp
	@echo "clock latency $(1) $$*"
	@$$(call run,build/$(1)/logs/view.latency.$$*.log,LEVEL=$(1) VIEW=latency \
		MODE=$$(firstword $$(subst ., ,$$*)) CORNER=$$(lastword $$(subst ., ,$$*)) $(OR_VIEW) flow/views.tcl)

build/$(1)/$(1).%.spef: build/$(1)/views.stamp
	@echo "parasitics $(1) $$*"
	@$$(call run,build/$(1)/logs/view.spef.$$*.log,LEVEL=$(1) VIEW=spef CORNER=$$* $(OR_VIEW) flow/views.tcl)
endef

$(foreach level,$(PORT_LEVELS) trc_top,$(eval $(call view_rules,$(level))))

PORT_LATENCY := $(foreach mode,$(MODES),build/trc_port/trc_port.latency.$(mode).SS)

port-views: $(PORT_VIEWS) $(PORT_LATENCY)

# The top's clock feeds read the port's latency.
build/trc_top/cts.stamp: $(PORT_LATENCY) flow/port_feeds.tcl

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

# The hand-off constraint check on four bad copies of the port's constraints, read on the
# synthesized netlist, whose register names are final.
handoff_case = LEVEL=trc_port MODE=full CORNER=SS SDC=tests/cases/trc_port.handoff_$(1).sdc \
	NETLIST=build/trc_port/1_synth.v $(STA) scripts/handoff_sdc_check.tcl
handoff-sdc-selftest: build/trc_port/1_synth.v
	@$(call expect_failure,handoff_helper,$(call handoff_case,helper),needs the project's tools)
	@$(call expect_failure,handoff_misspelt,$(call handoff_case,misspelt),get_ports link_vaild matches nothing)
	@$(call expect_failure,handoff_no_output_delay,$(call handoff_case,no_output_delay),output ports missing set_output_delay)
	@$(call expect_failure,handoff_unused_bound,$(call handoff_case,unused_bound),covers no path)

selftest: check-floorplan-selftest check-constraints-selftest check-supply-selftest own-checks-selftest \
	four-state-selftest switch-test-selftest handoff-sdc-selftest

# Everything that CI runs, with a count of passed and failed steps at the end.
test:
	bash scripts/ci.sh

# PROTOCOL MODELS
model:
	bash protocol/run_models.sh

# HAND-OFF VIEWS
# GDS, abstract, timing models with the clock latency of each mode and corner, netlist,
# parasitics of each corner and the constraints of each mode, per level, and the top's pin order.
HANDOFF := build/handoff
handoff_views = build/$(1)/$(1).lef \
	$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),build/$(1)/$(1).$(mode).$(corner).lib \
	build/$(1)/$(1).latency.$(mode).$(corner))) \
	$(foreach corner,$(VIEW_CORNERS),build/$(1)/$(1).$(corner).spef)

# The integrator's constraints of each mode are written by HANDOFF_SDC_SCRIPT, called as
# "SCRIPT LEVEL MODE OUTPUT". Without it the block's own constraints are copied.
HANDOFF_SDC_SCRIPT ?= bash scripts/handoff_sdc.sh
handoff_sdc = $(if $(HANDOFF_SDC_SCRIPT),$(HANDOFF_SDC_SCRIPT) $(1) $(2) $(HANDOFF)/$(1)/$(1).$(2).sdc,\
	cp sdc/$(1).$(2).sdc $(HANDOFF)/$(1)/$(1).$(2).sdc)

port-release: build/trc_port/6_final.gds $(call handoff_views,trc_port)

handoff: port-release top-final $(call handoff_views,trc_top)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/trc_port $(HANDOFF)/trc_top
	for level in trc_port trc_top; do \
		cp build/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
		cp build/$$level/6_final.v $(HANDOFF)/$$level/$$level.v; \
	done
	$(foreach level,trc_port trc_top,$(foreach mode,$(MODES),$(call handoff_sdc,$(level),$(mode)) && )) true
	cp $(call handoff_views,trc_port) $(HANDOFF)/trc_port/
	cp $(call handoff_views,trc_top) $(HANDOFF)/trc_top/
	$(OPENROAD) -python -no_init -no_splash -exit scripts/pin_order.py build/trc_top/6_final.odb \
		$(HANDOFF)/trc_top/trc_top.pins
	ls -l $(HANDOFF)/*

# SIGN-OFF
# Rebuilds every level to GDS, then runs the sign-off command and the project's own scripts.
signoff:
	bash scripts/signoff.sh

# OWN CHECKS
# Flat timing across both levels, core clock skew and insertion, mux phases, utilization and SLVT
# share, on the final netlists and parasitics, one mode and corner a session.
STA := sta -no_init -no_splash -threads 2 -exit
OR2 := $(OPENROAD) -exit -no_init -no_splash -threads 2
ORPY2 := $(OPENROAD) -python -exit -no_splash -threads 2
OWN_DIR := build/own_checks
FLAT_INPUTS ?=
OWN_PORT_DB ?= build/trc_port/6_final.odb
OWN_TOP_DB ?= build/trc_top/6_final.odb
FLAT_SESSIONS := $(foreach mode,$(MODES),$(mode).SS $(mode).FF)
CLOCK_SESSIONS := full.SS full.FF low.SS low.FF
session = MODE=$(word 1,$(subst ., ,$(1))) CORNER=$(word 2,$(subst ., ,$(1)))

own-flat-timing-%: FORCE
	@$(call run,$(OWN_DIR)/flat_timing.$*.log,$(FLAT_INPUTS) $(call session,$*) $(STA) scripts/flat_timing.tcl)
	@tail -1 $(OWN_DIR)/flat_timing.$*.log

own-clock-report-%: FORCE
	@$(call run,$(OWN_DIR)/clock_report.$*.log,$(FLAT_INPUTS) $(call session,$*) $(STA) scripts/clock_report.tcl)
	@tail -1 $(OWN_DIR)/clock_report.$*.log

own-mux-phases-%: FORCE
	@$(call run,$(OWN_DIR)/mux_phases.$*.log,$(FLAT_INPUTS) $(call session,$*) $(STA) scripts/mux_phases.tcl)
	@tail -1 $(OWN_DIR)/mux_phases.$*.log

own-utilization: FORCE
	@$(call run,$(OWN_DIR)/utilization.log,$(ORPY2) scripts/utilization.py --port $(OWN_PORT_DB) --top $(OWN_TOP_DB))
	@tail -1 $(OWN_DIR)/utilization.log

own-slvt-share: FORCE
	@$(call run,$(OWN_DIR)/slvt_share.log,$(ORPY2) scripts/slvt_share.py --port $(OWN_PORT_DB) --top $(OWN_TOP_DB))
	@tail -1 $(OWN_DIR)/slvt_share.log

own-scan-shift: FORCE
	@$(call run,$(OWN_DIR)/scan_shift.trc_port.log,bash scripts/scan_shift.sh trc_port build/trc_port/6_final.odb \
		build/trc_port/reports/scan_chains.txt $(OWN_DIR)/scan_shift_port)
	@tail -1 $(OWN_DIR)/scan_shift.trc_port.log
	@$(call run,$(OWN_DIR)/scan_shift.trc_top.log,bash scripts/scan_shift.sh trc_top build/trc_top/6_final.odb \
		build/trc_top/reports/scan_chains.txt $(OWN_DIR)/scan_shift_top)
	@tail -1 $(OWN_DIR)/scan_shift.trc_top.log

# Spare cells of both levels by kind, and their distance over the logic area (specification, ECO
# provisions).
own-spares: FORCE
	@$(call run,$(OWN_DIR)/spares.log,$(ORPY2) scripts/spare_report.py trc_port=$(OWN_PORT_DB) trc_top=$(OWN_TOP_DB))
	@tail -1 $(OWN_DIR)/spares.log

own-checks: $(foreach session,$(FLAT_SESSIONS),own-flat-timing-$(session)) \
	$(foreach session,$(CLOCK_SESSIONS),own-clock-report-$(session) own-mux-phases-$(session)) \
	own-utilization own-slvt-share own-scan-shift own-spares four-state switch-test

FLAT_CASE := TOP_NETLIST=tests/cases/flat_case_top.v PORT_NETLIST=tests/cases/flat_case_port.v \
	TOP_SPEF=tests/cases/flat_case_top.spef PORT_SPEF=tests/cases/flat_case_port.spef \
	TOP_SDC=tests/cases/flat_case_top.full.sdc PORT_SDC=tests/cases/flat_case_port.full.sdc \
	MODE=full CORNER=SS

own-checks-selftest: build/trc_port/4_1_global.odb
	@$(call expect_failure,flat_timing,$(FLAT_CASE) $(STA) scripts/flat_timing.tcl,FAIL flat timing full SS)
	@$(call expect_failure,clock_report,$(FLAT_CASE) $(STA) scripts/clock_report.tcl,registers outside the insertion window)
	@$(call expect_failure,mux_phases,$(FLAT_CASE) $(STA) scripts/mux_phases.tcl,FAIL mux phases full SS)
	@$(call run,build/selftest/slvt_port_case.log,LEVEL=trc_port CASE=tests/cases/slvt_port.def \
		TARGET=build/selftest/slvt_port.odb $(OR2) tests/cases/read_case.tcl)
	@$(call run,build/selftest/blockless_top_case.log,LEVEL=trc_top CASE=tests/cases/blockless_top.def \
		TARGET=build/selftest/blockless_top.odb $(OR2) tests/cases/read_case.tcl)
	@$(call expect_failure,slvt_share,$(ORPY2) scripts/slvt_share.py --port build/selftest/slvt_port.odb \
		--top build/selftest/blockless_top.odb,FAIL SLVT share)
	@$(call expect_failure,utilization,$(ORPY2) scripts/utilization.py --port build/selftest/slvt_port.odb \
		--top build/selftest/blockless_top.odb,the top holds 0 port blocks)
	@$(call expect_failure,scan_shift,bash scripts/scan_shift.sh trc_port build/trc_port/4_1_global.odb \
		build/trc_port/reports/scan_chains.txt build/selftest/scan_shift tests/cases/scan_shift_bypass.txt,SCAN SHIFT FAIL trc_port)
	@$(call expect_failure,spares,$(ORPY2) scripts/spare_report.py trc_port=build/trc_port/4_1_global.odb,FAIL spares)

# FOUR-STATE AND SWITCH TESTS
four-state:
	bash scripts/four_state.sh

switch-test:
	bash scripts/switch_test.sh all

four-state-selftest:
	@$(call expect_failure,four_state,bash scripts/four_state.sh tests/cases/four_state_forced_x.sv,X/Z on link2_hold)

switch-test-selftest:
	@$(call expect_failure,switch_test,bash scripts/switch_test.sh rtl --case tests/cases/switch_test_short_pulse.sv,PULSES FAIL)

# PIPELINE CASE COVERS
# The review run with covers bound into the ports, which show that its directed cases reach the
# pipeline situations that the port pipeline model found.
bench-covers:
	bash scripts/bench_covers.sh

# METAL-ONLY ECO TRIAL
# Outside signoff and CI. The patches in eco/ apply to one copy of rtl/ and tb/, which the
# project's synthesis maps into the trial's folder. The patch script then changes only metal on a
# copy of the level's released database, taken from build/LEVEL/ as the normal flow left it, and
# the trial's sign-off configuration judges the result against that database.
ECO_DIR := build/eco_trial
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE := $(ECO_DIR)/source
ECO_THREADS := 4
ECO_OR := THREADS=$(ECO_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS)
# Ports that scan adds or rewires, and the scan enable, held low: the patch is computed in the
# functional mode, as equiv compares it.
ECO_IGNORE := scan_out*
ECO_HOLD := scan_en=0

.PHONY: eco-trial eco-trial-port eco-trial-top eco-trial-top-global eco-trial-source
.PRECIOUS: $(ECO_DIR)/%/1_synth.v $(ECO_DIR)/%/edits.tcl $(ECO_DIR)/%/6_final.odb

$(ECO_SOURCE)/patched.stamp: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv)
	@echo "ECO source"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/build
	@cp -r rtl tb $(ECO_SOURCE)/
	@ln -s $(abspath flow) $(ECO_SOURCE)/flow
	@for patch in $(ECO_PATCHES); do \
		echo "  $$patch: $$(head -1 $$patch)"; \
		patch -s -p1 -d $(ECO_SOURCE) < $$patch || { echo "failed: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-trial-source: $(ECO_SOURCE)/patched.stamp

# The project's synthesis, run in the copy, where it finds rtl/ and writes build/LEVEL/.
$(ECO_DIR)/%/1_synth.v: $(ECO_SOURCE)/patched.stamp flow/synth.tcl flow/platform.tcl flow/%.tcl
	@echo "ECO synth $*"
	@mkdir -p $(ECO_DIR)/$*/logs
	@$(call run,$(ECO_DIR)/$*/logs/1_synth.log,(cd $(ECO_SOURCE) && LEVEL=$* $(YOSYS) -c flow/synth.tcl))
	@cp $(ECO_SOURCE)/build/$*/1_synth.v $@

# The patch against a copy of the released database: spare cells and tie moves, as an edit script.
# The port's first trial missed shift-mode hold at SS by 11.4 ps on the new path from ring_in_valid
# to ring_out[1], which the released logic had met through its own gates, so that pin takes a
# spare buffer.
ECO_HOLD_BUFFERS_trc_port := 'u_regs.u_node.ring_out[1]$$_SDFFE_PP0P_/D'
ECO_ARGS_trc_port := $(foreach port,$(ECO_IGNORE),--ignore '$(port)') $(foreach hold,$(ECO_HOLD),--hold $(hold)) \
	$(foreach pin,$(ECO_HOLD_BUFFERS_trc_port),--hold-buffer $(pin))
ECO_ARGS_trc_top := $(foreach port,$(ECO_IGNORE),--ignore '$(port)') $(foreach hold,$(ECO_HOLD),--hold $(hold)) \
	--lib build/trc_port/trc_port.full.SS.lib

$(ECO_DIR)/%/edits.tcl: $(ECO_DIR)/%/1_synth.v flow/metal_eco.py Makefile
	@echo "ECO patch $*"
	@test -f build/$*/6_final.odb || { echo "failed: no released database build/$*/6_final.odb"; exit 1; }
	@mkdir -p $(ECO_DIR)/$*/reports
	@cp build/$*/6_final.odb $(ECO_DIR)/$*/released.odb
	@$(call run,$(ECO_DIR)/$*/logs/6_eco_patch.log,$(ORPY) flow/metal_eco.py $* $(ECO_DIR)/$*/released.odb \
		$(ECO_DIR)/$*/1_synth.v $@ $(ECO_DIR)/$*/reports/eco_patch.txt --work $(ECO_DIR)/$*/patch $(ECO_ARGS_$*))
	@grep -h "^summary" $(ECO_DIR)/$*/reports/eco_patch.txt

$(ECO_DIR)/%/6_final.odb: $(ECO_DIR)/%/edits.tcl flow/metal_eco.tcl flow/metal_eco.sh
	@echo "ECO route $*"
	@bash flow/metal_eco.sh $* $(ECO_DIR)/$* $(ECO_OR)

# The top's trial merges the port's trial GDS where it exists.
eco_gds_list = $(subst $(space),$(comma),$(CELL_GDS) $(if $(filter trc_top,$(1)),$(abspath \
	$(firstword $(wildcard $(ECO_DIR)/trc_port/6_final.gds) build/trc_port/6_final.gds))))

$(ECO_DIR)/%/6_final.gds: $(ECO_DIR)/%/6_final.odb flow/stream.py
	@echo "ECO stream $*"
	@$(call run,$(ECO_DIR)/$*/logs/6_stream.log,$(KLAYOUT) -zz -r flow/stream.py \
		-rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd design=$* \
		-rd def_file=$(ECO_DIR)/$*/6_final.def -rd lefs=$(call lef_list,$*) \
		-rd gds_files=$(call eco_gds_list,$*) -rd out=$@)

eco-trial-port: $(ECO_DIR)/trc_port/6_final.gds
eco-trial-top: $(ECO_DIR)/trc_top/6_final.gds

# The top's global route alone, for a trial without time for its detailed route.
eco-trial-top-global: $(ECO_DIR)/trc_top/edits.tcl
	@$(call run,$(ECO_DIR)/trc_top/logs/6_eco_grt.log,LEVEL=trc_top ECO_DIR=$(ECO_DIR)/trc_top \
		ECO_START=$(ECO_DIR)/trc_top/released.odb ECO_EDITS=$< ECO_GLOBAL_ONLY=1 $(ECO_OR) flow/metal_eco.tcl)

eco-trial: eco-trial-port eco-trial-top

# SIGN-OFF OF THE TRIAL
# Frozen layout, equivalence with the changed RTL's netlist, and timing, for each level.
ECO_CHECKS ?= frozen,equiv,timing
eco-trial-signoff-%: FORCE
	signoff run signoff/$*.eco_trial.toml --only $(ECO_CHECKS) -j 3 --out $(ECO_DIR)/signoff/$*
