FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS ?= 10
export FLOW_HOME NUM_THREADS

.PHONY: all ci
all: views-group report-group image-group check-group
ci:
	python3 scripts/ci.py

# CHANNEL-GROUP PARTITION
# Floorplan and scan targets that the floorplan check holds the partition to.
GROUP_TARGETS := --utilization 54 --aspect 1.2 --macros 4 --keepout 2 --keepout-east 1 \
  --north "in_valid in_ready in_data" --clock clk --scan-chains 16 --scan-length 400
GROUP := $(MAKE) -f flow/lib/block.mk BLOCK=pcf_group CHECK_TARGETS='$(GROUP_TARGETS)'
GROUP_STEPS := synth-group floorplan-group place-group report-group views-group image-group \
  check-group early-group

.PHONY: $(GROUP_STEPS) ci-group
$(GROUP_STEPS):
	$(GROUP) $(@:-group=)

# Synthesis through placement, the floorplan and scan check, and the early
# sign-off run on the placed partition.
ci-group:
	$(GROUP) place check early views

# Clock tree, routing and the routed partition's database, GDS and views,
# which the top reads, then its full sign-off run.
ROUTED_GROUP := $(GROUP) VIEW_SOURCE=final

.PHONY: cts-group route-group final-group gds-group signoff-group
cts-group:
	$(GROUP) cts

route-group:
	$(GROUP) route

final-group:
	$(ROUTED_GROUP) final views

gds-group: final-group
	$(ROUTED_GROUP) gds routed-image

signoff-group: gds-group
	signoff run signoff/pcf_group.toml -j $(NUM_THREADS) $(RECORD)

# TOP LEVEL
-include flow/pcf_top/top.mk

# The top is not placed in CI: its early run judges the synthesised netlist
# against the partition's placed views.
.PHONY: ci-top
ci-top:
	$(TOP) synth port-delays PARTITION_VIEW_SOURCE=placed
	signoff run signoff/pcf_top.toml --early build/pcf_top/synth.v -D views=placed --out build/ci/early_top

# The top is built on the routed partition's views.
.PHONY: gds-top-routed signoff-top
gds-top-routed: gds-group
	$(TOP) gds routed-image

signoff-top: gds-top-routed
	signoff run signoff/pcf_top.toml -j $(NUM_THREADS) $(RECORD)

# The routed top's own views, for the hand-off.
.PHONY: views-top-routed
views-top-routed: gds-top-routed
	$(TOP) views VIEW_SOURCE=final

# SIGN-OFF
# Both levels from a clean checkout to GDS, the mask ECO on the routed
# partition, the sign-off command on the frozen partition, the ECO
# partition, the top and the top with the ECO partition, then the project's
# own checks on both assemblies and the hand-off. Old reports go first, so
# that a level whose run did not happen fails. The partition's sign-off, the
# ECO and its sign-off run one after the other beside the top's build, on
# fewer jobs; the two top sign-off runs share the machine, and so do the two
# sets of checks.
PARTITION_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 7
SIGNOFF_CHECK_JOBS ?= 3
SIGNOFF_LEVELS := pcf_group pcf_group_eco pcf_top pcf_top_eco

.PHONY: signoff signoff-partitions-beside signoff-tops
signoff-partitions-beside:
	-signoff run signoff/pcf_group.toml -j $(PARTITION_SIGNOFF_JOBS) $(RECORD)
	-$(MAKE) eco-layout
	-signoff run signoff/pcf_group_eco.toml -D exceptions=$(ECO_EXCEPTIONS) -j $(ECO_THREADS) $(RECORD)

signoff-tops: signoff-run-top signoff-run-top-eco
.PHONY: signoff-run-top signoff-run-top-eco
signoff-run-top:
	-signoff run signoff/pcf_top.toml -j $(TOP_SIGNOFF_JOBS) $(RECORD)
signoff-run-top-eco:
	-$(MAKE) gds-top-eco && signoff run signoff/pcf_top_eco.toml -j $(TOP_SIGNOFF_JOBS) $(RECORD)

signoff:
	rm -rf $(foreach level,$(SIGNOFF_LEVELS),build/signoff/$(level)/report.json) $(HANDOFF)
	$(MAKE) gds-group
	-$(MAKE) -j2 signoff-partitions-beside views-top-routed RECORD=--record
	-$(MAKE) -j2 signoff-tops RECORD=--record
	-$(MAKE) -j2 signoff-report signoff-report-eco CHECK_JOBS=$(SIGNOFF_CHECK_JOBS)
	-$(MAKE) handoff
	@status=0; for summary in $(CHECKS)/summary.txt $(ECO_CHECKS_DIR)/summary.txt; do \
	  if test -s $$summary && ! grep -q '^[^ ]* *FAIL' $$summary; then echo "signoff: every line of $$summary passes"; \
	  else echo "signoff: $$summary has a failed line or is missing"; status=1; fi; done; \
	  test -d $(HANDOFF) || { echo "signoff: no hand-off in $(HANDOFF)"; status=1; }; exit $$status

# MASK ECO
# The ECO edits the frozen partition's routed database (eco/layout.mk), at
# fewer threads so that it can run beside the top. Its sign-off, with the
# frozen exceptions that the ECO stage lists, and the assembly with its
# views follow.
ECO_THREADS ?= 4
ECO_EXCEPTIONS := build/pcf_group_eco/frozen.toml

.PHONY: eco-layout signoff-eco signoff-top-eco
eco-layout: gds-group eco-src
	$(MAKE) -f eco/layout.mk eco-group NUM_THREADS=$(ECO_THREADS)

signoff-eco: eco-layout
	signoff run signoff/pcf_group_eco.toml -D exceptions=$(ECO_EXCEPTIONS) -j $(ECO_THREADS) $(RECORD)

signoff-top-eco: signoff-eco gds-top-routed
	$(MAKE) gds-top-eco
	signoff run signoff/pcf_top_eco.toml -j $(NUM_THREADS) $(RECORD)

# PROJECT CHECKS
include scripts/checks.mk

# DEAD-ELEMENT MASK ECO
include eco/eco.mk

# HAND-OFF
include flow/handoff.mk
