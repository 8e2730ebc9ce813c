# The ECO's design is a copy of the released project with the patches of
# eco/eco1 applied in name order; the released files stay as they are, so
# that make still rebuilds release 1.0. Planted faults (eco/eco1/faults) are
# not applied here.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/.applied

$(ECO1)/src.inputs: $(ECO1_PATCHES) $(shell git ls-files -- ':!eco' ':!runs' 2>/dev/null) FORCE
	$(hash-inputs)

$(ECO1_SRC)/.applied: $(ECO1)/src.inputs
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@git ls-files -z -- ':!eco' ':!runs' | xargs -0 cp --parents -t $(ECO1_SRC)
	@for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch --reject-file=- < $$patch \
	        || { echo "eco1-src: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco1-src: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"
	@touch $@
