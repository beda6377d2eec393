# the parity ECO on the frozen routed partition

# patched copy of the sources, every patch in name order
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv) design.json designs/l0c_quad.json

$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	mkdir -p $(ECO_SRC)/designs
	cp -r rtl model tb design.json $(ECO_SRC)/
	cp designs/l0c_quad.json $(ECO_SRC)/designs/
	for patch in $(ECO_PATCHES); do \
	  echo "$$patch"; \
	  patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# design descriptions of the patched sources, for sign-off
ECO_DESIGNS := build/eco/l0c_quad.json build/eco/design.json
build/eco/l0c_quad.json: eco/designs.py $(ECO_SRC)/patched
	$(PYTHON3) eco/designs.py $(ECO_SRC)/designs/l0c_quad.json $(ECO_SRC) $@

build/eco/design.json: eco/designs.py $(ECO_SRC)/patched
	$(PYTHON3) eco/designs.py $(ECO_SRC)/design.json $(ECO_SRC) $@

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/patched $(ECO_DESIGNS)
eco-synth: $(ECO_SYNTH)

# equivalence of the ECO's netlist with the patched RTL; ECO_NETLIST may name the edited netlist
# alone, before layout
ECO_NETLIST ?= $(ECO_RESULTS)/6_final.v
.PHONY: equiv-eco
equiv-eco: build/equiv/l0c_quad_eco/equivalent

# the whole ECO from the frozen layout, then its sign-off and the changed-instance share
.PHONY: eco signoff-eco
eco: eco-sources eco-synth equiv-eco gds-eco views-eco

signoff-eco: eco
	signoff run signoff/l0c_quad_eco.toml
	$(MAKE) check-eco-share
