# Top level fecrx

TOP := build/fecrx
TOP_FLOW := flow/fecrx
TOP_THREADS := 8
TOP_OPENROAD := openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# Partition views, written by 'make lane-views'. They are read as they stand
# and not made from here, so that the top never starts a partition build.
# Their content goes into the stage hashes instead of the prerequisites.
TOP_LANE_LEF ?= $(LANE)/fecrx_lane.lef
TOP_LANE_LIB ?= $(LANE)/fecrx_lane_slow.lib
TOP_LANE_CLOCKS ?= $(LANE)/logs/cts.log
TOP_LANE_VIEWS := $(shell cat $(TOP_LANE_LEF) $(TOP_LANE_LIB) 2>/dev/null | sha256sum | cut -c1-16)

TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/fecrx.json"))["files"]))')
TOP_SESSION := $(TOP_FLOW)/setup.tcl
TOP_TIMING := $(TOP_SESSION) $(TOP_FLOW)/func.sdc
TOP_RESULTS := $(TOP)/orfs/results/asap7/fecrx/base

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP)/orfs NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
	FECRX_LANE_LEF=$(abspath $(TOP_LANE_LEF))

# Run one openroad stage of the top, from the project root.
define top_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	FECRX_ROOT=$(CURDIR) FECRX_BUILD=$(CURDIR)/$(TOP) LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
	  LANE_LIB=$(if $(TOP_LANE_LIB),$(abspath $(TOP_LANE_LIB))) LANE_CLOCKS=$(abspath $(TOP_LANE_CLOCKS)) \
	  $(TOP_OPENROAD) $(TOP_FLOW)/$(1).tcl > $(TOP)/logs/$(1).log 2>&1 || { tail -20 $(TOP)/logs/$(1).log; exit 1; }
	grep "^$(2):" $(TOP)/logs/$(1).log
endef

# Synthesis
# The partition is a black box to synthesis, so its views are not hashed here.
$(eval $(call stage_rule,$(TOP)/synth.stamp,designs/fecrx.json $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_hook.tcl,$(ASAP7_DONT_USE)))
$(TOP)/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/logs
	rm -rf $(TOP)/orfs
	$(TOP_ORFS) synth > $(TOP)/logs/synth.log 2>&1 || { tail -20 $(TOP)/logs/synth.log; exit 1; }
	awk '$$3 == "cells" { print "synth: " $$1 " cells, " $$2 " um2"; exit }' $(TOP)/orfs/reports/asap7/fecrx/base/synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# Floorplan, macros, pins and power grid, one database each
$(eval $(call stage_rule,$(TOP)/floorplan.stamp,$(TOP)/synth.v $(TOP_SESSION) $(TOP_FLOW)/floorplan.tcl,$(TOP_LANE_VIEWS)))
$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.stamp
	$(call top_stage,floorplan,floorplan)

$(eval $(call stage_rule,$(TOP)/macros.stamp,$(TOP)/2_1_floorplan.odb $(TOP_SESSION) $(TOP_FLOW)/macros.tcl,$(TOP_LANE_VIEWS)))
$(TOP)/2_2_macros.odb: $(TOP)/macros.stamp
	$(call top_stage,macros,macro)

$(eval $(call stage_rule,$(TOP)/pins.stamp,$(TOP)/2_2_macros.odb $(TOP_SESSION) $(TOP_FLOW)/pins.tcl,$(TOP_LANE_VIEWS)))
$(TOP)/2_3_pins.odb: $(TOP)/pins.stamp
	$(call top_stage,pins,pins)

$(eval $(call stage_rule,$(TOP)/pdn.stamp,$(TOP)/2_3_pins.odb $(TOP_SESSION) $(TOP_FLOW)/pdn.tcl,$(TOP_LANE_VIEWS)))
$(TOP)/2_4_pdn.odb: $(TOP)/pdn.stamp
	$(call top_stage,pdn,pdn)

# Global placement, repair and detailed placement
$(eval $(call stage_rule,$(TOP)/place.stamp,$(TOP)/2_4_pdn.odb $(TOP_TIMING) $(TOP_FLOW)/place.tcl,$(TOP_LANE_VIEWS)))
$(TOP)/3_1_gpl.odb: $(TOP)/place.stamp
	$(call top_stage,place,place)

$(eval $(call stage_rule,$(TOP)/repair.stamp,$(TOP)/3_1_gpl.odb $(TOP_TIMING) $(TOP_FLOW)/repair.tcl,$(TOP_LANE_VIEWS)))
$(TOP)/3_2_repair.odb: $(TOP)/repair.stamp
	$(call top_stage,repair,repair)

$(eval $(call stage_rule,$(TOP)/detail.stamp,$(TOP)/3_2_repair.odb $(TOP_TIMING) $(TOP_FLOW)/detail.tcl,$(TOP_LANE_VIEWS)))
$(TOP)/3_3_placed.odb: $(TOP)/detail.stamp
	$(call top_stage,detail,placed)

# Scan flop swap and the top's own chains, stitched by location
$(eval $(call stage_rule,$(TOP)/scan.stamp,$(TOP)/3_3_placed.odb $(TOP_SESSION) $(TOP_FLOW)/shift.sdc flow/scan_chains.tcl $(TOP_FLOW)/scan.tcl,$(TOP_LANE_VIEWS)))
$(TOP)/4_1_scan.odb: $(TOP)/scan.stamp
	$(call top_stage,scan,scan)

# Clock trees balanced against the partition's own core_clk insertion, then
# setup and hold repair at both corners. The partition's clock report gives
# that insertion and is hashed with the views.
TOP_CORNERS := $(TOP_SESSION) $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/func.sdc $(TOP_FLOW)/slack.tcl
$(eval $(call stage_rule,$(TOP)/cts.stamp,$(TOP)/4_1_scan.odb $(TOP_CORNERS) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_tree.tcl flow/clock_gates.tcl $(LANE_FLOW)/clocks.tcl,$(TOP_LANE_VIEWS) $(shell cat $(TOP_LANE_CLOCKS) $(TOP_LANE_LIB:_slow.lib=_fast.lib) 2>/dev/null | sha256sum | cut -c1-16)))
$(TOP)/4_3_cts.odb: $(TOP)/cts.stamp
	$(call top_stage,cts,\(clocks\|timing\))

# Hold repair in scan shift
$(eval $(call stage_rule,$(TOP)/shift.stamp,$(TOP)/4_3_cts.odb $(TOP_CORNERS) $(TOP_FLOW)/shift.sdc $(TOP_FLOW)/shift_repair.tcl,$(TOP_LANE_VIEWS)))
$(TOP)/4_4_shift.odb: $(TOP)/shift.stamp
	$(call top_stage,shift_repair,timing)

# Global route with no overflow, then repair on the routed wires
$(eval $(call stage_rule,$(TOP)/grt.stamp,$(TOP)/4_4_shift.odb $(TOP_CORNERS) $(TOP_FLOW)/grt.tcl,$(TOP_LANE_VIEWS)))
$(TOP)/5_1_grt.odb: $(TOP)/grt.stamp
	$(call top_stage,grt,\(route\|timing\))

# Detailed route
$(eval $(call stage_rule,$(TOP)/droute.stamp,$(TOP)/5_1_grt.odb $(TOP_SESSION) $(TOP_FLOW)/droute.tcl,$(TOP_LANE_VIEWS)))
$(TOP)/5_2_route.odb: $(TOP)/droute.stamp
	$(call top_stage,droute,route)

# Filler, the final database and the merged GDS. The partition's GDS is
# merged when it exists, and its cell stays an empty box otherwise.
TOP_LANE_GDS ?= $(LANE)/eco.gds
$(eval $(call stage_rule,$(TOP)/final.stamp,$(TOP)/5_2_route.odb $(TOP_SESSION) $(TOP_FLOW)/final.tcl $(TOP_FLOW)/merge.sh flow/gds_paths.py,$(TOP_LANE_VIEWS) $(shell cat $(TOP_LANE_GDS) 2>/dev/null | sha256sum | cut -c1-16)))
$(TOP)/final.gds: $(TOP)/final.stamp
	$(call top_stage,final,final)
	$(TOP_FLOW)/merge.sh $(TOP) final $(abspath $(TOP_LANE_LEF)) $(abspath $(TOP_LANE_GDS)) > $(TOP)/logs/merge.log 2>&1 \
	  || { tail -20 $(TOP)/logs/merge.log; exit 1; }
	grep "^merge:\|ERROR" $(TOP)/logs/merge.log

# Timing ECO on the extracted routed top, by threshold swaps that leave every
# cell and wire in place, then delay buffers on the hold paths that no swap
# mends, with their nets routed again, then V1 cuts that the router left
# too near a cell's own cut routed again, then its GDS
$(eval $(call stage_rule,$(TOP)/eco.stamp,$(TOP)/final.gds $(TOP_CORNERS) $(TOP_FLOW)/shift.sdc $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_hold.tcl $(TOP_FLOW)/eco_cut.py flow/legalise.tcl $(TOP_FLOW)/merge.sh flow/gds_paths.py,$(TOP_LANE_VIEWS) $(shell cat $(TOP_LANE_GDS) 2>/dev/null | sha256sum | cut -c1-16)))
$(TOP)/eco.gds: $(TOP)/eco.stamp
	@mkdir -p $(TOP)/logs
	for mode in extract func shift; do \
	  ECO_MODE=$$mode FECRX_ROOT=$(CURDIR) FECRX_BUILD=$(CURDIR)/$(TOP) LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
	    LANE_LIB=$(abspath $(TOP_LANE_LIB)) LANE_CLOCKS=$(abspath $(TOP_LANE_CLOCKS)) \
	    $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP)/logs/eco_$$mode.log 2>&1 \
	    || { tail -20 $(TOP)/logs/eco_$$mode.log; exit 1; }; \
	  grep "^\(eco\|timing\):" $(TOP)/logs/eco_$$mode.log; \
	done
	rm -f $(TOP)/eco/hold_access_nets.txt
	for session in 1 2 3; do \
	  status=0; \
	  ECO_SESSION=$$session FECRX_ROOT=$(CURDIR) FECRX_BUILD=$(CURDIR)/$(TOP) LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
	    LANE_LIB=$(abspath $(TOP_LANE_LIB)) LANE_CLOCKS=$(abspath $(TOP_LANE_CLOCKS)) \
	    $(TOP_OPENROAD) $(TOP_FLOW)/eco_hold.tcl > $(TOP)/logs/eco_hold_$$session.log 2>&1 || status=$$?; \
	  grep "^eco:" $(TOP)/logs/eco_hold_$$session.log; \
	  test $$status -eq 3 || break; \
	done; \
	test $$status -eq 0 || { tail -20 $(TOP)/logs/eco_hold_$$session.log; exit 1; }
	$(TOP_OPENROAD) -python $(TOP_FLOW)/eco_cut.py $(CURDIR)/$(TOP) > $(TOP)/logs/eco_cut.log 2>&1 \
	  || { tail -20 $(TOP)/logs/eco_cut.log; exit 1; }
	grep "^eco:" $(TOP)/logs/eco_cut.log
	$(TOP_FLOW)/merge.sh $(TOP) eco $(abspath $(TOP_LANE_LEF)) $(abspath $(TOP_LANE_GDS)) > $(TOP)/logs/merge_eco.log 2>&1 \
	  || { tail -20 $(TOP)/logs/merge_eco.log; exit 1; }
	grep "^merge:\|ERROR" $(TOP)/logs/merge_eco.log

# Hand-off views of the top: a timing model for each corner, each in a
# session of its own, and the abstract, netlist and parasitics
$(eval $(call stage_rule,$(TOP)/views.stamp,$(TOP)/eco.gds $(TOP_SESSION) $(TOP_FLOW)/func.sdc $(TOP_FLOW)/views.tcl,$(TOP_LANE_VIEWS)))
$(TOP)/views/fecrx.lef: $(TOP)/views.stamp
	@mkdir -p $(TOP)/logs
	for corner in fast typ slow; do \
	  TOP_CORNER=$$corner FECRX_ROOT=$(CURDIR) FECRX_BUILD=$(CURDIR)/$(TOP) LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
	    LANE_LIB=$(abspath $(TOP_LANE_LIB)) LANE_CLOCKS=$(abspath $(TOP_LANE_CLOCKS)) \
	    $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl > $(TOP)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP)/logs/views_$$corner.log; exit 1; }; \
	  grep "^views:" $(TOP)/logs/views_$$corner.log; \
	done

# Picture of the routed top
runs/fecrx_route.png: $(TOP)/eco.gds $(TOP_FLOW)/route_image.py
	$(PYTHON_EXE) $(TOP_FLOW)/route_image.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@

# Picture of the routed top with every logic cell, the partitions' own cells
# taken from their layout
runs/fecrx_cells.png: $(TOP)/eco.gds $(TOP_FLOW)/cells_image.py $(TOP_FLOW)/picture.py
	cd $(TOP_FLOW) && $(PYTHON_EXE) cells_image.py $(abspath $<) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(abspath $@)

# Picture of the placed top
runs/fecrx_place.png: $(TOP)/3_3_placed.odb $(TOP_FLOW)/image.py
	$(PYTHON_EXE) $(TOP_FLOW)/image.py $(TOP)/reports/placed_boxes.tsv $@

# Pin plan of the top, from its abstract and the placed partitions and SRAMs
doc/fecrx_pins.png: $(TOP)/views/fecrx.lef $(TOP)/eco.gds $(TOP_FLOW)/pin_image.py
	$(PYTHON_EXE) $(TOP_FLOW)/pin_image.py $(TOP)/views/fecrx.lef $(TOP)/eco.def $(TOP_LANE_LEF) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $@

.PHONY: top-synth top-floorplan top-pdn top-place top-image top-early top-scan top-cts top-shift top-route top-final top-eco top-views top-route-image top-pin-image top-cells-image
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/2_3_pins.odb
top-pdn: $(TOP)/2_4_pdn.odb
top-place: $(TOP)/3_3_placed.odb
top-scan: $(TOP)/4_1_scan.odb
top-cts: $(TOP)/4_3_cts.odb
top-shift: $(TOP)/4_4_shift.odb
top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/final.gds
top-eco: $(TOP)/eco.gds
top-views: $(TOP)/views/fecrx.lef
top-route-image: runs/fecrx_route.png
top-image: runs/fecrx_place.png
top-pin-image: doc/fecrx_pins.png
top-cells-image: runs/fecrx_cells.png

# Constraints and taps of the placed top, judged by signoff
top-early: $(TOP)/3_3_placed.odb
	signoff run signoff/fecrx.toml --early $< --out build/signoff_early_top -j $(TOP_THREADS)

# CI: the top's constraints on its synthesized netlist, and its floorplan
# through the power grid for the floorplan check
.PHONY: ci-top
ci-top: $(TOP)/synth.v $(TOP)/2_4_pdn.odb
	signoff run signoff/fecrx.toml --early $(TOP)/synth.v --out build/signoff_early_top_ci -j $(TOP_THREADS)
