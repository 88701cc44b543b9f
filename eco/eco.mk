# DEAD-ELEMENT MASK ECO
# The frozen RTL and testbench stay as they are, so that the frozen database
# can be rebuilt. Every patch in eco/ is applied in name order to a copy in
# build/eco/src, with the design files, whose RTL and testbench paths are then
# pointed at the copy. A hunk that needs fuzz or is already applied fails the
# target and removes the copy.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGNS := designs/pcf_group.json design.json

.PHONY: eco-src
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_DESIGNS) $(wildcard rtl/* tb/*) eco/eco.mk eco/design_paths.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/designs
	cp -r rtl tb $(ECO_SRC)/
	cp designs/pcf_group.json $(ECO_SRC)/designs/
	cp design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { rm -rf $(ECO_SRC); exit 1; }; \
	done
	python3 eco/design_paths.py $(ECO_SRC) $(ECO_DESIGNS)
	touch $@
