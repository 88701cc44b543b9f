# TOP LEVEL
# The top runs the library's block flow. Its own steps are the floorplan,
# the anchors of its registers, its trunk and register trees, and its chains,
# which are stitched onto scan bits 64 to 79.
TOP := $(MAKE) -f flow/lib/block.mk BLOCK=pcf_top
TOP_STEPS := synth-top floorplan-top place-top report-top image-top check-top early-top \
  cts-top grt-top route-top eco-top final-top gds-top routed-image-top

.PHONY: $(TOP_STEPS)
$(TOP_STEPS):
	$(TOP) $(@:-top=)
