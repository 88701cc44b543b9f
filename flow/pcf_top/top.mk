# TOP LEVEL
# The top runs its own flow. It reuses the library's stage scripts, except
# for placement, where its chains are stitched onto scan bits 64 to 79, and
# for the clock tree and global route, where it builds its own trunk.
TOP := $(MAKE) -f flow/pcf_top/flow.mk
TOP_STEPS := synth-top floorplan-top place-top report-top image-top check-top early-top \
  cts-top grt-top route-top final-top gds-top routed-image-top

.PHONY: $(TOP_STEPS)
$(TOP_STEPS):
	$(TOP) $(@:-top=)
