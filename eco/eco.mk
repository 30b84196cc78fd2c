# ============================================================================
# eco.mk  Patched copy of the frozen sources for the first ECO
# ============================================================================

ECO1_DIR       := $(BUILD)/eco1
ECO1_SRC       := $(ECO1_DIR)/src
ECO1_PATCHES   := $(wildcard eco/eco1/*.patch)

# The frozen rtl/ and tb/ are copied and patched under build/; the released
# files are never changed.
$(ECO1_SRC)/.patched: $(call content,$(sort $(wildcard rtl/*/*.sv tb/*.sv)) $(ECO1_PATCHES))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -s -p2 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

$(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*/*.sv tb/*.sv))): $(ECO1_SRC)/.patched ;

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/.patched
