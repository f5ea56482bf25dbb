# Release 1.2: the anchor and bank fields, changed in metal on release 1.1's top
#
# Release 1.1's inputs stay as they are. eco/ holds the changed files, laid
# over a copy of the RTL, model, testbench and cases in the build folder, and
# every stage of the change reads that copy. The changed top starts from the
# release 1.1 top's final database and keeps its base layers.

.PHONY: eco-source eco-synth eco-top eco-checks

ECO_SRC := $(BUILD)/eco/src
ECO_TOP := $(BUILD)/ketch_mwd_eco
ECO_DESIGN := $(BUILD)/eco/ketch_mwd.json
ECO_PARTS := rtl model tb tests
ECO_BASE_FILES = $(sort $(shell find $(ECO_PARTS) -type f))
ECO_PATCH_FILES = $(sort $(shell find eco -type f))
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# patched copy: release 1.1's files with eco/ laid over them, and the design
# description of the copy with its paths taken from the build folder
eco-source: $(ECO_SRC)/stamp

$(ECO_SRC)/stamp: FORCE
	$(call stage,$@,$(ECO_BASE_FILES) $(ECO_PATCH_FILES) scripts/eco_design.py,patched copy of release 1.1, \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_PARTS) $(ECO_SRC)/ && \
	  for part in $(ECO_PARTS); do \
	    if [ -d eco/$$part ]; then cp -r eco/$$part/. $(ECO_SRC)/$$part/ || exit 1; fi; \
	  done && \
	  $(PYTHON_EXE) scripts/eco_design.py --template eco/ketch_mwd.json --root $(ECO_SRC) --out $(ECO_DESIGN))

# synthesis of the changed RTL, the reference of the changed top's equivalence
ECO_SYNTH_IN = $(ECO_TOP_RTL) $(VIEWS) constraints/ketch_mwd.func.sdc tools/synth.tcl tools/tools.mk

eco-synth: $(ECO_TOP)/synth/stamp

$(ECO_TOP)/synth/stamp: $(ECO_SRC)/stamp $(PARTITION)/views/stamp FORCE
	$(call stage,$@,$(ECO_SYNTH_IN),synthesis of the changed ketch_mwd, \
	  printf '%s\n' $(ECO_TOP_RTL) > $(@D)/files.txt && \
	  $(call synthesize,ketch_mwd,$(@D),constraints/ketch_mwd.func.sdc,$(@D)/files.txt,rst_n rst_ctl_n,$(word 1,$(VIEWS)),$(word 2,$(VIEWS))))

include scripts/eco_bench.mk
include scripts/eco_layout.mk
include scripts/eco_checks.mk
