# ============================================================================
# ci.mk : landing check on the placed database
# ============================================================================

# The function lane starts at once, the other three once placement is done.
# Stitch and the chain check run on one core and the placed checks on about
# three, so the lanes peak near ten cores while early runs its six timers.
ci:
	$(MAKE) --no-print-directory -j4 -k --output-sync=target \
	  ci-function ci-placed ci-early ci-scan

# Lanes
# Every lane takes the placed database as built (-o), so that no two lanes
# rewrite the same stage stamp at once.
CI_LANE := $(MAKE) --no-print-directory -o $(BUILD)/place/placed.odb

ci-function:
	@status=0; for goal in cases-check signoff-function own-checks; do \
	  $(CI_LANE) $$goal || status=1; done; exit $$status

ci-placed: $(BUILD)/place/placed.odb
	@status=0; for goal in reports check-placed check-floorplan vt-share; do \
	  $(CI_LANE) $$goal || status=1; done; exit $$status

ci-early: $(BUILD)/place/placed.odb
	@$(CI_LANE) early

# The chain check and the shift simulation read only the stitched database
# and its chain report, so they run side by side once the stitch passes.
ci-scan: $(BUILD)/place/placed.odb
	@$(CI_LANE) stitch || exit 1; \
	$(CI_LANE) -j2 -k -o $(BUILD)/stitch/stitched.odb check-chains scan-shift

.PHONY: ci ci-function ci-placed ci-early ci-scan
