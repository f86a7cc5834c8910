# Hand-off

HANDOFF := build/handoff
RUN ?=

# Every view of both levels, from the final databases and the sign-off runs'
# netlists and parasitics, with a manifest of their hashes
.PHONY: handoff
handoff: lane-views top-views $(LANE)/eco.gds
	$(PYTHON) scripts/handoff.py --run '$(RUN)' --out $(HANDOFF) --lane $(LANE) --top $(TOP) \
	  --lane-lef $(TOP_LANE_LEF) --lane-gds $(TOP_LANE_GDS) --lane-odb $(LANE)/eco.odb --top-odb $(TOP)/eco.odb \
	  --lane-signoff $(SIGNOFF_LANE_OUT) --top-signoff $(SIGNOFF_TOP_OUT)
