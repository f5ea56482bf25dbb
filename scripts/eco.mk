# Metal-only change of the top

.PHONY: eco-source eco-synth eco-top eco-image eco-config eco-bench eco-signoff eco-checks \
	eco-check-spares eco-check-lookup-trip eco-check-reset-x eco-check-antenna-margin

# the change, the sources it is made against and the build folder of the
# released layout, which the change only reads
ECO ?= eco
ECO_PATCH = $(ECO)/change.diff
ECO_EDITS = $(ECO)/edits.txt
ECO_SOURCES ?= .
ECO_BASE ?= $(BUILD)
ECO_BASE_TOP = $(ECO_BASE)/ketch_mwd
ECO_BASE_PARTITION = $(ECO_BASE)/mwd_partition

ECO_SRC := $(BUILD)/eco/src
ECO_TOP := $(BUILD)/ketch_mwd_eco
ECO_DESIGN := $(BUILD)/eco/ketch_mwd.json
ECO_CONFIG := $(BUILD)/eco/ketch_mwd.eco.toml
ECO_PARTS := rtl model tb tests designs
ECO_FROZEN := TopMetal1,TopMetal2,TopVia1,TopVia2
ECO_BASE_VIEWS = $(addprefix $(ECO_BASE_PARTITION)/views/,mwd_partition_slow.lib mwd_partition.lef \
	mwd_partition_typ.lib mwd_partition_fast.lib)
ECO_BASE_NETLIST = $(ECO_BASE_PARTITION)/final/mwd_partition.v

ifeq ($(wildcard $(ECO_PATCH)),)

# no change is open
eco-source eco-synth eco-top eco-image eco-config eco-bench eco-signoff eco-checks \
	eco-check-spares eco-check-lookup-trip eco-check-reset-x eco-check-antenna-margin:
	@echo "$@: there is no metal-only change in $(ECO)/ ($(ECO_PATCH) is missing); $(ECO)/README.rst says how to make one"
	@exit 1

else

# A released layout in this build folder is built by its own stages first.
# One from elsewhere is taken as it stands.
ifeq ($(ECO_BASE),$(BUILD))
ECO_BASE_STAGES := $(TOP)/final/stamp $(PARTITION)/views/stamp
endif

# copy of the released sources with the change laid over it
ECO_BASE_FILES = $(sort $(shell find $(addprefix $(ECO_SOURCES)/,$(ECO_PARTS)) -type f))
ECO_TOP_RTL = $(sort $(shell ls $(ECO_SRC)/rtl/lib/*.v $(ECO_SRC)/rtl/partition/*.v $(ECO_SRC)/rtl/top/*.v 2>/dev/null))

eco-source: $(ECO_SRC)/stamp

$(ECO_SRC)/stamp: FORCE
	$(call need_files,$(ECO_PATCH) $(ECO_EDITS))
	$(call stage,$@,$(ECO_BASE_FILES) $(ECO_PATCH) scripts/eco_source.py,copy of the sources with the change, \
	  $(PYTHON_EXE) scripts/eco_source.py check --patch $(ECO_PATCH) --parts $(ECO_PARTS) && \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	  cp -r $(addprefix $(ECO_SOURCES)/,$(ECO_PARTS)) $(ECO_SRC)/ && \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) && \
	  $(PYTHON_EXE) scripts/eco_source.py design --template $(ECO_SRC)/designs/ketch_mwd.json \
	    --root $(ECO_SRC) --out $(ECO_DESIGN))

# synthesis of the changed RTL, the reference of the changed top's equivalence
ECO_SYNTH_IN = $(ECO_TOP_RTL) $(ECO_BASE_VIEWS) constraints/ketch_mwd.func.sdc tools/synth.tcl tools/tools.mk

eco-synth: $(ECO_TOP)/synth/stamp

$(ECO_TOP)/synth/stamp: $(ECO_SRC)/stamp $(ECO_BASE_STAGES) FORCE
	$(call need_files,$(ECO_BASE_VIEWS))
	$(call stage,$@,$(ECO_SYNTH_IN),synthesis of the changed ketch_mwd, \
	  printf '%s\n' $(ECO_TOP_RTL) > $(@D)/files.txt && \
	  $(call synthesize,ketch_mwd,$(@D),constraints/ketch_mwd.func.sdc,$(@D)/files.txt,rst_n rst_ctl_n,$(word 1,$(ECO_BASE_VIEWS)),$(word 2,$(ECO_BASE_VIEWS))))

include scripts/eco_layout.mk

# sign-off configuration of the changed top: the top's own, with the
# change's files and the released final DEF as the start of [frozen]
ECO_KEEP := base_layers ports pins pin_order outline clock_tree
ECO_REASON := the released base layers stay; the change uses spare cells and Metal1 to Metal5 wiring, so the top metals stay as they were

comma := ,

eco-config: $(ECO_CONFIG)

$(ECO_CONFIG): FORCE
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_signoff.py --base signoff/ketch_mwd.toml --name ketch_mwd_eco --design $(ECO_DESIGN) \
	  --synth '$$build/ketch_mwd_eco/synth/ketch_mwd.v' --def '$$build/ketch_mwd_eco/final/ketch_mwd.def' \
	  --gds '$$build/ketch_mwd_eco/final/ketch_mwd.gds' --start $(ECO_BASE_TOP)/final/ketch_mwd.def \
	  --keep $(ECO_KEEP) --layers $(subst $(comma), ,$(ECO_FROZEN)) --reason "$(ECO_REASON)" \
	  $(if $(filter $(BUILD),$(ECO_BASE)),,--partition $(ECO_BASE_PARTITION)) --out $@

# The changed top is signed off at the 120 MHz grade only, whose
# configuration and design file it copies, so its runs stand beside that
# grade's partition run, which its power counts.
ECO_SIGNOFF_OUT := $(SIGNOFF_ROOT)/grade_120

# the changed RTL's bench on the copy, and the whole sign-off run
eco-bench: eco-source $(ECO_CONFIG)
	signoff run $(ECO_CONFIG) --only lock,design,bench -D build=$(BUILD) --out $(ECO_SIGNOFF_OUT)/ci_bench_ketch_mwd_eco

eco-signoff: eco-synth eco-top $(ECO_CONFIG)
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) -D build=$(BUILD) --out $(ECO_SIGNOFF_OUT)/ketch_mwd_eco

# project checks of the changed top against the released partition
eco-checks:
	@status=0; \
	for check in eco-check-spares eco-check-lookup-trip eco-check-reset-x eco-check-antenna-margin; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

eco-check-spares: $(ECO_TOP)/final/stamp
	$(call need_files,$(ECO_TOP)/final/ketch_mwd.def $(ECO_TOP)/final/spares_taken.txt)
	@mkdir -p $(ECO_TOP)/checks
	$(PYTHON_EXE) scripts/spare_cells.py --def $(ECO_TOP)/final/ketch_mwd.def --lef $(SPARE_LEF) \
	  --mix flow/common/spares.tcl --clusters 33 --max-distance 350 --taken-list $(ECO_TOP)/final/spares_taken.txt \
	  --report $(ECO_TOP)/checks/spare_cells.rpt

eco-check-lookup-trip: eco-source $(ECO_TOP)/final/stamp
	$(call netlist_bench,$(ECO_TOP)/checks/lookup_trip.f,mwd_lookup_trip_top_tb,$(ECO_TOP)/checks/lookup_trip.rpt, \
	  $(ECO_TOP)/final/ketch_mwd.v $(ECO_BASE_NETLIST),$(ECO_SRC)/tb/mwd_lookup_trip_tb.v)

eco-check-reset-x: eco-synth $(ECO_TOP)/final/stamp
	$(call netlist_bench,$(ECO_TOP)/checks/reset_x.f,ketch_mwd_reset_x_tb,$(ECO_TOP)/checks/reset_x.rpt, \
	  $(ECO_TOP)/synth/ketch_mwd.v $(ECO_BASE_NETLIST),$(ECO_SRC)/tb/ketch_mwd_reset_x_tb.v)
	$(call netlist_bench,$(ECO_TOP)/checks/reset_x_final.f,ketch_mwd_reset_x_tb,$(ECO_TOP)/checks/reset_x_final.rpt, \
	  $(ECO_TOP)/final/ketch_mwd.v $(ECO_BASE_NETLIST),$(ECO_SRC)/tb/ketch_mwd_reset_x_tb.v)

eco-check-antenna-margin: $(ECO_TOP)/final/stamp
	$(call antenna_margin,$(ECO_TOP),ketch_mwd)

endif
