# INUYAMA-PCD implementation flow: Yosys and OpenROAD, one script a stage
SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
SIGNOFF ?= signoff
# Extra arguments for both sign-off runs of make signoff, such as --record
SIGNOFF_ARGS ?=
PYTHON ?= python3
KLAYOUT ?= klayout

BUILD := build/flow
SLICE := $(BUILD)/pcd_slice
TOP := $(BUILD)/pcd_top

SLICE_RTL := rtl/pcd_pkg.sv rtl/pcd_clock_gate.sv rtl/pcd_sram_256x64.sv \
  rtl/pcd_slice_control.sv rtl/pcd_channel_store.sv rtl/pcd_complex_multiplier.sv \
  rtl/pcd_lane_array.sv rtl/pcd_adder_tree.sv rtl/pcd_step_unit.sv \
  rtl/pcd_antenna_state.sv rtl/pcd_slice.sv
# The top reads the slice's RTL too, for its ports, and keeps it a black box.
TOP_RTL := $(SLICE_RTL) rtl/pcd_sram_256x128.sv rtl/pcd_synchronizer.sv \
  rtl/pcd_reset_synchronizer.sv rtl/pcd_symbol_queue.sv rtl/pcd_sign_queue.sv \
  rtl/pcd_scheduler.sv rtl/pcd_hub.sv rtl/pcd_channel_loader.sv \
  rtl/pcd_apb_registers.sv rtl/pcd_parameter_transfer.sv rtl/pcd_top.sv

SYNTH_SCRIPTS := flow/synth.tcl flow/fold_reset.v flow/abc_delay.script
OR_SETUP := flow/setup.tcl
SLICE_SDC := constraints/pcd_slice_flow.sdc constraints/pcd_slice_clock.sdc constraints/pcd_slice_ports.sdc
TOP_SDC := constraints/pcd_top_flow.sdc constraints/pcd_top_clock.sdc constraints/pcd_top_ports.sdc
SLICE_VIEWS := $(SLICE)/pcd_slice.lef $(SLICE)/pcd_slice_slow.lib $(SLICE)/pcd_slice_fast.lib \
  $(SLICE)/pcd_slice_insertion_slow.txt $(SLICE)/pcd_slice_insertion_fast.txt

.PHONY: all synth slice-place slice-final slice-abstract top-place top-final handoff signoff own-checks \
  cell-mix clock-figures ci-place ci-place-fault early early-slice early-top \
  ci-place-unconstrained-fault ci-place-macro-fault ci-place-supply-fault \
  check-floorplan check-floorplan-fault eco-clock-wires-fault eco-clock-arrivals-fault route-clean-fault size clean-flow FORCE \
  ci model-check sim-check signoff-function signoff-function-slice signoff-function-top \
  scan-shift flat-timing idle-ratio

all: top-place

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates.
# STAGE.sha holds a hash over its inputs' contents and names and is rewritten
# only when that hash changes. Each stage depends on its stamp alone, and the
# stamp's rule lists the stage's inputs, so make builds them first.
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); sha256sum $(filter-out FORCE,$^) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# Stage runner: LEVEL, stage name and command; the log lands beside the checkpoint.
define run_stage
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	  if ! LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) $(3) > $(BUILD)/$(1)/$(2).log 2>&1; then \
	    tail -30 $(BUILD)/$(1)/$(2).log; echo "[$(1)] $(2) failed, see $(BUILD)/$(1)/$(2).log"; exit 1; \
	  fi; \
	  echo "[$(1)] $(2) took $$(( $$(date +%s) - start )) s"
endef

# Synthesis
synth: $(SLICE)/synth.v $(TOP)/synth.v

$(SLICE)/synth.sha: $(SLICE_RTL) $(SYNTH_SCRIPTS) FORCE
	$(stamp)
$(SLICE)/synth.v: $(SLICE)/synth.sha
	$(call run_stage,pcd_slice,synth,RTL_FILES="$(SLICE_RTL)" $(YOSYS) -c flow/synth.tcl)

$(TOP)/synth.sha: $(TOP_RTL) $(SYNTH_SCRIPTS) FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.sha
	$(call run_stage,pcd_top,synth,RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/synth.tcl)

$(BUILD)/%/synchronizers.txt $(BUILD)/%/reset_synchronizers.txt: $(BUILD)/%/synth.v ;

# Physical stages of one level: floorplan, scan, power grid, global and
# detailed placement. $(1) is the level, $(2) its floorplan and grid suffix,
# $(3) its constraints and $(4) what every stage of it also reads.
define level_stages
$(BUILD)/$(1)/floorplan.sha: $(BUILD)/$(1)/synth.v flow/floorplan_$(2).tcl $(OR_SETUP) $(4) FORCE
	$$(stamp)
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sha
	$$(call run_stage,$(1),floorplan,$(OPENROAD) flow/floorplan_$(2).tcl)

$(BUILD)/$(1)/scan.sha: $(BUILD)/$(1)/floorplan.odb $(BUILD)/$(1)/reset_synchronizers.txt flow/scan.tcl $(OR_SETUP) $(4) FORCE
	$$(stamp)
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.sha
	$$(call run_stage,$(1),scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/$(1)/pdn.sha: $(BUILD)/$(1)/scan.odb flow/pdn_$(2).tcl $(OR_SETUP) $(4) FORCE
	$$(stamp)
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.sha
	$$(call run_stage,$(1),pdn,$(OPENROAD) flow/pdn_$(2).tcl)

$(BUILD)/$(1)/global_place.sha: $(BUILD)/$(1)/pdn.odb $(BUILD)/$(1)/synchronizers.txt flow/global_place.tcl flow/scan_stitch.tcl $(OR_SETUP) $(3) $(4) FORCE
	$$(stamp)
$(BUILD)/$(1)/global_place.odb: $(BUILD)/$(1)/global_place.sha
	$$(call run_stage,$(1),global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/$(1)/place.sha: $(BUILD)/$(1)/global_place.odb flow/detail_place.tcl $(OR_SETUP) $(3) $(4) FORCE
	$$(stamp)
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sha
	$$(call run_stage,$(1),detail_place,$(OPENROAD) flow/detail_place.tcl)
endef
$(eval $(call level_stages,pcd_slice,slice,$(SLICE_SDC),))
$(eval $(call level_stages,pcd_top,top,$(TOP_SDC),$(SLICE_VIEWS)))

slice-place: $(SLICE)/place.odb

# ECO on extracted wires: extraction, edits and the reroute of the changed nets
# The top first takes a clock ECO (flow/clock_eco_top.tcl), which mends clock
# pins over the slew limit and registers on port paths that clock too late,
# on the routed tree, so that the timing ECO repairs the new arrivals.
# The top takes a second round from the first one's result. Its first round
# repairs the nets that it adds on no parasitics at all, so their real wires
# are timed only in the second: in a sixth-pass trial one round repaired
# setup from -31.0 to +11.3 ps on its own reading and the finished top read
# -83.0 ps, behind a buffer that its slew repair put into a register's
# fanout tree. Last, the nets of any router marker that the reroutes left
# are routed again around a block on the marker (flow/route_clean.tcl).
define eco_stages
	$(if $(filter pcd_top,$(1)),$(call run_stage,$(1),clock_eco_extract,$(OPENROAD) flow/eco_extract.tcl))
	$(if $(filter pcd_top,$(1)),$(call run_stage,$(1),clock_eco,$(OPENROAD) flow/clock_eco_top.tcl))
	$(if $(filter pcd_top,$(1)),$(call run_stage,$(1),clock_eco_route,$(OPENROAD) flow/clock_eco_route.tcl))
	$(call run_stage,$(1),eco_extract,$(if $(filter pcd_top,$(1)),ECO_FROM=clock_eco) $(OPENROAD) flow/eco_extract.tcl)
	$(call run_stage,$(1),eco,$(if $(filter pcd_top,$(1)),ECO_FROM=clock_eco) $(OPENROAD) flow/$(if $(filter pcd_top,$(1)),eco_top,eco).tcl)
	$(call run_stage,$(1),eco_route,sh flow/eco_route.sh $(OPENROAD))
	$(if $(filter pcd_top,$(1)),$(call run_stage,$(1),eco2_extract,ECO_FROM=eco $(OPENROAD) flow/eco_extract.tcl))
	$(if $(filter pcd_top,$(1)),$(call run_stage,$(1),eco2,ECO_FROM=eco $(OPENROAD) flow/eco_top.tcl))
	$(if $(filter pcd_top,$(1)),$(call run_stage,$(1),eco2_route,sh flow/eco_route.sh $(OPENROAD)))
	$(if $(filter pcd_top,$(1)),$(call run_stage,$(1),route_clean,$(OPENROAD) flow/route_clean.tcl))
endef

# The ECO keeps every routed wire but those of the nets it changes, and the
# clock nets' wires are shown unchanged after it, so it is the default at
# both levels. TOP_ECO=0 finishes the top from its routed database as it is,
# for comparison: the fourth-pass trial of the earlier ECO, which rerouted
# every net, read setup -184.1 ps at sign-off against -135.5 ps without it
# (runs, Top back end). The setting is part of the ECO stage's stamp.
TOP_ECO ?= 1
define top_without_eco
	@echo "[pcd_top] eco left out (TOP_ECO=0): final from the routed database"
	cp $(TOP)/route.odb $(TOP)/eco.odb
endef
$(TOP)/eco_mode.txt: FORCE
	@mkdir -p $(@D)
	@echo "TOP_ECO=$(TOP_ECO)" | cmp -s - $@ || echo "TOP_ECO=$(TOP_ECO)" > $@

# Back end of one level: clock tree, global and detailed routing, and the
# finished database with its GDS and netlist
define level_back_end
$(BUILD)/$(1)/cts.sha: $(BUILD)/$(1)/place.odb flow/$(4).tcl flow/clock_gate_split.tcl flow/clock_trim.tcl flow/clock_report.tcl $(OR_SETUP) $(2) $(3) \
  $(if $(filter pcd_top,$(1)),flow/top_legalize.tcl) FORCE
	$$(stamp)
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sha
	$$(call run_stage,$(1),cts,$(OPENROAD) flow/$(4).tcl)

$(BUILD)/$(1)/repair_timing.sha: $(BUILD)/$(1)/cts.odb flow/repair_timing.tcl $(OR_SETUP) $(2) $(3) \
  $(if $(filter pcd_top,$(1)),flow/repair_timing_top.tcl flow/top_legalize.tcl) FORCE
	$$(stamp)
$(BUILD)/$(1)/repair_timing.odb: $(BUILD)/$(1)/repair_timing.sha
	$$(call run_stage,$(1),repair_timing,$(OPENROAD) flow/$(if $(filter pcd_top,$(1)),repair_timing_top,repair_timing).tcl)

$(BUILD)/$(1)/global_route.sha: $(BUILD)/$(1)/repair_timing.odb flow/$(5).tcl flow/clock_wires.tcl $(OR_SETUP) $(2) $(3) \
  $(if $(filter pcd_top,$(1)),flow/top_legalize.tcl) FORCE
	$$(stamp)
$(BUILD)/$(1)/global_route.odb: $(BUILD)/$(1)/global_route.sha
	$$(call run_stage,$(1),global_route,$(OPENROAD) flow/$(5).tcl)

$(BUILD)/$(1)/route.sha: $(BUILD)/$(1)/global_route.odb flow/detail_route.tcl $(OR_SETUP) $(2) $(3) FORCE
	$$(stamp)
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sha
	$$(call run_stage,$(1),detail_route,$(OPENROAD) flow/detail_route.tcl)

$(BUILD)/$(1)/eco.sha: $(BUILD)/$(1)/route.odb flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh flow/clock_wires.tcl $(OR_SETUP) $(2) $(3) \
  $(if $(filter pcd_top,$(1)),$(TOP)/eco_mode.txt flow/eco_top.tcl flow/top_legalize.tcl flow/clock_eco_top.tcl \
    flow/clock_eco_route.tcl flow/clock_trim.tcl flow/route_clean.tcl) FORCE
	$$(stamp)
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sha
	$(if $(filter pcd_top,$(1)),$(if $(filter 0,$(TOP_ECO)),$$(top_without_eco),$$(call eco_stages,$(1))),$$(call eco_stages,$(1)))

$(BUILD)/$(1)/final.sha: $(BUILD)/$(1)/eco.odb flow/finish.tcl $(OR_SETUP) $(2) $(3) FORCE
	$$(stamp)
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/final.sha
	$$(call run_stage,$(1),finish,$(OPENROAD) flow/finish.tcl)
$(BUILD)/$(1)/stream.sha: $(BUILD)/$(1)/final.def flow/stream.py $(if $(filter pcd_top,$(1)),$(SLICE)/final.gds) FORCE
	$$(stamp)
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stream.sha
	$$(call run_stage,$(1),stream,$(KLAYOUT) -zz -r flow/stream.py)
endef
$(eval $(call level_back_end,pcd_slice,$(SLICE_SDC),,cts,global_route))
$(eval $(call level_back_end,pcd_top,$(TOP_SDC),$(SLICE_VIEWS),cts_top,global_route_top))

slice-final: $(SLICE)/final.odb $(SLICE)/final.gds
top-final: $(TOP)/final.odb $(TOP)/final.gds

# Slice views for the top, one corner per session. They come from the
# routed slice, which the top's clock tree needs; SLICE_VIEW_STAGE=place takes
# them from the placed slice for an early look at the top.
SLICE_VIEW_STAGE ?= final
slice-abstract: $(SLICE_VIEWS)
$(SLICE)/abstract.sha: $(SLICE)/$(SLICE_VIEW_STAGE).odb $(if $(filter final,$(SLICE_VIEW_STAGE)),$(SLICE)/final.spef) \
  flow/abstract.tcl $(OR_SETUP) $(SLICE_SDC) FORCE
	$(stamp)
$(SLICE)/pcd_slice.lef $(SLICE)/pcd_slice_slow.lib $(SLICE)/pcd_slice_fast.lib $(SLICE)/pcd_slice_typical.lib \
  $(SLICE)/pcd_slice_insertion_slow.txt $(SLICE)/pcd_slice_insertion_fast.txt &: $(SLICE)/abstract.sha
	$(call run_stage,pcd_slice,abstract_slow,ABSTRACT_STAGE=$(SLICE_VIEW_STAGE) CORNERS=slow $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,pcd_slice,abstract_fast,ABSTRACT_STAGE=$(SLICE_VIEW_STAGE) CORNERS=fast $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,pcd_slice,abstract_typical,ABSTRACT_STAGE=$(SLICE_VIEW_STAGE) CORNERS=typical $(OPENROAD) flow/abstract.tcl)

top-place: $(TOP)/place.odb

# Top views for the hand-off
TOP_VIEWS := $(TOP)/pcd_top.lef $(TOP)/pcd_top_slow.lib $(TOP)/pcd_top_fast.lib $(TOP)/pcd_top_typical.lib
$(TOP)/abstract.sha: $(TOP)/final.odb $(TOP)/final.spef flow/abstract.tcl $(OR_SETUP) $(TOP_SDC) $(SLICE_VIEWS) FORCE
	$(stamp)
$(TOP_VIEWS) &: $(TOP)/abstract.sha
	$(call run_stage,pcd_top,abstract_slow,ABSTRACT_STAGE=final CORNERS=slow $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,pcd_top,abstract_fast,ABSTRACT_STAGE=final CORNERS=fast $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,pcd_top,abstract_typical,ABSTRACT_STAGE=final CORNERS=typical $(OPENROAD) flow/abstract.tcl)

# Constraints of each mode, written whole from the routed level
define level_mode_sdc
$(BUILD)/$(1)/views_$(2).sha: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/views.tcl $(OR_SETUP) \
  $(wildcard constraints/$(1)_*.sdc) $(3) FORCE
	$$(stamp)
$(BUILD)/$(1)/$(1)_$(2).sdc: $(BUILD)/$(1)/views_$(2).sha
	$$(call run_stage,$(1),views_$(2),MODE=$(2) CORNERS=slow $(OPENROAD) flow/views.tcl)
endef
$(foreach mode,func shift,$(eval $(call level_mode_sdc,pcd_slice,$(mode),)))
$(foreach mode,func shift,$(eval $(call level_mode_sdc,pcd_top,$(mode),$(SLICE_VIEWS))))

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist,
# extracted SPEF and constraints by mode
HANDOFF := build/handoff
HANDOFF_SLICE := $(SLICE)/final.gds $(SLICE)/final.v $(SLICE)/final.spef $(SLICE_VIEWS) \
  $(SLICE)/pcd_slice_typical.lib $(SLICE)/pcd_slice_func.sdc $(SLICE)/pcd_slice_shift.sdc
HANDOFF_TOP := $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(TOP_VIEWS) \
  $(TOP)/pcd_top_func.sdc $(TOP)/pcd_top_shift.sdc
handoff: $(HANDOFF_SLICE) $(HANDOFF_TOP)
	@for level in pcd_slice pcd_top; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  for kind in gds v spef; do cp $(BUILD)/$$level/final.$$kind $(HANDOFF)/$$level/$$level.$$kind; done; \
	  cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_{slow,fast,typical}.lib \
	    $(BUILD)/$$level/$${level}_insertion_{slow,fast,typical}.txt \
	    $(BUILD)/$$level/$${level}_{func,shift}.sdc $(HANDOFF)/$$level/; \
	done
	@ls -l $(HANDOFF)/*

# CI: the slice through global placement, held to its constraints, macros and supplies
ci-place: $(SLICE)/global_place.odb
	$(call run_stage,pcd_slice,ci_check,$(OPENROAD) flow/ci_check.tcl)
	@grep "CI PASS" $(SLICE)/ci_check.log

# The gate must fail on constraints that name a missing port.
ci-place-fault: $(SLICE)/global_place.odb tests/cases/slice_unmatched.sdc
	@mkdir -p $(BUILD)/cases
	@if LEVEL=pcd_slice OUT_DIR=$(SLICE) CI_SDC=tests/cases/slice_unmatched.sdc \
	    $(OPENROAD) flow/ci_check.tcl > $(BUILD)/cases/ci_unmatched.log 2>&1; then \
	  echo "ci_check passed constraints that match nothing"; exit 1; fi
	@grep "CI FAIL constraint" $(BUILD)/cases/ci_unmatched.log

# The gate must fail on outputs left without their output delays.
ci-place-unconstrained-fault: $(SLICE)/global_place.odb tests/cases/slice_unconstrained.sdc
	@mkdir -p $(BUILD)/cases
	@if LEVEL=pcd_slice OUT_DIR=$(SLICE) CI_SDC=tests/cases/slice_unconstrained.sdc \
	    $(OPENROAD) flow/ci_check.tcl > $(BUILD)/cases/ci_unconstrained.log 2>&1; then \
	  echo "ci_check passed outputs without output delays"; exit 1; fi
	@grep "CI FAIL check_setup: .* unconstrained endpoints" $(BUILD)/cases/ci_unconstrained.log

# The gate must fail on a slice with one SRAM over another.
ci-place-macro-fault: $(SLICE)/global_place.odb tests/cases/slice_macro_overlap.tcl
	@mkdir -p $(BUILD)/cases
	LEVEL=pcd_slice OUT_DIR=$(SLICE) CASE_IN=$(SLICE)/global_place.odb CASE_OUT=$(BUILD)/cases/slice_macro_overlap.odb \
	  $(OPENROAD) tests/cases/slice_macro_overlap.tcl > $(BUILD)/cases/slice_macro_overlap.log 2>&1
	@if LEVEL=pcd_slice OUT_DIR=$(SLICE) CI_DB=$(BUILD)/cases/slice_macro_overlap.odb \
	    $(OPENROAD) flow/ci_check.tcl > $(BUILD)/cases/ci_macro_overlap.log 2>&1; then \
	  echo "ci_check passed an SRAM over another"; exit 1; fi
	@grep "CI FAIL macro: .* overlaps" $(BUILD)/cases/ci_macro_overlap.log

# The gate must fail on a slice with one cell's VDD pin left unconnected.
ci-place-supply-fault: $(SLICE)/global_place.odb tests/cases/slice_supply_open.tcl
	@mkdir -p $(BUILD)/cases
	LEVEL=pcd_slice OUT_DIR=$(SLICE) CASE_IN=$(SLICE)/global_place.odb CASE_OUT=$(BUILD)/cases/slice_supply_open.odb \
	  $(OPENROAD) tests/cases/slice_supply_open.tcl > $(BUILD)/cases/slice_supply_open.log 2>&1
	@if LEVEL=pcd_slice OUT_DIR=$(SLICE) CI_DB=$(BUILD)/cases/slice_supply_open.odb \
	    $(OPENROAD) flow/ci_check.tcl > $(BUILD)/cases/ci_supply_open.log 2>&1; then \
	  echo "ci_check passed a cell with its VDD pin unconnected"; exit 1; fi
	@grep "CI FAIL supply" $(BUILD)/cases/ci_supply_open.log

# Early sign-off of both levels' constraints
EARLY_CORES ?= 4
early: early-slice early-top
early-slice: $(SLICE)/global_place.odb
	$(SIGNOFF) run -j $(EARLY_CORES) signoff/pcd_slice.toml --early $(SLICE)/global_place.odb --out build/signoff/pcd_slice.early
early-top: $(TOP)/synth.v
	$(SIGNOFF) run -j $(EARLY_CORES) signoff/pcd_top.toml --early $(TOP)/synth.v --out build/signoff/pcd_top.early

# Floorplan and scan targets of the placed levels; CI may name the slice alone.
LEVELS ?= pcd_slice pcd_top
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb)
	@for level in $(LEVELS); do \
	  if ! LEVEL=$$level OUT_DIR=$(BUILD)/$$level CHECK_DB=$(BUILD)/$$level/place.odb \
	      $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/$$level/check_floorplan.log 2>&1; then \
	    grep "FLOORPLAN\|Error" $(BUILD)/$$level/check_floorplan.log; exit 1; fi; \
	  grep "FLOORPLAN" $(BUILD)/$$level/check_floorplan.log; \
	done

# The check must fail on a slice whose macros and pins were moved off plan.
check-floorplan-fault: $(SLICE)/place.odb tests/cases/slice_off_plan.tcl
	@mkdir -p $(BUILD)/cases
	LEVEL=pcd_slice OUT_DIR=$(SLICE) CASE_IN=$(SLICE)/place.odb CASE_OUT=$(BUILD)/cases/slice_off_plan.odb \
	  $(OPENROAD) tests/cases/slice_off_plan.tcl > $(BUILD)/cases/slice_off_plan.log 2>&1
	@if LEVEL=pcd_slice OUT_DIR=$(SLICE) CHECK_DB=$(BUILD)/cases/slice_off_plan.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/cases/check_off_plan.log 2>&1; then \
	  echo "check_floorplan passed a slice that is off plan"; exit 1; fi
	@grep "FLOORPLAN FAIL" $(BUILD)/cases/check_off_plan.log

# The ECO's clock-wire check must fail on a routed slice with one clock wire removed.
eco-clock-wires-fault: $(SLICE)/eco.odb tests/cases/eco_clock_wire_removed.tcl
	@mkdir -p $(BUILD)/cases
	@if LEVEL=pcd_slice OUT_DIR=$(SLICE) $(OPENROAD) tests/cases/eco_clock_wire_removed.tcl \
	    > $(BUILD)/cases/eco_clock_wire_removed.log 2>&1; then \
	  echo "the clock-wire check passed a removed clock wire"; exit 1; fi
	@grep "clock nets have other wires" $(BUILD)/cases/eco_clock_wire_removed.log

eco-clock-arrivals-fault: $(SLICE)/eco.odb tests/cases/eco_clock_arrival_shift.tcl
	@mkdir -p $(BUILD)/cases/clock_arrivals
	@if LEVEL=pcd_slice OUT_DIR=$(SLICE) CASE_DIR=$(BUILD)/cases/clock_arrivals $(OPENROAD) \
	    tests/cases/eco_clock_arrival_shift.tcl > $(BUILD)/cases/eco_clock_arrival_shift.log 2>&1; then \
	  echo "the clock-arrival check passed a load 2 ps off"; exit 1; fi
	@grep "rerouted, arrivals unchanged" $(BUILD)/cases/eco_clock_arrival_shift.log
	@grep "taken as 2 ps earlier" $(BUILD)/cases/eco_clock_arrival_shift.log
	@grep "moved beyond the other clock loads" $(BUILD)/cases/eco_clock_arrival_shift.log

# The top's router-marker stage must fail on a router report with a line
# that it cannot read (a deliberate bad input: a box without its comma). It
# runs on a copy of the top's ECO result.
ROUTE_CLEAN_CASE := $(BUILD)/cases/route_clean
route-clean-fault: $(TOP)/eco.odb tests/cases/route_clean_unread.rpt
	@rm -rf $(ROUTE_CLEAN_CASE); mkdir -p $(ROUTE_CLEAN_CASE)/pcd_top
	@ln -s $(abspath $(SLICE)) $(ROUTE_CLEAN_CASE)/pcd_slice
	@cp $(TOP)/eco.odb $(ROUTE_CLEAN_CASE)/pcd_top/eco.odb
	@cp tests/cases/route_clean_unread.rpt $(ROUTE_CLEAN_CASE)/pcd_top/eco_drc.rpt
	@if LEVEL=pcd_top OUT_DIR=$(ROUTE_CLEAN_CASE)/pcd_top $(OPENROAD) flow/route_clean.tcl \
	    > $(BUILD)/cases/route_clean.log 2>&1; then \
	  echo "route_clean passed a router report line that it cannot read"; exit 1; fi
	@grep "route_clean: unread line" $(BUILD)/cases/route_clean.log

# Cell counts at 8 and 4 lanes, each from a copy of the RTL in build/ with
# the package's LANES set
size:
	@for lanes in 8 4; do \
	  copy=$(BUILD)/lanes$$lanes; \
	  mkdir -p $$copy/rtl $$copy/pcd_slice $$copy/pcd_top; \
	  cp rtl/*.sv $$copy/rtl/; \
	  sed -i -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $$lanes;/" $$copy/rtl/pcd_pkg.sv; \
	  grep -q "LANES = $$lanes;" $$copy/rtl/pcd_pkg.sv || exit 1; \
	  LEVEL=pcd_slice OUT_DIR=$$copy/pcd_slice RTL_FILES="$(addprefix $$copy/,$(SLICE_RTL))" \
	    $(YOSYS) -c flow/synth.tcl > $$copy/pcd_slice/synth.log 2>&1 || exit 1; \
	  LEVEL=pcd_top OUT_DIR=$$copy/pcd_top RTL_FILES="$(addprefix $$copy/,$(TOP_RTL))" \
	    $(YOSYS) -c flow/synth.tcl > $$copy/pcd_top/synth.log 2>&1 || exit 1; \
	done
	$(PYTHON) flow/cell_count.py $(foreach lanes,8 4,$(foreach level,pcd_slice pcd_top,$(BUILD)/lanes$(lanes)/$(level)/synth_stat.txt)) \
	  | tee $(BUILD)/size.txt

# Reference model: hand-computed values, the float check and its self-test,
# and the committed case files against the generator
model-check:
	@mkdir -p build
	$(PYTHON) model/test_model.py
	$(PYTHON) model/check_float.py
	@if $(PYTHON) model/check_float.py --drop-rounding > build/model_drop_rounding.log 2>&1; then \
	  echo "the float check passed a model without rounding"; exit 1; fi
	@grep -q "^FAIL" build/model_drop_rounding.log
	$(PYTHON) model/make_cases.py --check

# Own simulations: four-state reset check, hub round trip, eight-lane build
sim-check:
	tests/xcheck/run.sh
	@if tests/xcheck/run.sh --no-reset > build/xcheck_no_reset.log 2>&1; then \
	  echo "the four-state check passed a design without reset"; exit 1; fi
	tests/roundtrip/run.sh
	tests/lanes4/run.sh 8

# Sign-off of the RTL and the bench at both levels
FUNCTION_CORES ?= 8
signoff-function: signoff-function-slice signoff-function-top
signoff-function-slice:
	$(SIGNOFF) run -j $(FUNCTION_CORES) signoff/pcd_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/pcd_slice.function
signoff-function-top:
	$(SIGNOFF) run -j $(FUNCTION_CORES) signoff/pcd_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/pcd_top.function

# Own checks on a level's netlists, each also on an input that must fail.
# They default to the final netlists and sign-off's parasitics.
CHECK_SLICE_NET ?= $(SLICE)/final.v
CHECK_TOP_NET ?= $(TOP)/final.v
SLICE_SPEF_DIR ?= build/signoff/pcd_slice/parasitics
TOP_SPEF_DIR ?= build/signoff/pcd_top/parasitics

scan-shift:
	tests/scan_shift/run.sh pcd_slice $(CHECK_SLICE_NET)
	tests/scan_shift/run.sh pcd_top $(CHECK_TOP_NET) $(CHECK_SLICE_NET)
	@if tests/scan_shift/run.sh --break-chain 3 pcd_slice $(CHECK_SLICE_NET) > build/scan_shift_broken.log 2>&1; then \
	  echo "the scan shift check passed a broken chain"; exit 1; fi
	@grep "SCAN FAIL chain 3" build/scan_shift_broken.log

# The fault case runs first, so that its output is there for the port
# budgets' own fault case even when the real run fails.
flat-timing:
	@if scripts/flat_timing.sh --bad-spef $(CHECK_TOP_NET) $(CHECK_SLICE_NET) > build/flat_timing_bad.log 2>&1; then \
	  echo "flat timing passed SPEF files without nets"; exit 1; fi
	scripts/flat_timing.sh $(CHECK_TOP_NET) $(CHECK_SLICE_NET) $(TOP_SPEF_DIR) $(SLICE_SPEF_DIR)

# Port budgets of the slice boundary on both levels' final layouts
# They read flat timing's reports and come after it in own-checks, but do not
# depend on it: a flat miss elsewhere would otherwise leave the table unmade
# under make -k. Without flat timing's reports the table fails.
.PHONY: port-budgets port-budgets-fault
port-budgets:
	scripts/port_budgets.sh $(CHECK_SLICE_NET) $(SLICE_SPEF_DIR) build/flat_timing

# The table must fail on a flat run that gave no figures.
port-budgets-fault:
	@if PORT_BUDGETS_OUT=build/port_budgets_bad scripts/port_budgets.sh $(CHECK_SLICE_NET) $(SLICE_SPEF_DIR) build/flat_timing_bad \
	    > build/port_budgets_bad.log 2>&1; then \
	  echo "the port budgets passed a flat run without figures"; exit 1; fi
	@grep "BUDGET FAIL: no setup figure for inputs" build/port_budgets_bad.log

idle-ratio:
	scripts/idle_ratio.sh $(CHECK_TOP_NET) $(CHECK_SLICE_NET) $(TOP_SPEF_DIR)/TT.spef $(SLICE_SPEF_DIR)/TT.spef
	@if scripts/idle_ratio.sh --idle-on-workload $(CHECK_TOP_NET) $(CHECK_SLICE_NET) > build/idle_ratio_on_workload.log 2>&1; then \
	  echo "the idle ratio passed an idle window with the workload's activity"; exit 1; fi

# Threshold-voltage mix and utilization of each finished level
CHECK_LEVELS ?= pcd_slice pcd_top
cell-mix:
	@for level in $(CHECK_LEVELS); do \
	  LEVEL=$$level CHECK_DB=$(BUILD)/$$level/final.odb $(OPENROAD) scripts/cell_mix.tcl \
	    > build/cell_mix_$$level.log 2>&1 || { grep "CELL MIX\|Error" build/cell_mix_$$level.log; exit 1; }; \
	  grep "$$level\|CELL MIX" build/cell_mix_$$level.log; \
	done
	@if LEVEL=pcd_slice CHECK_DB=$(SLICE)/final.odb SLVT_LIMIT=-1 $(OPENROAD) scripts/cell_mix.tcl \
	    > build/cell_mix_bad.log 2>&1; then echo "the cell mix check passed an SLVT share over its limit"; exit 1; fi
	@grep -q "CELL MIX FAIL" build/cell_mix_bad.log

# Clock-tree slew of each finished level in every mode and corner, against
# the clock-path limit of its constraints
.PHONY: clock-slew clock-slew-fault
CLOCK_SLEW_OUT ?= build/clock_slew
clock-slew:
	@status=0; for level in $(CHECK_LEVELS); do \
	  case $$level in pcd_top) spef=$(TOP_SPEF_DIR) ;; *) spef=$(SLICE_SPEF_DIR) ;; esac; \
	  scripts/clock_slew.sh --out $(CLOCK_SLEW_OUT)/$$level $$level $(BUILD)/$$level/final.odb $$spef || status=1; \
	done; exit $$status

# The check must fail on a limit that no tree meets and on constraints without one.
clock-slew-fault:
	@mkdir -p $(CLOCK_SLEW_OUT)
	@if scripts/clock_slew.sh --tight-limit --out $(CLOCK_SLEW_OUT)/tight_limit pcd_slice $(SLICE)/final.odb \
	    $(SLICE_SPEF_DIR) > $(CLOCK_SLEW_OUT)/tight_limit.log 2>&1; then \
	  echo "the clock slew check passed a clock-path limit of 1 ps"; exit 1; fi
	@grep "pins over the limit" $(CLOCK_SLEW_OUT)/tight_limit.log
	@if scripts/clock_slew.sh --no-clock-limit --out $(CLOCK_SLEW_OUT)/no_clock_limit pcd_slice $(SLICE)/final.odb \
	    $(SLICE_SPEF_DIR) > $(CLOCK_SLEW_OUT)/no_clock_limit.log 2>&1; then \
	  echo "the clock slew check passed constraints without a clock-path limit"; exit 1; fi
	@grep "no clock-path max transition" $(CLOCK_SLEW_OUT)/no_clock_limit.log

# Insertion delay and skew of each finished level, from the finishing stage
clock-figures: $(SLICE)/final.odb $(TOP)/final.odb
	@cat $(SLICE)/final.clock.rpt $(TOP)/final.clock.rpt

# Unit maps of both finished levels for the README, generated from the final DEFs
.PHONY: picture
picture: $(SLICE)/final.def $(TOP)/final.def flow/unit_picture.py
	LEVEL=pcd_slice OUT_DIR=$(SLICE) PICTURE_PNG=runs/pcd_slice_layout.png $(KLAYOUT) -zz -r flow/unit_picture.py
	LEVEL=pcd_top OUT_DIR=$(TOP) PICTURE_PNG=runs/pcd_top_layout.png $(KLAYOUT) -zz -r flow/unit_picture.py

# Hub round trip of the four slices on the final netlists
.PHONY: roundtrip-netlist roundtrip-netlist-fault
roundtrip-netlist:
	tests/roundtrip/run.sh $(CHECK_TOP_NET) $(CHECK_SLICE_NET)

# The check must fail on a top netlist whose slice 2 takes its residual one register later.
roundtrip-netlist-fault:
	@mkdir -p build
	@if tests/roundtrip/run.sh --extra-register 2 $(CHECK_TOP_NET) $(CHECK_SLICE_NET) \
	    > build/roundtrip_extra_register.log 2>&1; then \
	  echo "the round-trip check passed a slice with an extra residual register"; exit 1; fi
	@grep "ROUNDTRIP FAIL: the slices differ" build/roundtrip_extra_register.log

# Everything from a clean checkout to GDS, the hand-off views, sign-off at
# both levels and the project's own checks. Every part runs, and the target
# fails at the end if any part failed.
# The slice's sign-off runs while the top is built.
own-checks: model-check sim-check scan-shift flat-timing port-budgets port-budgets-fault idle-ratio cell-mix \
  clock-figures clock-slew roundtrip-netlist route-clean-fault
.PHONY: signoff-slice signoff-top
signoff-slice: $(HANDOFF_SLICE)
	$(SIGNOFF) run -j 8 $(SIGNOFF_ARGS) signoff/pcd_slice.toml --out build/signoff/pcd_slice
signoff-top: $(HANDOFF_TOP)
	$(SIGNOFF) run -j 8 $(SIGNOFF_ARGS) signoff/pcd_top.toml --out build/signoff/pcd_top
signoff:
	@status=0; \
	  $(MAKE) -k -j 2 --no-print-directory signoff-slice signoff-top || status=1; \
	  $(MAKE) --no-print-directory handoff || status=1; \
	  $(MAKE) -k own-checks || status=1; \
	  exit $$status

# Continuous integration
# The checks run side by side in five lanes that fill the machine's 15 cores:
# the slice's flow on 4 threads with its two floorplan checks at the end, the
# top's function check on 5 cores, the model, simulations and the slice's
# function check on 4, one core for the top's synthesis and both early runs,
# and one for the placement gate with its fault cases. The order-only
# prerequisites below keep each lane to one check at a time. Every check logs
# to build/ci/CHECK.log and runs even when another fails, and the logs are
# printed one after another at the end.
CI_LOG := build/ci
CI_CHECKS := model-check sim-check signoff-function-slice signoff-function-top early-top early-slice \
  ci-place ci-place-fault ci-place-unconstrained-fault ci-place-macro-fault ci-place-supply-fault \
  check-floorplan check-floorplan-fault

ci:
	@rm -rf $(CI_LOG); mkdir -p $(CI_LOG)
	@start=$$(date +%s); \
	  THREADS=4 $(MAKE) --no-print-directory -k -j -O $(addprefix ci-run-,$(CI_CHECKS)); \
	  failed=0; \
	  for check in $(CI_CHECKS); do \
	    if [ -f $(CI_LOG)/$$check.passed ]; then result=passed; else result=failed; failed=$$((failed + 1)); fi; \
	    echo; echo "== $$check $$result"; \
	    cat $(CI_LOG)/$$check.log 2>/dev/null || echo "not run: a stage or check before it failed"; \
	  done; \
	  echo; echo "ci took $$(( $$(date +%s) - start )) s"; \
	  echo "ci: $$(( $(words $(CI_CHECKS)) - failed )) passed, $$failed failed"; \
	  [ $$failed -eq 0 ]

# A check's inputs are built by this make, once, and the check itself by a
# make of its own with the output in its log.
ci-run-%:
	@start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $* $(CI_ARGS) > $(CI_LOG)/$*.log 2>&1; then \
	    touch $(CI_LOG)/$*.passed; result=passed; else result=failed; fi; \
	  echo "[ci] $* $$result in $$(( $$(date +%s) - start )) s"

ci-run-early-top: $(TOP)/synth.v
ci-run-early-slice ci-run-ci-place ci-run-ci-place-fault: $(SLICE)/global_place.odb
ci-run-ci-place-unconstrained-fault ci-run-ci-place-macro-fault ci-run-ci-place-supply-fault: $(SLICE)/global_place.odb
ci-run-check-floorplan ci-run-check-floorplan-fault: $(SLICE)/place.odb

ci-run-signoff-function-top: CI_ARGS := FUNCTION_CORES=5
ci-run-signoff-function-slice: CI_ARGS := FUNCTION_CORES=4
ci-run-early-top ci-run-early-slice: CI_ARGS := EARLY_CORES=1
ci-run-check-floorplan: CI_ARGS := LEVELS=pcd_slice

ci-run-sim-check: | ci-run-model-check
ci-run-signoff-function-slice: | ci-run-sim-check
ci-run-early-slice: | ci-run-early-top
ci-run-ci-place-fault: | ci-run-ci-place
ci-run-ci-place-unconstrained-fault: | ci-run-ci-place-fault
ci-run-ci-place-macro-fault: | ci-run-ci-place-unconstrained-fault
ci-run-ci-place-supply-fault: | ci-run-ci-place-macro-fault

clean-flow:
	rm -rf $(BUILD)

FORCE:
