# RELEASE 1.2
# The functional change is made in the metal layers of the release 1.1 layouts. Its RTL, model and
# testbench changes are patches, applied in order to a copy of the frozen sources.
ECO_NAME = eco1
ECO_ROOT = $(BUILD_ROOT)/$(ECO_NAME)
ECO_SRC = $(ECO_ROOT)/src
ECO_PATCHES = eco/timeout.patch eco/config.patch
ECO_SOURCES = $(wildcard rtl/*.sv tb/*.sv model/*.m model/*.rst)

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	ls $(ECO_PATCHES) > $@
