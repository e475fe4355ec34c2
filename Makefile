# Fulmar-DAE build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 8

FLOW := build/flow
STAMPS := $(FLOW)/stamps
OPENROAD := openroad -no_init -exit

# Synthesis runs in ORFS, with its work folder under ours.
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
ORFS_WORK := $(CURDIR)/$(FLOW)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/fulmar_dae/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/fulmar_dae/base
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# Each stage restarts when the content of its inputs changes, not their dates.
SOURCES_synth := $(RTL_FILES) flow/config.mk flow/synth.tcl flow/sync_reset_enable.v
SOURCES_floorplan := $(FLOW)/1_synth.v flow/floorplan.tcl flow/settings.tcl
SOURCES_pdn := $(FLOW)/2_floorplan.odb flow/pdn.tcl flow/settings.tcl
SOURCES_scan := $(FLOW)/3_pdn.odb flow/scan_swap.tcl flow/settings.tcl
SOURCES_global := $(FLOW)/4_scan.odb flow/place.tcl flow/settings.tcl flow/timing.tcl \
  flow/report.tcl flow/area.tcl $(wildcard constraints/*.sdc constraints/*.tcl)
SOURCES_place := $(FLOW)/5_1_global.odb flow/place_detail.tcl flow/settings.tcl flow/timing.tcl \
  flow/report.tcl flow/area.tcl $(wildcard constraints/*.sdc constraints/*.tcl)
SOURCES_stitch := $(FLOW)/5_place.odb flow/scan_stitch.tcl flow/clone_gates.tcl flow/settings.tcl flow/settings_late.tcl flow/timing.tcl \
  $(wildcard constraints/*.sdc constraints/*.tcl)
SOURCES_cts := $(FLOW)/5_2_stitch.odb flow/report_sram.tcl flow/cts.tcl flow/clock_drivers.tcl flow/settings.tcl flow/settings_late.tcl flow/timing.tcl \
  flow/report.tcl flow/area.tcl $(wildcard constraints/*.sdc constraints/*.tcl)
SOURCES_grt := $(FLOW)/6_1_cts.odb flow/report_sram.tcl flow/grt.tcl flow/settings.tcl flow/settings_late.tcl flow/timing.tcl \
  flow/report.tcl flow/area.tcl $(wildcard constraints/*.sdc constraints/*.tcl)
SOURCES_grt_repair := $(FLOW)/6_2_1_groute.odb flow/report_sram.tcl flow/grt_repair.tcl flow/vt_swap.tcl \
  flow/settings_eco.tcl flow/port_buffers.tcl flow/macro_buffers.tcl flow/settings.tcl flow/settings_late.tcl \
  flow/timing.tcl flow/report.tcl flow/area.tcl $(wildcard constraints/*.sdc constraints/*.tcl)
SOURCES_route := $(FLOW)/6_2_grt.odb flow/route.tcl flow/settings.tcl flow/settings_late.tcl
SOURCES_eco := $(FLOW)/6_3_route.odb flow/extract.tcl flow/eco.tcl flow/clock_drivers.tcl flow/port_buffers.tcl flow/macro_buffers.tcl flow/settings_eco.tcl flow/eco_route.sh flow/eco_route.tcl flow/wires.tcl flow/eco_leakage.tcl flow/eco_drc.tcl flow/vt_swap.tcl flow/keep_wires.tcl \
  flow/settings.tcl flow/settings_late.tcl flow/timing.tcl \
  $(wildcard constraints/*.sdc constraints/*.tcl)
# The fix stage takes the detailed route; with FIX_FROM = eco it takes the
# ECO's database, as runs flow_23 and flow_24 did
FIX_FROM ?= route
ifeq ($(FIX_FROM),route)
FIX_INPUT := $(FLOW)/6_3_route.odb
else ifeq ($(FIX_FROM),eco)
FIX_INPUT := $(FLOW)/6_4_eco.odb
else
$(error FIX_FROM is route or eco, not $(FIX_FROM))
endif
SOURCES_fix_repair := $(FIX_INPUT) flow/extract.tcl flow/eco_fix.tcl flow/wires.tcl flow/clock_drivers.tcl flow/port_buffers.tcl \
  flow/macro_buffers.tcl flow/settings_eco.tcl flow/settings.tcl flow/settings_late.tcl flow/timing.tcl \
  $(wildcard constraints/*.sdc constraints/*.tcl)
SOURCES_fix_route := $(FLOW)/6_5_0_fix_grt.odb flow/eco_route.sh flow/eco_route.tcl flow/wires.tcl \
  flow/settings_eco.tcl flow/settings.tcl flow/settings_late.tcl
SOURCES_fix := $(FLOW)/6_5_0_fix_route.odb flow/extract.tcl flow/eco_drc.tcl flow/eco_swap.tcl flow/keep_wires.tcl \
  flow/settings_eco.tcl flow/settings.tcl flow/settings_late.tcl flow/timing.tcl \
  $(wildcard constraints/*.sdc constraints/*.tcl)
# The final stage takes the fix stage's database; with FINAL_FROM = route it
# takes the detailed route itself once its last markers are cleared, with no
# ECO or fix stage
FINAL_FROM ?= fix
ifeq ($(FINAL_FROM),route)
FINAL_INPUT := $(FLOW)/6_3_1_markers.odb
else ifeq ($(FINAL_FROM),fix)
FINAL_INPUT := $(FLOW)/6_5_fix.odb
else
$(error FINAL_FROM is fix or route, not $(FINAL_FROM))
endif
SOURCES_markers := $(FLOW)/6_3_route.odb flow/eco_drc.tcl flow/settings.tcl flow/settings_late.tcl
SOURCES_final := $(FINAL_INPUT) flow/report_sram.tcl flow/final.tcl flow/settings.tcl flow/settings_late.tcl flow/timing.tcl \
  $(wildcard constraints/*.sdc constraints/*.tcl)

.PHONY: bump-sources FORCE synth floorplan pdn scan global place stitch cts groute grt route markers eco fix final flow-ci check-floorplan check-floorplan-bad check-flow clean-flow

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha1sum $(SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(STAMPS)/floorplan.sum: $(FLOW)/1_synth.v
$(STAMPS)/pdn.sum: $(FLOW)/2_floorplan.odb
$(STAMPS)/scan.sum: $(FLOW)/3_pdn.odb
$(STAMPS)/global.sum: $(FLOW)/4_scan.odb
$(STAMPS)/place.sum: $(FLOW)/5_1_global.odb
$(STAMPS)/stitch.sum: $(FLOW)/5_place.odb
$(STAMPS)/cts.sum: $(FLOW)/5_2_stitch.odb
$(STAMPS)/grt.sum: $(FLOW)/6_1_cts.odb
$(STAMPS)/grt_repair.sum: $(FLOW)/6_2_1_groute.odb
$(STAMPS)/route.sum: $(FLOW)/6_2_grt.odb
$(STAMPS)/eco.sum: $(FLOW)/6_3_route.odb
$(STAMPS)/fix_repair.sum: $(FIX_INPUT)
$(STAMPS)/fix_route.sum: $(FLOW)/6_5_0_fix_grt.odb
$(STAMPS)/fix.sum: $(FLOW)/6_5_0_fix_route.odb
$(STAMPS)/markers.sum: $(FLOW)/6_3_route.odb
$(STAMPS)/final.sum: $(FINAL_INPUT)

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
scan: $(FLOW)/4_scan.odb
global: $(FLOW)/5_1_global.odb
place: $(FLOW)/5_place.odb
stitch: $(FLOW)/5_2_stitch.odb
cts: $(FLOW)/6_1_cts.odb
groute: $(FLOW)/6_2_1_groute.odb
grt: $(FLOW)/6_2_grt.odb
route: $(FLOW)/6_3_route.odb
markers: $(FLOW)/6_3_1_markers.odb
eco: $(FLOW)/6_4_eco.odb
fix: $(FLOW)/6_5_fix.odb
final: $(FLOW)/6_final.gds

$(FLOW)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(FLOW)/reports $(FLOW)/logs
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(ORFS_REPORTS)/synth_stat.json $(FLOW)/reports/
	python3 flow/unit_cells.py $(FLOW)/reports/synth_stat.json | tee $(FLOW)/reports/1_unit_cells.rpt

$(FLOW)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(FLOW)/reports $(FLOW)/logs
	$(OPENROAD) -log $(FLOW)/logs/2_floorplan.log flow/floorplan.tcl

$(FLOW)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(OPENROAD) -log $(FLOW)/logs/3_pdn.log flow/pdn.tcl

$(FLOW)/4_scan.odb: $(STAMPS)/scan.sum
	$(OPENROAD) -log $(FLOW)/logs/4_scan.log flow/scan_swap.tcl

$(FLOW)/5_1_global.odb: $(STAMPS)/global.sum
	$(OPENROAD) -log $(FLOW)/logs/5_1_global.log flow/place.tcl

$(FLOW)/5_place.odb: $(STAMPS)/place.sum
	$(OPENROAD) -log $(FLOW)/logs/5_place.log flow/place_detail.tcl

# The stitcher also writes the chain order that the scan shift check reads.
$(FLOW)/5_2_stitch.odb: $(STAMPS)/stitch.sum
	$(OPENROAD) -log $(FLOW)/logs/5_2_stitch.log flow/scan_stitch.tcl

$(FLOW)/6_1_cts.odb: $(STAMPS)/cts.sum
	$(OPENROAD) -log $(FLOW)/logs/6_1_cts.log flow/cts.tcl

# Global route, then repair on its parasitics
$(FLOW)/6_2_1_groute.odb: $(STAMPS)/grt.sum
	$(OPENROAD) -log $(FLOW)/logs/6_2_1_groute.log flow/grt.tcl

$(FLOW)/6_2_grt.odb: $(STAMPS)/grt_repair.sum
	$(OPENROAD) -log $(FLOW)/logs/6_2_grt.log flow/grt_repair.tcl

$(FLOW)/6_3_route.odb: $(STAMPS)/route.sum
	$(OPENROAD) -log $(FLOW)/logs/6_3_route.log flow/route.tcl

# The detailed route's last markers, cleared as after the ECO; the final
# stage reads this database when FINAL_FROM = route
$(FLOW)/6_3_1_markers.odb: $(STAMPS)/markers.sum
	STAGE_IN=$(FLOW)/6_3_route.odb STAGE_OUT=$@ MARKERS_IN=$(FLOW)/reports/6_3_route_drc.rpt \
	  MARKERS_OUT=$(FLOW)/reports/6_3_1_markers_fix.rpt $(OPENROAD) -log $(FLOW)/logs/6_3_1_markers.log flow/eco_drc.tcl

# Repair with extracted parasitics on the routed database and route again;
# then leakage recovery on the routed wires, and the router's last markers
# routed again. Each extraction is a session of its own, since it drops the
# router's patches from the database in memory.
$(FLOW)/6_4_eco.odb: $(STAMPS)/eco.sum
	STAGE_IN=$(FLOW)/6_3_route.odb $(OPENROAD) -log $(FLOW)/logs/6_3_extract.log flow/extract.tcl
	$(OPENROAD) -log $(FLOW)/logs/6_4_0_eco.log flow/eco.tcl
	bash flow/eco_route.sh $(FLOW)/6_4_0_eco_grt.odb $(FLOW)/6_4_1_eco_route.odb 6_4_eco $(FLOW)/logs/6_4_1_eco_route.log
	STAGE_IN=$(FLOW)/6_4_1_eco_route.odb $(OPENROAD) -log $(FLOW)/logs/6_4_1_extract.log flow/extract.tcl
	$(OPENROAD) -log $(FLOW)/logs/6_4_eco_leakage.log flow/eco_leakage.tcl
	STAGE_IN=$(FLOW)/6_4_1_eco_route.odb STAGE_OUT=$(FLOW)/6_4_2_eco_swap.odb $(OPENROAD) -log $(FLOW)/logs/6_4_keep_wires.log flow/keep_wires.tcl
	$(OPENROAD) -log $(FLOW)/logs/6_4_eco_drc.log flow/eco_drc.tcl

# Fixes on the detailed route (or the ECO's database): clock drivers, repair
# and buffer chains on the extracted parasitics with only the changed nets
# routed globally again (6_5_0_fix_grt.odb); then the detailed route
# (again with more wires taken out while the router stops on a pin without
# an access point), any marker against a supply net cleared as in the ECO,
# and the last setup misses by flavour swaps on the routed wires, held to
# their input: no cell moved or resized, no wire lost
$(FLOW)/6_5_0_fix_grt.odb: $(STAMPS)/fix_repair.sum
	STAGE_IN=$(FIX_INPUT) $(OPENROAD) -log $(FLOW)/logs/6_5_extract_in.log flow/extract.tcl
	STAGE_IN=$(FIX_INPUT) $(OPENROAD) -log $(FLOW)/logs/6_5_0_fix.log flow/eco_fix.tcl

$(FLOW)/6_5_0_fix_route.odb: $(STAMPS)/fix_route.sum
	bash flow/eco_route.sh $(FLOW)/6_5_0_fix_grt.odb $@ 6_5_fix $(FLOW)/logs/6_5_0_fix_route.log

$(FLOW)/6_5_fix.odb: $(STAMPS)/fix.sum
	STAGE_IN=$(FLOW)/6_5_0_fix_route.odb STAGE_OUT=$(FLOW)/6_5_1_fix_drc.odb MARKERS_IN=$(FLOW)/reports/6_5_fix_drc.rpt \
	  MARKERS_OUT=$(FLOW)/reports/6_5_fix_drc_fix.rpt $(OPENROAD) -log $(FLOW)/logs/6_5_fix_drc.log flow/eco_drc.tcl
	STAGE_IN=$(FLOW)/6_5_1_fix_drc.odb $(OPENROAD) -log $(FLOW)/logs/6_5_1_extract.log flow/extract.tcl
	$(OPENROAD) -log $(FLOW)/logs/6_5_swap.log flow/eco_swap.tcl
	STAGE_IN=$(FLOW)/6_5_1_fix_drc.odb STAGE_OUT=$@ $(OPENROAD) -log $(FLOW)/logs/6_5_keep_wires.log flow/keep_wires.tcl

# Final database, netlist and DEF, then the GDS streamed by the flow's KLayout script
$(FLOW)/6_final.odb: $(STAMPS)/final.sum
	STAGE_IN=$(FINAL_INPUT) $(OPENROAD) -log $(FLOW)/logs/6_final.log flow/final.tcl

$(FLOW)/6_final.gds: $(FLOW)/6_final.odb
	@mkdir -p $(ORFS_RESULTS)
	cp $(FLOW)/6_final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# Checks of the placed design
check-floorplan: $(FLOW)/5_place.odb
	$(OPENROAD) -log $(FLOW)/logs/check_floorplan.log scripts/check_floorplan.tcl

check-flow: $(FLOW)/5_place.odb
	for mode in func shift bist; do \
	  CHECK_MODE=$$mode $(OPENROAD) -log $(FLOW)/logs/check_flow_$$mode.log scripts/check_flow.tcl; \
	done

flow-ci: check-floorplan check-floorplan-bad check-flow

# One stage 2 bypass register moved out of its column: the check must fail
# on it, and on that item.
check-floorplan-bad: $(FLOW)/5_place.odb
	CHECK_ODB=$(FLOW)/5_place.odb BAD_ODB=$(FLOW)/checks_bad_column.odb \
	  $(OPENROAD) -log $(FLOW)/logs/check_floorplan_bad_input.log scripts/check_floorplan_bad.tcl
	status=0; CHECK_ODB=$(FLOW)/checks_bad_column.odb $(OPENROAD) -log $(FLOW)/logs/check_floorplan_bad.log \
	  scripts/check_floorplan.tcl > /dev/null 2>&1 || status=$$?; test $$status -eq 1
	grep -E '^FAIL +bypass_stage2 +1 of 577' $(FLOW)/logs/check_floorplan_bad.log
	rm -f $(FLOW)/checks_bad_column.odb
	@echo "check-floorplan-bad: a stage 2 register outside its column fails the check"

clean-flow:
	rm -rf $(FLOW)

# Verification
SIGNOFF_CONFIG := signoff/fulmar_dae.toml
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS = --record writes the whole run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
UNIT_TESTS := datapath aligner cov solver paths periphery

.PHONY: test test-bench test-units test-lanes test-flow-scripts cases signoff early

test: test-bench test-units test-lanes test-flow-scripts

test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/test

test-units:
	@set -e; for unit in $(UNIT_TESTS); do echo "== unit $$unit"; bash tests/unit/$$unit/run.sh; done

test-lanes:
	bash tests/lanes/run.sh

# The fix stage's route driver against a stand-in for openroad
test-flow-scripts:
	bash tests/flow/eco_route_driver.sh

cases:
	python3 tests/cases/gen_cases.py

# The early run reads the stitched database: the scan ports' bounds in func
# and bist cover no path until the chains exist, and the command's
# exceptions audit fails an exception that matches no path.
early: $(FLOW)/5_2_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/5_2_stitch.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Whole sign-off: every stage to GDS, then the command and the project's own
# checks on the final netlist and database side by side, since the
# command's audits at the end of its run leave most cores idle. The IR
# check on the busiest windows waits for the command: its parallel sessions
# (three power runs, then six grid runs) beside the command's timing runs
# used up the machine's 47 GB, and the kernel killed the command (run
# flow_28). Every part runs; the target fails if any of them failed.
FINAL_CHECKS := CHECK_NETLIST=$(FLOW)/6_final.v CHECK_VT_INPUT=$(FLOW)/6_final.odb \
  XPROP_NETLIST=$(FLOW)/6_final.v CLOCK_ODB=$(FLOW)/6_final.odb CLOCK_SPEF=$(FLOW)/6_final.spef \
  CLOCK_REPORT=$(FLOW)/reports/clock_structure_final.rpt
# Threads of each own check while the command runs beside them
OWN_CORES ?= 3
OWN_FINAL := check-clock-gates check-vt-share check-xprop check-xprop-netlist \
  check-scan-shift power-workloads check-sram-enable clock-structure views

signoff: $(FLOW)/6_final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full > build/signoff_full.log 2>&1 & \
	command=$$!; \
	for check in $(OWN_FINAL); do \
	  $(MAKE) --no-print-directory $(FINAL_CHECKS) NUM_CORES=$(OWN_CORES) $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	wait $$command || status=1; \
	$(MAKE) --no-print-directory $(FINAL_CHECKS) check-ir-windows || { echo "own check check-ir-windows failed"; status=1; }; \
	cat build/signoff_full.log; \
	exit $$status

-include make/checks.mk

# Layout picture of a stage's database, cells coloured by unit, committed
# under runs/ (PICTURE_STAGE = 5_place, 6_2_grt or 6_final)
.PHONY: picture
PICTURE_STAGE ?= 6_final
# The sign-off configuration's power sources are the grid stage's bumps.
bump-sources: $(FLOW)/3_pdn.odb
	python3 scripts/bump_sources.py $(FLOW)/reports/3_bumps.rpt signoff/fulmar_dae.toml

picture: $(FLOW)/$(PICTURE_STAGE).odb
	@mkdir -p build/picture
	PICTURE_ODB=$(FLOW)/$(PICTURE_STAGE).odb PICTURE_BOXES=build/picture/boxes_$(PICTURE_STAGE).txt \
	  $(OPENROAD) -log build/picture/boxes_$(PICTURE_STAGE).log scripts/layout_boxes.tcl
	python3 scripts/layout_picture.py build/picture/boxes_$(PICTURE_STAGE).txt runs/layout_$(PICTURE_STAGE).png
-include make/sram_enable.mk
-include make/scan_shift.mk
-include make/power.mk
-include make/ir.mk
-include make/views.mk
