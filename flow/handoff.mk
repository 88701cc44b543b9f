# HAND-OFF VIEWS
# Nothing is built here. A missing input fails the target and is never left
# out of the hand-off.
HANDOFF ?= build/handoff
HANDOFF_NEW := $(HANDOFF).new
GROUP_BUILD ?= build/pcf_group
TOP_BUILD ?= build/pcf_top
ECO_BUILD ?= build/pcf_group_eco
GROUP_OUT ?= build/signoff/pcf_group
TOP_OUT ?= build/signoff/pcf_top
ECO_OUT ?= build/signoff/pcf_group_eco
GROUP_VIEWS ?= $(GROUP_BUILD)/views/final
TOP_VIEWS ?= $(TOP_BUILD)/views/final
ECO_VIEWS ?= $(ECO_BUILD)/views/final
PYTHON_EXE ?= python3

# FILES OF ONE LEVEL
# Arguments: build folder, views folder, sign-off folder, block. Each entry
# is source:destination. The netlists and parasitics are those of the
# sign-off run, which timed that netlist with that SPEF. Sign-off extracts
# one RC corner, so its three SPEF files hold the same parasitics.
level_files = $(1)/final.gds:$(4).gds $(2)/$(4).lef:$(4).lef \
  $(foreach corner,slow fast typical,$(2)/$(4)_$(corner).lib:$(4)_$(corner).lib) \
  $(3)/layout/final.v:$(4).v $(3)/layout/final.pg.v:$(4).pg.v \
  $(3)/parasitics/SS.spef:$(4)_slow.spef $(3)/parasitics/FF.spef:$(4)_fast.spef \
  $(3)/parasitics/TT.spef:$(4)_typical.spef $(1)/scan_chains.csv:$(4)_scan_chains.csv \
  $(foreach mode,func shift,constraints/$(4).$(mode).sdc:$(4).$(mode).sdc)

GROUP_HANDOFF = $(call level_files,$(GROUP_BUILD),$(GROUP_VIEWS),$(GROUP_OUT),pcf_group)
ECO_HANDOFF = $(call level_files,$(ECO_BUILD),$(ECO_VIEWS),$(ECO_OUT),pcf_group)
TOP_HANDOFF = $(call level_files,$(TOP_BUILD),$(TOP_VIEWS),$(TOP_OUT),pcf_top) \
  $(foreach mode,func shift,constraints/pcf_group.$(mode).sdc:pcf_group.$(mode).sdc)

# Sign-off copies the layout that it judged, so its netlist and SPEF belong
# to the GDS beside them only where that copy equals the build's.
SIGNOFF_LAYOUTS = $(GROUP_BUILD)/final.def:$(GROUP_OUT)/layout/final.def \
  $(ECO_BUILD)/final.def:$(ECO_OUT)/layout/final.def $(TOP_BUILD)/final.def:$(TOP_OUT)/layout/final.def
MERGE_INPUTS = $(TOP_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_VIEWS)/pcf_group.lef
HANDOFF_INPUTS = $(sort $(foreach entry,$(GROUP_HANDOFF) $(ECO_HANDOFF) $(TOP_HANDOFF),$(firstword $(subst :, ,$(entry)))) \
  $(subst :, ,$(SIGNOFF_LAYOUTS)) $(TOP_ECO_GDS))
missing_inputs = $(filter-out $(wildcard $(HANDOFF_INPUTS)),$(HANDOFF_INPUTS))

copy_files = mkdir -p $(HANDOFF_NEW)/$(1); \
  for entry in $(2); do cp $${entry%%:*} $(HANDOFF_NEW)/$(1)/$${entry\#*:} || exit 1; done

# ASSEMBLED TOP WITH THE ECO PARTITION
# The top's own layout, streamed with the ECO partition's GDS and abstract in
# place of the frozen one's. The top's ECO sign-off judges this GDS, and the
# hand-off carries it.
TOP_ECO_GDS ?= build/pcf_top_eco/final.gds
.PHONY: gds-top-eco
gds-top-eco: $(TOP_ECO_GDS)
$(TOP_ECO_GDS): $(MERGE_INPUTS) flow/lib/stream_gds.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/lib/stream_gds.py --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ECO_VIEWS)/pcf_group.lef --gds $(CELL_GDS) $(ECO_BUILD)/final.gds \
	  --def $(TOP_BUILD)/final.def --design pcf_top --empty 'fakeram_.*' --out $(@:.gds=.new.gds)
	mv $(@:.gds=.new.gds) $@

.PHONY: handoff
handoff:
	@$(foreach file,$(missing_inputs),echo "handoff: missing $(file)";) \
	  test -z "$(strip $(missing_inputs))" || { echo "handoff: $(words $(missing_inputs)) inputs missing"; exit 1; }

	@for pair in $(SIGNOFF_LAYOUTS); do \
	  cmp -s $${pair%%:*} $${pair#*:} || { echo "handoff: $${pair#*:} is not the layout of $${pair%%:*}"; exit 1; }; \
	done

# The top is assembled on the frozen partition's abstract, so the ECO
# partition must present exactly that abstract.
	@cmp -s $(GROUP_VIEWS)/pcf_group.lef $(ECO_VIEWS)/pcf_group.lef \
	  || { echo "handoff: $(ECO_VIEWS)/pcf_group.lef differs from the frozen abstract"; exit 1; }

	rm -rf $(HANDOFF_NEW)
	@$(call copy_files,pcf_group,$(GROUP_HANDOFF))
	@$(call copy_files,pcf_group_eco,$(ECO_HANDOFF))
	@$(call copy_files,pcf_top,$(TOP_HANDOFF))
	mkdir -p $(HANDOFF_NEW)/pcf_top_eco

# ASSEMBLED TOP WITH THE ECO PARTITION
	cp $(TOP_ECO_GDS) $(HANDOFF_NEW)/pcf_top_eco/pcf_top.gds

# MANIFEST
	cd $(HANDOFF_NEW) && find * -type f ! -name manifest.sha256 | sort | xargs sha256sum > manifest.sha256
	rm -rf $(HANDOFF)
	mv $(HANDOFF_NEW) $(HANDOFF)
	@echo "handoff: $$(wc -l < $(HANDOFF)/manifest.sha256) files in $(HANDOFF), listed with their sha256 in $(HANDOFF)/manifest.sha256"
