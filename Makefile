# yasawa_l2 implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(PROJECT)/build/yasawa_l2
DESIGN_JSON ?= $(PROJECT)/design.json
FUNC_SDC ?= $(PROJECT)/constraints/func.sdc
REQ_DEPTH ?= 8
BUMPS_TOML ?= $(if $(filter $(PROJECT)/build/yasawa_l2,$(BUILD)),$(PROJECT)/signoff/yasawa_l2.bumps.toml,$(BUILD)/signoff.bumps.toml)
BUMPS_CSV ?= $(if $(filter $(PROJECT)/build/yasawa_l2,$(BUILD)),$(PROJECT)/signoff/yasawa_l2.bumps.csv,$(BUILD)/signoff.bumps.csv)
# Threads of the BIST build, the views and the image. Each flow stage sets its
# own count from flow/settings.tcl (8), so that its results repeat exactly.
# CI passes 8 on the command line, beside its other jobs.
NUM_CORES := 12
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

RTL_FILES = $(addprefix $(PROJECT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
INCLUDE_DIRS = $(addprefix $(PROJECT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON)))

# Synthesis in ORFS
# The platform sets DONT_USE_CELLS with '=', so the whole list goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/config.mk DESIGN_JSON=$(DESIGN_JSON) FUNC_SDC=$(FUNC_SDC) \
  REQ_DEPTH=$(REQ_DEPTH) NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(DONT_USE)" TMPDIR=/tmp
ORFS_FLAT = $(ORFS) WORK_HOME=$(BUILD)/orfs
ORFS_UNITS = $(ORFS) WORK_HOME=$(BUILD)/units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/yasawa_l2/base
ORFS_SETTINGS = $(DONT_USE) REQ_DEPTH=$(REQ_DEPTH)

# Stage scripts
COMMON = $(PROJECT)/flow/common.tcl $(PROJECT)/flow/settings.tcl $(BUILD)/orfs_vars.tcl
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(PROJECT)/flow/config.mk $(PROJECT)/flow/synchronizers.tcl
FLOORPLAN_INPUTS = $(BUILD)/1_synth.odb $(COMMON) $(PROJECT)/flow/floorplan.tcl
PINS_INPUTS = $(BUILD)/2_floorplan.odb $(COMMON) $(PROJECT)/flow/pins.tcl
PDN_INPUTS = $(BUILD)/3_pins.odb $(COMMON) $(PROJECT)/flow/pdn.tcl $(PROJECT)/flow/bumps.tcl
SCAN_INPUTS = $(BUILD)/4_pdn.odb $(COMMON) $(PROJECT)/flow/scan_swap.tcl
GPL_INPUTS = $(BUILD)/5_scan.odb $(COMMON) $(FUNC_SDC) $(BUILD)/synchronizers.txt \
  $(PROJECT)/flow/global_place.tcl $(PROJECT)/flow/scan_stitch.tcl
DPL_INPUTS = $(BUILD)/6_gpl.odb $(COMMON) $(FUNC_SDC) $(PROJECT)/flow/detail_place.tcl $(PROJECT)/flow/place_checks.tcl
CTS_INPUTS = $(BUILD)/7_dpl.odb $(COMMON) $(FUNC_SDC) $(PROJECT)/flow/cts.tcl $(PROJECT)/flow/clock_gates.tcl \
  $(PROJECT)/flow/clock_wires.tcl $(PROJECT)/flow/clock_trunk.tcl $(PROJECT)/flow/clock_report.tcl $(PROJECT)/flow/clock_macros.tcl
GRT_INPUTS = $(BUILD)/8_cts.odb $(COMMON) $(FUNC_SDC) $(PROJECT)/flow/global_route.tcl $(PROJECT)/flow/clock_report.tcl \
  $(PROJECT)/flow/clock_early.tcl $(PROJECT)/flow/clock_skew.tcl $(PROJECT)/flow/clock_late.tcl $(PROJECT)/flow/scan_order.tcl \
  $(PROJECT)/flow/hold_cells.tcl $(BUILD)/synchronizers.txt
DRT_INPUTS = $(BUILD)/9_grt.odb $(COMMON) $(PROJECT)/flow/detail_route.tcl
ECO_INPUTS = $(BUILD)/10_drt.odb $(BUILD)/reports/10_drt_violations.rpt $(COMMON) $(FUNC_SDC) $(PROJECT)/flow/eco.tcl \
  $(PROJECT)/flow/eco_route.tcl $(PROJECT)/flow/eco_reroute.tcl $(PROJECT)/flow/eco_vt.tcl $(PROJECT)/flow/eco_vt_apply.tcl \
  $(PROJECT)/flow/eco_post.tcl
ECO_SIZE_INPUTS = $(BUILD)/11_eco.odb $(COMMON) $(FUNC_SDC) $(PROJECT)/flow/eco_size.tcl $(PROJECT)/flow/eco_size_round.tcl \
  $(PROJECT)/flow/eco_macro_clock.tcl $(PROJECT)/flow/eco_cfg_clock.tcl $(PROJECT)/flow/eco_route.tcl \
  $(PROJECT)/flow/eco_port_clock.tcl $(PROJECT)/flow/eco_hold.tcl $(PROJECT)/flow/eco_slew.tcl $(PROJECT)/flow/clock_report.tcl
FINAL_INPUTS = $(ROUTED_ODB) $(COMMON) $(PROJECT)/flow/final.tcl
ROUTED_ODB = $(BUILD)/12_eco_size.odb
FINAL_DEF = $(ORFS_RESULTS)/6_final.def
export FINAL_SOURCE = $(ROUTED_ODB)
export FINAL_DEF

# Hash a stage's inputs, and touch its stamp only when the hash changes
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "==> $(notdir $@): inputs changed"; fi
endef

# Run one openroad stage with its log
define stage
	@echo "==> $(2): flow/$(1).tcl"
	@rm -f $(BUILD)/$(2).odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@cd $(PROJECT) && BUILD_DIR=$(BUILD) FUNC_SDC=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(2).log > >(grep -E '^\[[0-9:]+\]|ERROR|^FAIL|^Error' || true)
	@test -f $(BUILD)/$(2).odb
endef

.PHONY: checksums hold-breakdown port-timing test synth synth-units floorplan global-place place cts groute route eco eco-size final gds libs signoff check-floorplan xcheck scan-sim targets bist-final model image ir-maps clean FORCE

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/4_pdn.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/8_cts.odb
groute: $(BUILD)/9_grt.odb
route: $(BUILD)/10_drt.odb
eco: $(BUILD)/11_eco.odb
eco-size: $(BUILD)/12_eco_size.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# Testbench on the RTL
test:
	$(PROJECT)/tb/run_bench.sh

# Synthesize flat, and list the synchronizers for scan
$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(ORFS_SETTINGS))

$(BUILD)/1_synth.odb: $(BUILD)/stamps/synth
	@echo "==> synthesis: $(words $(RTL_FILES)) RTL files, REQ_DEPTH $(REQ_DEPTH)"
	@rm -f $@
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@$(ORFS_FLAT) clean_synth > /dev/null
	@$(ORFS_FLAT) synth > $(BUILD)/logs/1_synth.log 2>&1 || { tail -n 30 $(BUILD)/logs/1_synth.log; exit 1; }
	@$(ORFS_FLAT) vars > /dev/null
	@cp $(BUILD)/orfs/objects/asap7/yasawa_l2/base/vars.tcl $(BUILD)/orfs_vars.tcl
	@cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	@cp $(BUILD)/orfs/reports/asap7/yasawa_l2/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	@RTL_FILES="$(RTL_FILES)" INCLUDE_DIRS="$(INCLUDE_DIRS)" BUILD_DIR=$(BUILD) REQ_DEPTH=$(REQ_DEPTH) \
	  SYNC_LIST=$(BUILD)/synchronizers.txt SYNC_PATTERN='yl2_sync*' \
	  yosys -q -c $(PROJECT)/flow/synchronizers.tcl > $(BUILD)/logs/1_synchronizers.log
	@$(PYTHON) $(PROJECT)/flow/unit_count.py $(BUILD)/synth.v yasawa_l2 1 > $(BUILD)/reports/synth_units_flat.txt
	@grep -E 'Chip area|sequential' $(BUILD)/reports/synth_stat.txt
	@echo "==> synthesis: $$(tail -n 1 $(BUILD)/reports/synth_units_flat.txt)"
	@cp $(ORFS_RESULTS)/1_synth.odb $@

$(BUILD)/synchronizers.txt $(BUILD)/orfs_vars.tcl: $(BUILD)/1_synth.odb

# Count cells by unit in a hierarchical synthesis, which keeps the names
synth-units: $(BUILD)/reports/synth_units.txt

$(BUILD)/reports/synth_units.txt: $(BUILD)/stamps/synth
	@echo "==> hierarchical synthesis for the unit count"
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@$(ORFS_UNITS) clean_synth > /dev/null
	@$(ORFS_UNITS) synth > $(BUILD)/logs/1_synth_units.log 2>&1 || { tail -n 30 $(BUILD)/logs/1_synth_units.log; exit 1; }
	@$(PYTHON) $(PROJECT)/flow/unit_count.py $(BUILD)/units/results/asap7/yasawa_l2/base/1_2_yosys.v yasawa_l2 1 > $@
	@cat $@

# Floorplan, pins and power grid
$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.odb FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call stage,floorplan,2_floorplan)

$(BUILD)/stamps/pins: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(PINS_INPUTS))
$(BUILD)/3_pins.odb: $(BUILD)/stamps/pins
	$(call stage,pins,3_pins)

$(BUILD)/stamps/pdn: $(BUILD)/3_pins.odb FORCE
	$(call stamp,$(PDN_INPUTS))
$(BUILD)/4_pdn.odb: $(BUILD)/stamps/pdn
	$(call stage,pdn,4_pdn)
	@cmp -s $(BUILD)/yasawa_l2.bumps.toml $(BUMPS_TOML) || \
	  { cp $(BUILD)/yasawa_l2.bumps.toml $(BUMPS_TOML); echo "==> updated $(BUMPS_TOML)"; }
	@cmp -s $(BUILD)/yasawa_l2.bumps.csv $(BUMPS_CSV) || \
	  { cp $(BUILD)/yasawa_l2.bumps.csv $(BUMPS_CSV); echo "==> updated $(BUMPS_CSV)"; }

# Scan swap, placement and stitching
$(BUILD)/stamps/scan: $(BUILD)/4_pdn.odb FORCE
	$(call stamp,$(SCAN_INPUTS))
$(BUILD)/5_scan.odb: $(BUILD)/stamps/scan
	$(call stage,scan_swap,5_scan)

$(BUILD)/stamps/gpl: $(BUILD)/5_scan.odb FORCE
	$(call stamp,$(GPL_INPUTS))
$(BUILD)/6_gpl.odb: $(BUILD)/stamps/gpl
	$(call stage,global_place,6_gpl)

$(BUILD)/stamps/dpl: $(BUILD)/6_gpl.odb FORCE
	$(call stamp,$(DPL_INPUTS))
$(BUILD)/7_dpl.odb: $(BUILD)/stamps/dpl
	$(call stage,detail_place,7_dpl)
	@head -n 1 $(BUILD)/reports/7_dpl_setup.rpt

$(BUILD)/placed.odb: $(BUILD)/7_dpl.odb
	@ln -f $< $@

# Clock trees, routing and the final views
$(BUILD)/stamps/cts: $(BUILD)/7_dpl.odb FORCE
	$(call stamp,$(CTS_INPUTS))
$(BUILD)/8_cts.odb: $(BUILD)/stamps/cts
	$(call stage,cts,8_cts)

$(BUILD)/stamps/grt: $(BUILD)/8_cts.odb FORCE
	$(call stamp,$(GRT_INPUTS))
$(BUILD)/9_grt.odb: $(BUILD)/stamps/grt
	$(call stage,global_route,9_grt)

$(BUILD)/stamps/drt: $(BUILD)/9_grt.odb FORCE
	$(call stamp,$(DRT_INPUTS))
$(BUILD)/10_drt.odb: $(BUILD)/stamps/drt
	$(call stage,detail_route,10_drt)

# Timing ECO on the routed database, with its wires extracted
$(BUILD)/stamps/eco: $(BUILD)/10_drt.odb FORCE
	$(call stamp,$(ECO_INPUTS))
$(BUILD)/11_eco.odb: $(BUILD)/stamps/eco
	$(call stage,eco,11_eco)

# Setup repair on the ECO's routed database, by sizing where the resizer cannot buffer
$(BUILD)/stamps/eco_size: $(BUILD)/11_eco.odb FORCE
	$(call stamp,$(ECO_SIZE_INPUTS))
$(BUILD)/12_eco_size.odb: $(BUILD)/stamps/eco_size
	$(call stage,eco_size,12_eco_size)

$(BUILD)/stamps/final: $(ROUTED_ODB) FORCE
	$(call stamp,$(FINAL_INPUTS))
$(BUILD)/final.odb: $(BUILD)/stamps/final
	@mkdir -p $(ORFS_RESULTS)
	$(call stage,final,final)

$(BUILD)/final.v $(FINAL_DEF): $(BUILD)/final.odb

# Stream the GDS with the flow's KLayout set-up. The fakeram macros have no
# layout in the kit, so they stay empty cells.
$(BUILD)/final.gds: $(BUILD)/final.odb
	@echo "==> gds: streaming $(FINAL_DEF)"
	@rm -f $@ $(ORFS_RESULTS)/6_final.gds $(ORFS_RESULTS)/6_1_merged.gds
	@$(ORFS_FLAT) GDS_ALLOW_EMPTY='fakeram.*' do-gds > $(BUILD)/logs/final_gds.log 2>&1 || { tail -n 20 $(BUILD)/logs/final_gds.log; exit 1; }
	@! grep -E '^\[ERROR\]' $(BUILD)/logs/final_gds.log
	@cp $(ORFS_RESULTS)/6_final.gds $@

# SRAM Liberty without power tables, for the power figure at the typical corner
MACRO_NAMES = fakeram7_2048x39 fakeram7_256x34 fakeram_256x64
libs:
	@tclsh $(PROJECT)/scripts/strip_macro_power.tcl $(PROJECT)/build/lib $(MACRO_NAMES)

# Rebuild to GDS, then run the sign-off command and the project's own scripts.
# Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_OUT ?= $(PROJECT)/build/signoff/yasawa_l2
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
# The sign-off run comes after the flow, so it may take every core but one
SIGNOFF_JOBS ?= 14
signoff: $(BUILD)/final.gds libs
	@failed=""; \
	cd $(PROJECT) && { signoff run signoff/yasawa_l2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; }; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(BUILD)/final.odb || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory bist-final || failed="$$failed bist-final"; \
	$(MAKE) --no-print-directory targets TARGET_ODB=$(BUILD)/final.odb || failed="$$failed targets"; \
	$(MAKE) --no-print-directory checksums || failed="$$failed checksums"; \
	if [ -n "$$failed" ]; then echo "==> make signoff: failed:$$failed"; exit 1; fi; \
	echo "==> make signoff: every step passed"

# Checksums of every stage database and the GDS, for comparing two runs
checksums:
	@mkdir -p $(BUILD)/reports
	@$(PROJECT)/scripts/stage_checksums.sh $(BUILD) > $(BUILD)/reports/checksums.txt
	@cat $(BUILD)/reports/checksums.txt

# IR maps of both rails at 1.25 times the peak workload's power
ir-maps:
	@cd $(PROJECT) && $(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT) --config signoff/yasawa_l2.toml \
	  --bumps $(BUMPS_CSV) --outlines $(BUILD)/yasawa_l2.outlines.csv --out $(BUILD)/ir_maps

# Memory BIST on the final netlist, clean and with a planted fault
bist-final: $(BUILD)/final.v
	@cd $(PROJECT) && FLOW_HOME=$(FLOW_HOME) BIST_BUILD=$(PROJECT)/build/checks/bist_final BIST_JOBS=$(NUM_CORES) \
	  scripts/bist_final.sh --netlist $(BUILD)/final.v

# Flow through global placement and scan stitching, for CI
global-place: $(BUILD)/6_gpl.odb

# Floorplan, macro, supply and scan targets, by default on the globally placed design
CHECK_ODB ?= $(BUILD)/6_gpl.odb
check-floorplan: $(CHECK_ODB)
	@cd $(PROJECT) && BUILD_DIR=$(BUILD) CHECK_ODB=$(CHECK_ODB) \
	  openroad -no_init -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|check:)|rror'

# Four-state reset check on the RTL
xcheck:
	@cd $(PROJECT) && FLOW_HOME=$(FLOW_HOME) XCHECK_BUILD=$(PROJECT)/build/checks/xcheck scripts/xcheck.sh

# Shift through every chain of the placed netlist
SCAN_ODB ?= $(BUILD)/placed.odb
scan-sim: $(SCAN_ODB)
	@cd $(PROJECT) && BUILD_DIR=$(BUILD) FLOW_HOME=$(FLOW_HOME) SCAN_BUILD=$(PROJECT)/build/checks/scan \
	  scripts/scan_shift_sim.sh --odb $(SCAN_ODB)

# Targets that the sign-off command does not measure. The clock trees of a
# routed database are timed with the sign-off run's extraction.
TARGET_ODB ?= $(BUILD)/placed.odb
targets: $(TARGET_ODB)
	@cd $(PROJECT) && BUILD_DIR=$(BUILD) FLOW_HOME=$(FLOW_HOME) FUNC_SDC=$(FUNC_SDC) TARGET_ODB=$(TARGET_ODB) \
	  TARGET_PARASITICS=$(SIGNOFF_OUT)/parasitics openroad -no_init -threads 3 -exit scripts/measure_targets.tcl

# Port timing of each edge against its budget, at each corner, on the sign-off run's extraction
port-timing:
	@cd $(PROJECT) && for corner in SS TT FF; do \
	  BUILD_DIR=$(BUILD) FLOW_HOME=$(FLOW_HOME) PORT_ODB=$(BUILD)/final.odb PORT_PARASITICS=$(SIGNOFF_OUT)/parasitics \
	  PORT_CORNER=$$corner openroad -no_init -threads 3 -exit scripts/port_timing.tcl 2>&1 | grep '^port_timing:' \
	  || exit 1; done

# Delay and hold cells by protected pin, stage and clock skew, on the sign-off run's extraction
hold-breakdown:
	@mkdir -p $(BUILD)/reports
	@cd $(PROJECT) && BUILD_DIR=$(BUILD) FLOW_HOME=$(FLOW_HOME) FUNC_SDC=$(FUNC_SDC) HOLD_ODB=$(BUILD)/final.odb \
	  HOLD_PARASITICS=$(SIGNOFF_OUT)/parasitics HOLD_REPORT=$(BUILD)/reports/hold_breakdown.txt \
	  openroad -no_init -threads 3 -exit scripts/hold_breakdown.tcl

# Murphi models of the protocol and the tag pipeline, outside CI
model:
	@$(PROJECT)/model/run.sh

# Layout picture
image: $(PROJECT)/doc/images/placed.png $(PROJECT)/doc/images/routed.png

$(PROJECT)/doc/images/placed.png: $(BUILD)/placed.odb
$(PROJECT)/doc/images/routed.png: $(BUILD)/final.odb
$(PROJECT)/doc/images/placed.png $(PROJECT)/doc/images/routed.png: $(PROJECT)/flow/image.tcl
	@mkdir -p $(dir $@)
	@cd $(PROJECT) && IMAGE_ODB=$(filter %.odb,$^) IMAGE=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/xdg-$$USER \
	  openroad -no_init -gui -threads $(NUM_CORES) -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1
	@test -s $@
	@echo "==> wrote $@"

# Hand-off views from the final database, each openroad session on two threads.
# make -j2 views runs two sessions at a time.
VIEWS = $(BUILD)/views
VIEW_WORK = $(BUILD)/views_work
VIEW_MODES = func shift
VIEW_CORNERS = SS TT FF
VIEW_THREADS = 2
VIEW_ENV = BUILD_DIR=$(BUILD) VIEWS_DIR=$(VIEWS) VIEW_WORK=$(VIEW_WORK) FLOW_HOME=$(FLOW_HOME)
VIEW_INPUTS = $(BUILD)/final.odb $(BUILD)/orfs_vars.tcl $(PROJECT)/flow/views_common.tcl
VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(VIEWS)/yasawa_l2_$(mode).sdc)
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/yasawa_l2_$(corner).spef)
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,max min,$(VIEWS)/yasawa_l2_$(mode)_$(corner)_$(side).lib)))
VIEW_FILES = $(VIEWS)/yasawa_l2.gds $(VIEWS)/yasawa_l2.lef $(VIEWS)/yasawa_l2.v $(VIEWS)/yasawa_l2_physical.v \
  $(VIEW_SPEF) $(VIEW_LIBERTY) $(VIEW_SDC)

# Run one view session with its log
define view_session
	@echo "==> views: flow/$(1).tcl $(2)"
	@mkdir -p $(BUILD)/logs
	@cd $(PROJECT) && $(VIEW_ENV) $(2) openroad -no_init -threads $(VIEW_THREADS) -exit flow/$(1).tcl \
	  > $(BUILD)/logs/$(3).log 2>&1 || { tail -n 20 $(BUILD)/logs/$(3).log; exit 1; }
	@grep '^views: wrote' $(BUILD)/logs/$(3).log
endef

.PHONY: views check-views

views: $(VIEW_FILES)

$(VIEWS)/yasawa_l2.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	@cp $< $@
	@echo "views: wrote yasawa_l2.gds"

$(VIEW_SDC): $(VIEWS)/yasawa_l2_%.sdc: $(PROJECT)/constraints/%.sdc
	@mkdir -p $(VIEWS)
	@cp $< $@
	@echo "views: wrote yasawa_l2_$*.sdc"

$(VIEWS)/yasawa_l2.lef $(VIEWS)/yasawa_l2.v $(VIEWS)/yasawa_l2_physical.v &: $(VIEW_INPUTS) $(PROJECT)/flow/views_abstract.tcl
	$(call view_session,views_abstract,,views_abstract)

$(VIEW_SPEF) &: $(VIEW_INPUTS) $(PROJECT)/flow/views_extract.tcl
	$(call view_session,views_extract,,views_extract)

$(VIEWS)/yasawa_l2_%_max.lib $(VIEWS)/yasawa_l2_%_min.lib: $(VIEW_INPUTS) $(VIEW_SPEF) $(PROJECT)/flow/views_liberty.tcl \
  $(foreach mode,$(VIEW_MODES),$(PROJECT)/constraints/$(mode).sdc)
	$(call view_session,views_liberty,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)),views_liberty_$*)

# Time the views at every corner against the sign-off run of the same database
check-views: views
	@cd $(PROJECT) && $(VIEW_ENV) SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_DIR=$(BUILD)/views_check VIEW_THREADS=$(VIEW_THREADS) \
	  scripts/check_views.sh

clean:
	rm -rf $(BUILD)
