# Sign-off and own checks

OWN := build/own
OWN_THREADS := 2
OWN_OPENROAD := openroad -no_init -no_splash -threads $(OWN_THREADS) -exit
SIGNOFF_LANE_OUT := build/signoff/fecrx_lane
SIGNOFF_TOP_OUT := build/signoff/fecrx

# Four-state reset simulation of the RTL top
.PHONY: xcheck
xcheck:
	scripts/x_after_reset.sh --out $(OWN)/xcheck

# Flat timing, capture report, clock insertion and SLVT share on the signed-off
# netlists and parasitics. Each corner and mode runs in a session of its own.
OWN_STA := sta -no_init -no_splash -threads $(OWN_THREADS) -exit

# One flat session in a shell loop: $(call flat_session,CORNER,MODE,FOLDER)
flat_session = OWN_CORNER=$(1) OWN_MODE=$(2) OWN_REPORTS=$(3) OWN_LANE_OUT=$(SIGNOFF_LANE_OUT) \
  OWN_TOP_OUT=$(SIGNOFF_TOP_OUT) $(OWN_STA) scripts/flat_timing.tcl > $(3)/flat_$(2)_$(1).log 2>&1

.PHONY: own-timing
own-timing:
	@mkdir -p $(OWN)
	@status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    $(call flat_session,$${corner},$${mode},$(OWN)) || status=1; \
	    grep "^flat:" $(OWN)/flat_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	$(PYTHON) scripts/capture_report.py $(OWN) | grep "^capture:" || status=1; \
	exit $$status

# Capture report of each lane and placement at SS and FF, written as a
# document that names the run: make capture-report RUN=NAME. Each session's
# own verdict also counts core_clk, so only the capture rows are judged here.
# Old summaries are removed first, so that a session that stops leaves its
# rows missing, which fails the report.
CAPTURE := $(OWN)/capture
CAPTURE_RST ?= doc/capture_report.rst
.PHONY: capture-report
capture-report:
	@mkdir -p $(CAPTURE)
	rm -f $(CAPTURE)/flat_func_*.txt
	for corner in slow fast; do \
	  $(call flat_session,$${corner},func,$(CAPTURE)) || true; \
	  grep "^flat:" $(CAPTURE)/flat_func_$$corner.log || true; \
	done
	$(PYTHON) scripts/capture_report.py $(CAPTURE) --rst $(CAPTURE_RST) --run '$(RUN)'

.PHONY: own-slvt
own-slvt:
	@mkdir -p $(OWN)
	OWN_LANE_OUT=$(SIGNOFF_LANE_OUT) OWN_TOP_OUT=$(SIGNOFF_TOP_OUT) \
	  $(OWN_STA) scripts/slvt_share.tcl > $(OWN)/slvt_share.log 2>&1 || { grep "^slvt:" $(OWN)/slvt_share.log; exit 1; }
	grep "^slvt:" $(OWN)/slvt_share.log

# Scan shift through every chain of both final netlists. The partition's four
# chains run on its own netlist. The top's chains 16 to 19 run on the top
# netlist with empty partitions. All 20 chains then run from the block's ports
# on the top netlist with the partition netlist in each partition, and once
# more with a partition's scan input wired to the wrong net at the top, which
# must fail on that chain's mismatches. Every run goes ahead even when one fails.
OWN_BLOCK_SCAN = scripts/scan_shift.sh --level block --lane $(SIGNOFF_LANE_OUT)/layout/final.v \
  --report $(TOP)/reports/scan_chains.txt --lane-report $(LANE)/reports/scan_chains.txt
.PHONY: own-scan
own-scan:
	@mkdir -p $(OWN)
	@status=0; \
	scripts/scan_shift.sh --level lane --out $(OWN)/scan_lane --report $(LANE)/reports/scan_chains.txt \
	  $(SIGNOFF_LANE_OUT)/layout/final.v || status=1; \
	scripts/scan_shift.sh --level top --out $(OWN)/scan_top --lef $(TOP_LANE_LEF) --report $(TOP)/reports/scan_chains.txt \
	  $(SIGNOFF_TOP_OUT)/layout/final.v || status=1; \
	$(OWN_BLOCK_SCAN) --out $(OWN)/scan_block $(SIGNOFF_TOP_OUT)/layout/final.v || status=1; \
	$(OWN_BLOCK_SCAN) --out $(OWN)/scan_block_broken --break $(SIGNOFF_TOP_OUT)/layout/final.v \
	  | tee $(OWN)/scan_block_broken.log || true; \
	if grep -q "^scan shift: FAIL" $(OWN)/scan_block_broken.log && \
	  grep -Eq "^scan shift: chain 0, [0-9]+ bits compared, [1-9][0-9]* mismatches$$" $(OWN)/scan_block_broken.log; then \
	  echo "own-scan: the broken chain failed as it must"; \
	else echo "own-scan: the broken chain did not fail on its mismatches"; status=1; fi; \
	[ $$status -eq 0 ] && echo "own-scan: PASS" || { echo "own-scan: FAIL"; exit 1; }

# Every n-well of the top's GDS, partitions included, reaches a tap of either
# tap cell. Sign-off's well check at the top also tells the tap cells apart,
# and failed while the partitions used TAPCELL_ASAP7_75t_L.
.PHONY: own-wells
own-wells:
	$(PYTHON_EXE) scripts/well_taps.py $(TOP)/eco.gds

# Outline, pins and channels of the final databases. The partition's
# utilization is judged at its floorplan and reported after the ECO.
.PHONY: own-floorplan
own-floorplan:
	@status=0; \
	FLOORPLAN_LEVEL=lane FLOORPLAN_DB=$(LANE)/eco.odb FLOORPLAN_SIZED_DB=$(LANE)/floorplan.odb \
	  $(OWN_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	FLOORPLAN_LEVEL=top FLOORPLAN_DB=$(TOP)/eco.odb $(OWN_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Every own check runs, and the target fails at the end if one failed
.PHONY: own-checks
own-checks:
	@status=0; \
	for check in xcheck own-scan own-timing own-slvt own-floorplan own-wells; do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "own-checks: $$check FAILED"; }; \
	done; \
	[ $$status -eq 0 ] && echo "own-checks: PASS" || { echo "own-checks: FAIL"; exit 1; }

# Power by group and by kind of cell from both sign-off runs, as a table to
# paste with POWER_TABLE_FLAGS=--markdown or --rst
POWER_TABLE_FLAGS ?=
.PHONY: power-table
power-table:
	$(PYTHON) scripts/power_table.py $(SIGNOFF_LANE_OUT) $(SIGNOFF_TOP_OUT) $(POWER_TABLE_FLAGS)

# Full sign-off from a clean checkout. Each step is a make of its own,
# because make reads the partition's newest stage and the hashes of its
# views when it starts. The partition's sign-off runs while the top is
# built. Both sign-off runs and the own checks run even when one of them
# fails, so that a single run shows every miss. SIGNOFF_FLAGS passes a flag
# such as --record to both sign-off runs.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	@mkdir -p $(OWN)
	$(MAKE) --no-print-directory lane-eco
	$(MAKE) --no-print-directory lane-views
	@status=0; \
	signoff run signoff/fecrx_lane.toml --out $(SIGNOFF_LANE_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) > $(OWN)/signoff_lane.log 2>&1 & \
	lane_run=$$!; \
	$(MAKE) --no-print-directory top-eco top-views || { echo "signoff: the top did not build"; status=1; }; \
	wait $$lane_run; \
	tail -1 $(OWN)/signoff_lane.log; grep -q "^SIGNOFF PASS" $(OWN)/signoff_lane.log || status=1; \
	signoff run signoff/fecrx.toml --out $(SIGNOFF_TOP_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) > $(OWN)/signoff_top.log 2>&1 || true; \
	tail -1 $(OWN)/signoff_top.log; grep -q "^SIGNOFF PASS" $(OWN)/signoff_top.log || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	[ $$status -eq 0 ] && echo "signoff: PASS at every level" || { echo "signoff: FAIL"; exit 1; }
