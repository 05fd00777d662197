# RELEASE 1.1 ECO
# The frozen RTL and testbench stay in rtl/ and tb/. The patches in eco/ are applied to a copy in
# build/eco, which the ECO configuration's bench and the resynthesis read.
ECO_DIR      = build/eco
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_RTL_LIST = $(ECO_DIR)/rtl/files.f
ECO_CONFIG   = signoff/mysore_vlpi_eco.toml

.PHONY: eco-sources eco-bench
eco-sources: $(ECO_DIR)/sources

$(STAMPS)/eco-sources: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES))

$(ECO_DIR)/sources: $(STAMPS)/eco-sources
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR) < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO_DIR)/rtl/|' $(RTL_LIST) > $(ECO_RTL_LIST)
	touch $@

# FUNCTION OF THE PATCHED COPY
eco-bench: $(ECO_DIR)/sources
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/eco_bench
