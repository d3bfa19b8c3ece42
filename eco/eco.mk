# RELEASE 3.2: A CHANGE OF FUNCTION IN METAL ONLY
# Main's RTL, model, bench and cases stay those of releases 3.0 and 3.1. Release 3.2's sources are the patches in eco/,
# applied to a copy: a UE whose first beat carries coherence code 3 has no allowed candidate, and ID reads
# 0x52534C03. The make calls below that reuse the project's rules (synthesis) read this file again with
# METAL_ECO_SUBMAKE set, and then take none of its rules.
ifndef METAL_ECO_SUBMAKE

# RELEASE 3.2 SOURCES
# A copy of design.json, design_1200mhz.json, rtl/, tb/, model/ and tests/cases/ with every eco/*.patch
# applied in sorted order (bench.patch, cases.patch, model.patch, rtl.patch, whichever exist), the cases
# generated again by the copy's generate.py from the copy's model, and both design descriptions pointed at
# the copy (design.json is made last, so it stands for the whole copy; eco/design_paths.py adds a run for
# each case that the copy's generator writes and design.json does not list). The copy is made again when
# the content of an input changes, not its date: src.sum holds the sums of every input and is rewritten
# only when they change.
METAL_ECO_DIR ?= build/metal_eco
METAL_ECO_SRC = $(METAL_ECO_DIR)/src
METAL_ECO_PATCHES = $(sort $(wildcard eco/*.patch))
METAL_ECO_DESIGNS = design.json design_1200mhz.json
METAL_ECO_BASE := $(METAL_ECO_DESIGNS) \
	$(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*' -not -name '*.pyc' 2> /dev/null | LC_ALL=C sort)
METAL_ECO_INPUTS = $(METAL_ECO_BASE) $(METAL_ECO_PATCHES) eco/design_paths.py eco/eco.mk
METAL_ECO_RTL_FILES = $(addprefix $(METAL_ECO_SRC)/,$(RTL_FILES))

.PHONY: metal-eco-src
metal-eco-src: $(METAL_ECO_SRC)/design.json

$(METAL_ECO_DIR)/src.sum: $(METAL_ECO_INPUTS) FORCE
	$(call content_stamp,$(METAL_ECO_INPUTS),patches: $(notdir $(METAL_ECO_PATCHES)))

$(METAL_ECO_SRC)/design.json: $(METAL_ECO_DIR)/src.sum
	rm -rf $(METAL_ECO_SRC)
	mkdir -p $(METAL_ECO_SRC)
	@echo "copy of $(words $(METAL_ECO_BASE)) files to $(METAL_ECO_SRC)"
	@cp --parents $(METAL_ECO_BASE) $(METAL_ECO_SRC)/
	for patch in $(METAL_ECO_PATCHES); do \
	  echo "patch $$patch"; patch -s -p1 --no-backup-if-mismatch -d $(METAL_ECO_SRC) < $$patch || exit 1; \
	done
	! find $(METAL_ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	python3 $(METAL_ECO_SRC)/tests/cases/generate.py > $(METAL_ECO_DIR)/cases.log 2>&1 \
	  || { tail -n 20 $(METAL_ECO_DIR)/cases.log; exit 1; }
	for design in $(METAL_ECO_DESIGNS); do python3 eco/design_paths.py $(METAL_ECO_SRC)/$$design $(METAL_ECO_SRC) || exit 1; done

# RELEASE 3.2 BENCH
# The patched design's lock, design, bench, coverage and mutants at the 1.0625 GHz grade, and its lock,
# design and bench at the 1.2 GHz grade's period, as make bench and make bench-1200mhz run them for main.
# Both runs go on when one fails, and the target fails if either did.
METAL_ECO_SIGNOFF_CONFIG = signoff/boldo_rsel_metal_eco.toml
METAL_ECO_1200MHZ_SIGNOFF_CONFIG = signoff/boldo_rsel_1200mhz_metal_eco.toml

.PHONY: bench-metal-eco
bench-metal-eco: $(METAL_ECO_SRC)/design.json
	@status=0; \
	signoff run $(METAL_ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/boldo_rsel_metal_eco/bench || status=1; \
	signoff run $(METAL_ECO_1200MHZ_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff/boldo_rsel_1200mhz_metal_eco/bench || status=1; \
	exit $$status

# The patched bench alone at both periods, as CI runs it
.PHONY: bench-metal-eco-short
bench-metal-eco-short: $(METAL_ECO_SRC)/design.json
	@status=0; \
	signoff run $(METAL_ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff/boldo_rsel_metal_eco/bench-short || status=1; \
	signoff run $(METAL_ECO_1200MHZ_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff/boldo_rsel_1200mhz_metal_eco/bench-short || status=1; \
	exit $$status

# RELEASE 3.2 SYNTHESIS
# The patched RTL by the project's own synthesis rule, for the grade that GRADE names, in
# build/GRADE/metal_eco/synth; the rule's stamp takes the patched files' sums, the grade and LANES.
METAL_ECO_SYNTH_DIR = $(BUILD_DIR)/metal_eco/synth
METAL_ECO_SYNTH = $(METAL_ECO_SYNTH_DIR)/boldo_rsel.v

.PHONY: metal-eco-synth
metal-eco-synth: $(METAL_ECO_SRC)/design.json
	@$(MAKE) --no-print-directory METAL_ECO_SUBMAKE=1 synth GRADE=$(GRADE) SYNTH_DIR=$(METAL_ECO_SYNTH_DIR) \
	  RTL_FILES="$(METAL_ECO_RTL_FILES)"

endif
