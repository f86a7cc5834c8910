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

# Release: both levels signed off with the release bars, side by side, on the
# results of make signoff, then the release notes from those runs and the
# hand-off manifest
RELEASE_LANE_OUT := build/signoff/release_fecrx_lane
RELEASE_TOP_OUT := build/signoff/release_fecrx
VERSION ?=
BUILT_AT ?=
.PHONY: release release-notes
release:
	@mkdir -p $(OWN)
	@status=0; \
	signoff run signoff/fecrx_lane.toml --release --out $(RELEASE_LANE_OUT) -j $(THREADS) > $(OWN)/release_lane.log 2>&1 & \
	lane_run=$$!; \
	signoff run signoff/fecrx.toml --release --out $(RELEASE_TOP_OUT) -j $(TOP_THREADS) > $(OWN)/release_top.log 2>&1 || status=1; \
	wait $$lane_run || status=1; \
	tail -1 $(OWN)/release_lane.log; tail -1 $(OWN)/release_top.log; \
	exit $$status

release-notes:
	$(PYTHON) scripts/release_notes.py --version '$(VERSION)' --built-at '$(BUILT_AT)' --manifest $(HANDOFF)/MANIFEST \
	  --lane-release $(RELEASE_LANE_OUT) --top-release $(RELEASE_TOP_OUT) --out doc/release_notes.rst
