# Milkwort-FECRX build

# A stage reruns when the content of its inputs changes, not their dates. $(call stage_rule,STAMP,FILES,SETTINGS)
# rewrites STAMP (and makes a logs folder beside it) only when the hash of FILES and SETTINGS changes, and a stage
# target depends on its STAMP alone. flow/fecrx.mk reuses stage_rule, FLOW_HOME, THREADS, OPENROAD and PYTHON_EXE.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

export FLOW_HOME ?= /opt/orfs/flow
THREADS := 6
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
PYTHON ?= python3
PYTHON_EXE ?= python3

define stage_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)/logs
	@hash=$$$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-16 ); \
	if [ "$$$$(cat $$@ 2>/dev/null)" != "$$$$hash" ]; then echo $$$$hash > $$@; echo "stamp: $$@ changed"; fi
endef

.PHONY: all
all: lane-place

# Lane partition
LANE := build/fecrx_lane
LANE_FLOW := flow/fecrx_lane
LANE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/fecrx_lane.json"))["files"]))')
LANE_SESSION := $(LANE_FLOW)/setup.tcl $(LANE_FLOW)/checks.tcl $(LANE_FLOW)/func.sdc

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 is barred because it has no scan twin.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(LANE_FLOW)/config.mk \
	WORK_HOME=$(CURDIR)/$(LANE)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(ASAP7_DONT_USE)'

# Synthesis
$(eval $(call stage_rule,$(LANE)/synth.stamp,$(LANE_RTL) $(LANE_FLOW)/config.mk,$(ASAP7_DONT_USE)))
$(LANE)/synth.v: $(LANE)/synth.stamp
	rm -rf $(LANE)/orfs
	$(LANE_ORFS) synth > $(LANE)/logs/synth.log 2>&1 || { tail -20 $(LANE)/logs/synth.log; exit 1; }
	awk '$$3 == "cells" { print "synth: " $$1 " cells, " $$2 " um2"; exit }' $(LANE)/orfs/reports/asap7/fecrx_lane/base/synth_stat.txt
	cp $(LANE)/orfs/results/asap7/fecrx_lane/base/1_2_yosys.v $@

# Scan flop swap
$(eval $(call stage_rule,$(LANE)/scan.stamp,$(LANE)/synth.v $(LANE_FLOW)/setup.tcl flow/scan_chains.tcl $(LANE_FLOW)/scan_swap.tcl))
$(LANE)/scan.odb: $(LANE)/scan.stamp
	$(OPENROAD) $(LANE_FLOW)/scan_swap.tcl > $(LANE)/logs/scan.log 2>&1 || { tail -20 $(LANE)/logs/scan.log; exit 1; }
	grep "^scan:" $(LANE)/logs/scan.log

# Floorplan, pins, taps and power grid
LANE_FLOORPLAN := $(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/pins.tcl $(LANE_FLOW)/pdn.tcl
$(eval $(call stage_rule,$(LANE)/floorplan.stamp,$(LANE)/scan.odb $(LANE_SESSION) $(LANE_FLOORPLAN)))
$(LANE)/floorplan.odb: $(LANE)/floorplan.stamp
	$(OPENROAD) $(LANE_FLOW)/floorplan.tcl > $(LANE)/logs/floorplan.log 2>&1 || { tail -20 $(LANE)/logs/floorplan.log; exit 1; }
	grep "^floorplan:\|^pins:\|^pdn:\|^check:" $(LANE)/logs/floorplan.log

# Global placement
$(eval $(call stage_rule,$(LANE)/place_global.stamp,$(LANE)/floorplan.odb $(LANE_SESSION) $(LANE_FLOW)/place_global.tcl))
$(LANE)/place_global.odb: $(LANE)/place_global.stamp
	$(OPENROAD) $(LANE_FLOW)/place_global.tcl > $(LANE)/logs/place_global.log 2>&1 || { tail -20 $(LANE)/logs/place_global.log; exit 1; }
	grep "^check:\|^timing:" $(LANE)/logs/place_global.log

# Port buffers and timing repair
$(eval $(call stage_rule,$(LANE)/place_repair.stamp,$(LANE)/place_global.odb $(LANE_SESSION) $(LANE_FLOW)/place_repair.tcl))
$(LANE)/place_repair.odb: $(LANE)/place_repair.stamp
	$(OPENROAD) $(LANE_FLOW)/place_repair.tcl > $(LANE)/logs/place_repair.log 2>&1 || { tail -20 $(LANE)/logs/place_repair.log; exit 1; }
	grep "^check:\|^timing:" $(LANE)/logs/place_repair.log

# Detailed placement and placed reports
$(eval $(call stage_rule,$(LANE)/place_detail.stamp,$(LANE)/place_repair.odb $(LANE_SESSION) $(LANE_FLOW)/place_detail.tcl))
$(LANE)/place_detail.odb: $(LANE)/place_detail.stamp
	$(OPENROAD) $(LANE_FLOW)/place_detail.tcl > $(LANE)/logs/place_detail.log 2>&1 || { tail -20 $(LANE)/logs/place_detail.log; exit 1; }
	grep "^check:\|^timing:\|^size:" $(LANE)/logs/place_detail.log

# Picture of the placed partition
$(eval $(call stage_rule,$(LANE)/image.stamp,$(LANE)/place_detail.odb $(LANE_FLOW)/image.tcl $(LANE_FLOW)/image.py))
runs/fecrx_lane_place.png: $(LANE)/image.stamp
	$(OPENROAD) $(LANE_FLOW)/image.tcl > $(LANE)/logs/image.log 2>&1 || { tail -20 $(LANE)/logs/image.log; exit 1; }
	$(PYTHON_EXE) $(LANE_FLOW)/image.py $(LANE)/place_detail_cells.txt $@

# Scan chains stitched by location, with the scan enable and ports repaired in shift
$(eval $(call stage_rule,$(LANE)/scan_stitch.stamp,$(LANE)/place_detail.odb $(LANE_SESSION) $(LANE_FLOW)/shift.sdc flow/scan_chains.tcl $(LANE_FLOW)/scan_stitch.tcl))
$(LANE)/scan_stitch.odb: $(LANE)/scan_stitch.stamp
	$(OPENROAD) $(LANE_FLOW)/scan_stitch.tcl > $(LANE)/logs/scan_stitch.log 2>&1 || { tail -20 $(LANE)/logs/scan_stitch.log; exit 1; }
	grep "^scan:\|^check:" $(LANE)/logs/scan_stitch.log

# Clock trees, then setup and hold repair at both corners
$(eval $(call stage_rule,$(LANE)/cts.stamp,$(LANE)/scan_stitch.odb $(LANE_SESSION) $(LANE_FLOW)/clocks.tcl $(LANE_FLOW)/cts.tcl))
$(LANE)/cts.odb: $(LANE)/cts.stamp
	$(OPENROAD) $(LANE_FLOW)/cts.tcl > $(LANE)/logs/cts.log 2>&1 || { tail -20 $(LANE)/logs/cts.log; exit 1; }
	grep "^clocks:\|^check:\|^timing:" $(LANE)/logs/cts.log

# Hold repair in scan shift
$(eval $(call stage_rule,$(LANE)/shift_repair.stamp,$(LANE)/cts.odb $(LANE_SESSION) $(LANE_FLOW)/shift.sdc $(LANE_FLOW)/shift_repair.tcl))
$(LANE)/shift_repair.odb: $(LANE)/shift_repair.stamp
	$(OPENROAD) $(LANE_FLOW)/shift_repair.tcl > $(LANE)/logs/shift_repair.log 2>&1 || { tail -20 $(LANE)/logs/shift_repair.log; exit 1; }
	grep "^check:\|^timing:" $(LANE)/logs/shift_repair.log

# Capture window: delay cells sized pin by pin on the lane data pins
$(eval $(call stage_rule,$(LANE)/capture_repair.stamp,$(LANE)/shift_repair.odb $(LANE_SESSION) $(LANE_FLOW)/capture_repair.tcl))
$(LANE)/capture_repair.odb: $(LANE)/capture_repair.stamp
	$(OPENROAD) $(LANE_FLOW)/capture_repair.tcl > $(LANE)/logs/capture_repair.log 2>&1 || { tail -20 $(LANE)/logs/capture_repair.log; exit 1; }
	grep "^capture:\|^check:\|^timing:" $(LANE)/logs/capture_repair.log

# Global routing, judged before the detailed router starts
$(eval $(call stage_rule,$(LANE)/route_global.stamp,$(LANE)/capture_repair.odb $(LANE_SESSION) $(LANE_FLOW)/route_global.tcl))
$(LANE)/route_global.odb: $(LANE)/route_global.stamp
	$(OPENROAD) $(LANE_FLOW)/route_global.tcl > $(LANE)/logs/route_global.log 2>&1 || { tail -20 $(LANE)/logs/route_global.log; exit 1; }
	grep "^route:\|^check:\|^timing:" $(LANE)/logs/route_global.log

# Detailed routing to zero violations
$(eval $(call stage_rule,$(LANE)/route.stamp,$(LANE)/route_global.odb $(LANE_SESSION) $(LANE_FLOW)/route_detail.tcl))
$(LANE)/route.odb: $(LANE)/route.stamp
	$(OPENROAD) $(LANE_FLOW)/route_detail.tcl > $(LANE)/logs/route_detail.log 2>&1 || { tail -20 $(LANE)/logs/route_detail.log; exit 1; }
	grep "^route:\|^check:" $(LANE)/logs/route_detail.log

# Filler, antenna check, final database, netlist and parasitics
$(eval $(call stage_rule,$(LANE)/final.stamp,$(LANE)/route.odb $(LANE_SESSION) $(LANE_FLOW)/final.tcl))
$(LANE)/final.odb: $(LANE)/final.stamp
	$(OPENROAD) $(LANE_FLOW)/final.tcl > $(LANE)/logs/final.log 2>&1 || { tail -20 $(LANE)/logs/final.log; exit 1; }
	grep "^final:\|^check:" $(LANE)/logs/final.log

# ECO on the routed partition. The hold pins of both modes are listed first,
# each mode in a session of its own.
LANE_ECO_INPUTS := $(LANE)/final.odb $(LANE)/final.spef $(LANE_SESSION) $(LANE_FLOW)/shift.sdc \
  $(LANE_FLOW)/eco_hold.tcl $(LANE_FLOW)/eco.tcl flow/legalise.tcl
$(eval $(call stage_rule,$(LANE)/eco.stamp,$(LANE_ECO_INPUTS)))
$(LANE)/eco.odb: $(LANE)/eco.stamp
	for mode in func shift; do \
	  LANE_MODE=$$mode $(OPENROAD) $(LANE_FLOW)/eco_hold.tcl > $(LANE)/logs/eco_hold_$$mode.log 2>&1 \
	    || { tail -20 $(LANE)/logs/eco_hold_$$mode.log; exit 1; }; \
	  grep "^eco:" $(LANE)/logs/eco_hold_$$mode.log; \
	done
	$(OPENROAD) $(LANE_FLOW)/eco.tcl > $(LANE)/logs/eco.log 2>&1 || { tail -20 $(LANE)/logs/eco.log; exit 1; }
	grep "^eco:\|^check:\|^timing:" $(LANE)/logs/eco.log

# Timing, slew, insertion and skew after the ECO in both modes
$(eval $(call stage_rule,$(LANE)/eco_report.stamp,$(LANE)/eco.odb $(LANE_SESSION) $(LANE_FLOW)/shift.sdc $(LANE_FLOW)/clocks.tcl $(LANE_FLOW)/eco_report.tcl))
$(LANE)/reports/eco.txt: $(LANE)/eco_report.stamp
	for mode in func shift; do \
	  LANE_MODE=$$mode $(OPENROAD) $(LANE_FLOW)/eco_report.tcl > $(LANE)/logs/eco_report_$$mode.log 2>&1 \
	    || { tail -20 $(LANE)/logs/eco_report_$$mode.log; exit 1; }; \
	done
	grep -h "^eco:\|^clocks:" $(LANE)/logs/eco_report_func.log $(LANE)/logs/eco_report_shift.log | tee $@

# Timing, insertion and skew of the routed partition in both modes
$(eval $(call stage_rule,$(LANE)/report.stamp,$(LANE)/final.odb $(LANE_SESSION) $(LANE_FLOW)/shift.sdc $(LANE_FLOW)/clocks.tcl $(LANE_FLOW)/report.tcl))
$(LANE)/reports/final.txt: $(LANE)/report.stamp
	for mode in func shift; do \
	  LANE_MODE=$$mode $(OPENROAD) $(LANE_FLOW)/report.tcl > $(LANE)/logs/report_$$mode.log 2>&1 \
	    || { tail -20 $(LANE)/logs/report_$$mode.log; exit 1; }; \
	done
	grep -h "^report:\|^clocks:" $(LANE)/logs/report_func.log $(LANE)/logs/report_shift.log | tee $@

# GDS, merged by KLayout from the DEF with the kit's cell GDS and layer map.
# The technology file's LEF paths count from the DEF's folder.
ASAP7 := $(FLOW_HOME)/platforms/asap7
LANE_GDS_CELLS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define lane_gds
	mkdir -p $(LANE)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(LANE)/gds/klayout.lyt --reference-dir $(LANE) \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
	klayout -zz -rd design_name=fecrx_lane -rd in_def=$(LANE)/$(1).def -rd in_files="$(LANE_GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(LANE)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE)/logs/gds_$(1).log 2>&1 || { tail -20 $(LANE)/logs/gds_$(1).log; exit 1; }
	! grep -i "error" $(LANE)/logs/gds_$(1).log
	$(PYTHON_EXE) flow/gds_paths.py $@ fecrx_lane
	ls -l $@
endef
$(eval $(call stage_rule,$(LANE)/gds.stamp,$(LANE)/final.odb flow/gds_paths.py))
$(LANE)/final.gds: $(LANE)/gds.stamp
	$(call lane_gds,final)

$(eval $(call stage_rule,$(LANE)/eco_gds.stamp,$(LANE)/eco.odb flow/gds_paths.py))
$(LANE)/eco.gds: $(LANE)/eco_gds.stamp
	$(call lane_gds,eco)

# Picture of the routed partition, after the ECO once it has run
LANE_ROUTED := $(if $(wildcard $(LANE)/eco.odb),eco,final)
$(eval $(call stage_rule,$(LANE)/route_image.stamp,$(LANE)/$(LANE_ROUTED).gds $(LANE_FLOW)/route_image.py))
runs/fecrx_lane_route.png: $(LANE)/route_image.stamp
	klayout -zz -rd gds=$(LANE)/$(LANE_ROUTED).gds -rd png=$@ -r $(LANE_FLOW)/route_image.py

# Scan shift through every chain of the final netlist, then through a copy
# with one chain broken, which must fail
.PHONY: lane-scan-sim
LANE_SCAN_SIM := scripts/scan_shift.sh --level lane --out $(LANE)/scan_sim --report $(LANE)/reports/scan_chains.txt
lane-scan-sim: $(LANE)/final.odb
	$(LANE_SCAN_SIM) $(LANE)/final.v
	if $(LANE_SCAN_SIM) --break $(LANE)/final.v; then \
	  echo "scan shift: the broken chain passed"; exit 1; fi
	echo "scan shift: the broken chain failed as it must"

# Abstract and timing views for the top, from the newest database. Each corner
# is written in a session of its own, the abstract in the slow one. make
# names the newest stage when it starts, so a make that builds a stage and
# then the views would write them from the older stage: the recipe fails if
# a newer stage is there by then.
LANE_STAGES := place_detail scan_stitch cts shift_repair capture_repair route final eco
LANE_VIEW_STAGE := $(lastword place_detail $(foreach stage,$(LANE_STAGES),$(if $(wildcard $(LANE)/$(stage).odb),$(stage))))
LANE_VIEW_INPUTS := $(LANE)/$(LANE_VIEW_STAGE).odb $(if $(filter final eco,$(LANE_VIEW_STAGE)),$(LANE)/$(LANE_VIEW_STAGE).spef)
$(eval $(call stage_rule,$(LANE)/views.stamp,$(LANE_VIEW_INPUTS) $(LANE_FLOW)/views.tcl $(LANE_FLOW)/checks.tcl $(LANE_FLOW)/func.sdc $(LANE_FLOW)/shift.sdc $(LANE_FLOW)/merge_views.py $(LANE_FLOW)/abstract_band.py,$(LANE_VIEW_STAGE)))
$(LANE)/fecrx_lane.lef: $(LANE)/views.stamp
	newest=place_detail; for stage in $(LANE_STAGES); do [ ! -f $(LANE)/$$stage.odb ] || newest=$$stage; done; \
	[ "$$newest" = "$(LANE_VIEW_STAGE)" ] || { echo "views: make started with $(LANE_VIEW_STAGE) as the newest stage," \
	  "and $$newest is newest now; run make lane-views in a make of its own"; exit 1; }
	for corner in fast typ slow; do \
	  for mode in func shift; do \
	    LANE_CORNER=$$corner LANE_MODE=$$mode LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) $(OPENROAD) $(LANE_FLOW)/views.tcl \
	      > $(LANE)/logs/views_$${corner}_$$mode.log 2>&1 || { tail -20 $(LANE)/logs/views_$${corner}_$$mode.log; exit 1; }; \
	    grep "^views:" $(LANE)/logs/views_$${corner}_$$mode.log; \
	  done; \
	  $(PYTHON) $(LANE_FLOW)/merge_views.py $(LANE)/views/fecrx_lane_$${corner}_func.lib \
	    $(LANE)/views/fecrx_lane_$${corner}_shift.lib $(LANE)/fecrx_lane_$$corner.lib || exit 1; \
	done
	$(PYTHON) $(LANE_FLOW)/abstract_band.py $(LANE)/views/fecrx_lane_blocked.lef $(LANE)/views/fecrx_lane_drawn.lef $@

.PHONY: lane-synth lane-scan lane-floorplan lane-place-global lane-place-repair lane-place lane-image lane-scan-stitch lane-cts lane-shift-repair lane-capture-repair lane-route-global lane-route lane-final lane-eco lane-views lane-early ci-lane
lane-synth: $(LANE)/synth.v
lane-scan: $(LANE)/scan.odb
lane-floorplan: $(LANE)/floorplan.odb
lane-place-global: $(LANE)/place_global.odb
lane-place-repair: $(LANE)/place_repair.odb
lane-place: $(LANE)/place_detail.odb
lane-image: runs/fecrx_lane_place.png
lane-scan-stitch: $(LANE)/scan_stitch.odb
lane-cts: $(LANE)/cts.odb
lane-shift-repair: $(LANE)/shift_repair.odb
lane-capture-repair: $(LANE)/capture_repair.odb
lane-route-global: $(LANE)/route_global.odb
lane-route: $(LANE)/route.odb
lane-final: $(LANE)/final.odb $(LANE)/final.gds $(LANE)/reports/final.txt runs/fecrx_lane_route.png
lane-eco: $(LANE)/eco.odb $(LANE)/eco.gds $(LANE)/reports/eco.txt runs/fecrx_lane_route.png
lane-views: $(LANE)/fecrx_lane.lef $(LANE)/model/fecrx_lane.lef

# Copies of the abstract and timing models, each under a comment that names
# its target. make lane-model commits them, and signoff compares the two.
LANE_MODEL := views/fecrx_lane
$(LANE)/model/fecrx_lane.lef: $(LANE)/fecrx_lane.lef
	@mkdir -p $(@D)
	for corner in slow typ fast; do \
	  { echo "/* fecrx_lane timing model, $$corner corner, written by make lane-views */"; \
	    cat $(LANE)/fecrx_lane_$$corner.lib; } > $(@D)/fecrx_lane_$$corner.lib; \
	done
	{ echo "# fecrx_lane abstract, written by make lane-views"; cat $<; } > $@

.PHONY: lane-model
lane-model: $(LANE)/model/fecrx_lane.lef
	@mkdir -p $(LANE_MODEL)
	cp $(LANE)/model/fecrx_lane.lef $(LANE)/model/fecrx_lane_*.lib $(LANE_MODEL)/
	sha256sum $(LANE_MODEL)/*

# Constraints and taps of the placed partition, judged by signoff
lane-early: $(LANE)/place_detail.odb
	signoff run signoff/fecrx_lane.toml --early $< --out build/signoff_early_lane -j $(THREADS)

# CI: the flow through global placement fails on an unconstrained endpoint, an
# SDC object that matches nothing, an illegal placement or an open supply, and
# signoff then judges the constraints and taps of that placement
ci-lane: $(LANE)/place_global.odb
	signoff run signoff/fecrx_lane.toml --early $< --out build/signoff_early_lane_ci -j $(THREADS)

# Top level
-include flow/fecrx.mk

# Cells and area of each unit at both levels, from a synthesis that keeps every
# module, set against the flat synthesis of each level
.PHONY: unit-cost
unit-cost:
	rm -rf build/unit_cost
	$(PYTHON) scripts/unit_cost.py --flow-home $(FLOW_HOME) --dont-use '$(ASAP7_DONT_USE)' --out build/unit_cost

# Continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

-include flow/signoff.mk

-include flow/handoff.mk
