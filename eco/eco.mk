# RELEASE 1.1 SOURCE
# The release 1.0 sources stay as they are; release 1.1 is their copy with the patches of
# eco/eco1 applied in name order. The copy's design.json names the copied files.
ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco-source

eco-source: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: design.json $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/macros/*.v model/*.py) \
        eco/eco.mk
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -e 's#"rtl/#"$(ECO1_SRC)/rtl/#' -e 's#"tb/#"$(ECO1_SRC)/tb/#' -e 's#"model/#"$(ECO1_SRC)/model/#' $@
