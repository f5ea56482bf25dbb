# Hand-off views of both routed levels for the chip

.PHONY: handoff top-abstract handoff-sdc shift-views check-liberty check-handoff-sdc

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture

# top abstract, one run for each corner's view

TOP_ABSTRACT_IN := $(TOP)/final/ketch_mwd.odb $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/final/ketch_mwd_$(corner).spef) \
	$(VIEWS) constraints/ketch_mwd.func.sdc $(COMMON) $(LAYOUT_HOOKS) \
	$(addprefix flow/ketch_mwd/,setup.tcl abstract.tcl)

top-abstract: $(TOP)/views/stamp

$(TOP)/views/stamp: $(TOP)/final/stamp $(PARTITION)/views/stamp FORCE
	$(call stage,$@,$(TOP_ABSTRACT_IN),abstract of ketch_mwd, \
	  for corner in $(HANDOFF_CORNERS); do \
	    RESULTS_DIR=$(TOP) BLOCK_DIR=$(PARTITION)/views CORNER=$$corner \
	      $(call layout,flow/ketch_mwd/abstract.tcl,$(@D)/abstract_$$corner.log) || exit 1; \
	  done)

# hand-off SDCs, one for each mode and corner

# The project's SDCs take the mean clock arrival from sign-off's helper,
# which a chip flow does not have. These copies carry its numbers instead,
# measured on the final layout and its parasitics of each corner.
HANDOFF_SDC_mwd_partition := $(PARTITION)/handoff_sdc
HANDOFF_SDC_ketch_mwd := $(TOP)/handoff_sdc
HANDOFF_SDC_IN_mwd_partition := $(PARTITION)/final/mwd_partition.odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(PARTITION)/final/mwd_partition_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),constraints/mwd_partition.$(mode).sdc) $(COMMON) $(LAYOUT_HOOKS) \
	flow/mwd_partition/setup.tcl scripts/handoff_sdc.tcl
HANDOFF_SDC_IN_ketch_mwd := $(TOP)/final/ketch_mwd.odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP)/final/ketch_mwd_$(corner).spef) $(VIEWS) \
	$(foreach mode,$(HANDOFF_MODES),constraints/ketch_mwd.$(mode).sdc) $(COMMON) $(LAYOUT_HOOKS) \
	$(addprefix flow/ketch_mwd/,setup.tcl antenna.tcl) scripts/handoff_sdc.tcl

# $(call handoff_sdc,LEVEL_DIR,DESIGN): every mode and corner of one level
handoff_sdc = for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  RESULTS_DIR=$(1) BLOCK_DIR=$(PARTITION)/views DESIGN_NAME=$(2) MODE=$$mode CORNER=$$corner \
	    HANDOFF_SDC=$(HANDOFF_SDC_$(2))/$(2).$$mode.$$corner.sdc \
	    $(call layout,scripts/handoff_sdc.tcl,$(HANDOFF_SDC_$(2))/$(2).$$mode.$$corner.log) || exit 1; \
	  done; done

handoff-sdc: $(PARTITION)/handoff_sdc/stamp $(TOP)/handoff_sdc/stamp

$(PARTITION)/handoff_sdc/stamp: $(PARTITION)/final/stamp FORCE
	$(call stage,$@,$(HANDOFF_SDC_IN_mwd_partition),hand-off SDCs of mwd_partition, \
	  $(call handoff_sdc,$(PARTITION),mwd_partition))

$(TOP)/handoff_sdc/stamp: $(TOP)/final/stamp $(PARTITION)/views/stamp FORCE
	$(call stage,$@,$(HANDOFF_SDC_IN_ketch_mwd),hand-off SDCs of ketch_mwd, \
	  $(call handoff_sdc,$(TOP),ketch_mwd))

# shift-mode timing views, one session for each corner

# The functional views feed the top's synthesis and stay in the abstract
# stages. These are written beside them from the shift SDC, and the top's
# reads the partition by its shift view, linked under the functional name.
SHIFT_VIEWS_mwd_partition := $(PARTITION)/shift_views
SHIFT_VIEWS_IN_mwd_partition := $(PARTITION)/final/mwd_partition.odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(PARTITION)/final/mwd_partition_$(corner).spef) \
	constraints/mwd_partition.shift.sdc $(COMMON) $(LAYOUT_HOOKS) flow/mwd_partition/setup.tcl scripts/shift_view.tcl
SHIFT_VIEWS_IN_ketch_mwd := $(TOP)/final/ketch_mwd.odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP)/final/ketch_mwd_$(corner).spef) \
	$(foreach corner,$(HANDOFF_CORNERS),$(SHIFT_VIEWS_mwd_partition)/mwd_partition_shift_$(corner).lib) \
	constraints/ketch_mwd.shift.sdc $(COMMON) $(LAYOUT_HOOKS) \
	$(addprefix flow/ketch_mwd/,setup.tcl antenna.tcl) scripts/shift_view.tcl

shift-views: $(PARTITION)/shift_views/stamp $(TOP)/shift_views/stamp

$(PARTITION)/shift_views/stamp: $(PARTITION)/final/stamp FORCE
	$(call stage,$@,$(SHIFT_VIEWS_IN_mwd_partition),shift views of mwd_partition, \
	  for corner in $(HANDOFF_CORNERS); do \
	    RESULTS_DIR=$(PARTITION) DESIGN_NAME=mwd_partition CORNER=$$corner VIEW_DIR=$(@D) \
	      $(call layout,scripts/shift_view.tcl,$(@D)/shift_$$corner.log) || exit 1; \
	  done)

$(TOP)/shift_views/stamp: $(TOP)/final/stamp $(PARTITION)/shift_views/stamp FORCE
	$(call stage,$@,$(SHIFT_VIEWS_IN_ketch_mwd),shift views of ketch_mwd, \
	  rm -rf $(@D)/block && mkdir -p $(@D)/block && \
	  for corner in $(HANDOFF_CORNERS); do \
	    ln -s $(abspath $(SHIFT_VIEWS_mwd_partition))/mwd_partition_shift_$$corner.lib \
	      $(@D)/block/mwd_partition_$$corner.lib && \
	    RESULTS_DIR=$(TOP) BLOCK_DIR=$(@D)/block DESIGN_NAME=ketch_mwd CORNER=$$corner VIEW_DIR=$(@D) \
	      $(call layout,scripts/shift_view.tcl,$(@D)/shift_$$corner.log) || exit 1; \
	  done)

# the project's reports that go with each level's views; make signoff
# writes them, and a missing one stops the hand-off
HANDOFF_REPORTS_mwd_partition = $(PARTITION)/checks/clock_tree.rpt $(PARTITION)/checks/utilization.rpt \
	$(PARTITION)/checks/scan_shift.rpt $(PARTITION)/scan_chains.txt $(BUILD)/grid/partition.rpt
HANDOFF_REPORTS_ketch_mwd = $(TOP)/checks/clock_tree.rpt $(TOP)/checks/utilization.rpt \
	$(TOP)/checks/scan_shift.rpt $(TOP)/scan_chains.txt $(BUILD)/grid/flat.rpt $(TOP)/checks/idle_ratio.rpt

# copies, pin map, reports and manifest of one level

# $(call handoff_level,LEVEL_DIR,DESIGN[,FOLDER,REPORTS,RELEASE]): FOLDER defaults to
# the design's name and REPORTS to its list above; RELEASE goes into the manifest
define handoff_level
	rm -rf $(HANDOFF)/$(or $(3),$(2))
	@mkdir -p $(HANDOFF)/$(or $(3),$(2))
	$(PYTHON_EXE) scripts/pin_map.py --design $(2) --def $(1)/final/$(2).def --lef $(1)/views/$(2).lef \
	  --out $(HANDOFF)/$(or $(3),$(2))/$(2)_pins.rst
	$(PYTHON_EXE) scripts/handoff_manifest.py --design $(2) --out $(HANDOFF)/$(or $(3),$(2)) --build $(BUILD) \
	  --stage final=$(1)/final/stamp --stage views=$(1)/views/stamp \
	  --stage shift_views=$(1)/shift_views/stamp --stage sdc=$(1)/handoff_sdc/stamp$(if $(5), --release "$(5)") \
	  --file final=$(1)/final/$(2).gds \
	  --file views=$(1)/views/$(2).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--file views=$(1)/views/$(2)_$(corner).lib) \
	  $(foreach corner,$(HANDOFF_CORNERS),--file shift_views=$(1)/shift_views/$(2)_shift_$(corner).lib) \
	  --file final=$(1)/final/$(2).v \
	  --file final=$(1)/final/$(2)_pg.v \
	  $(foreach corner,$(HANDOFF_CORNERS),--file final=$(1)/final/$(2)_$(corner).spef) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    --file sdc=$(1)/handoff_sdc/$(2).$(mode).$(corner).sdc)) \
	  --file handoff=$(HANDOFF)/$(or $(3),$(2))/$(2)_pins.rst \
	  $(foreach report,$(or $(4),$(HANDOFF_REPORTS_$(2))),--file reports=$(report))
endef

# the release that the manifests name
HANDOFF_RELEASE := 1.3

handoff: $(PARTITION)/views/stamp $(TOP)/views/stamp $(PARTITION)/shift_views/stamp $(TOP)/shift_views/stamp \
	$(PARTITION)/handoff_sdc/stamp $(TOP)/handoff_sdc/stamp
	$(call handoff_level,$(PARTITION),mwd_partition,,,$(HANDOFF_RELEASE))
	$(call handoff_level,$(TOP),ketch_mwd,,,$(HANDOFF_RELEASE))

# each level's Liberty against timing of its port paths: the top flat with
# the partitions' netlists, the partition alone; functional and shift views

LIBERTY_CHECK_CORNERS := slow typ fast
LIBERTY_CHECK_RUNS := ketch_mwd.func ketch_mwd.shift mwd_partition.func mwd_partition.shift

# views, flat figures and report of each level and mode; the top's
# functional ones keep the names that they had before the shift views
liberty_view = $(BUILD)/$(1)/$(if $(filter func,$(2)),views/$(1)_$(3).lib,shift_views/$(1)_shift_$(3).lib)
liberty_figures = $(BUILD)/$(1)/checks/liberty/$(if $(filter ketch_mwd.func,$(1).$(2)),flat,$(2))_$(3).txt
liberty_report = $(BUILD)/$(1)/checks/liberty_check$(if $(filter ketch_mwd.func,$(1).$(2)),,_$(2)).rpt

# One timing run for each level, mode and corner. A failed run leaves no
# figures, which the comparison counts as a miss.
check-liberty: $(TOP)/views/stamp $(TOP)/shift_views/stamp $(PARTITION)/shift_views/stamp
	rm -rf $(TOP)/checks/liberty $(PARTITION)/checks/liberty \
	  $(foreach run,$(LIBERTY_CHECK_RUNS),$(call liberty_report,$(basename $(run)),$(subst .,,$(suffix $(run)))))
	@mkdir -p $(TOP)/checks/liberty $(PARTITION)/checks/liberty
	for run in $(LIBERTY_CHECK_RUNS); do \
	  design=$${run%.*}; mode=$${run#*.}; \
	  for corner in $(LIBERTY_CHECK_CORNERS); do \
	    if [ $$run = ketch_mwd.func ]; then figures=flat; else figures=$$mode; fi; \
	    ( DESIGN_NAME=$$design MODE=$$mode CORNER=$$corner \
	      TOP_NETLIST=$(TOP)/final/ketch_mwd.v TOP_SPEF=$(TOP)/final/ketch_mwd_$$corner.spef \
	      PARTITION_NETLIST=$(PARTITION)/final/mwd_partition.v PARTITION_SPEF=$(PARTITION)/final/mwd_partition_$$corner.spef \
	      FIGURES=$(BUILD)/$$design/checks/liberty/$${figures}_$$corner.txt \
	      $(call layout,scripts/liberty_check.tcl,$(BUILD)/$$design/checks/liberty/$${figures}_$$corner.log) ) \
	      || echo "liberty check: $$design $$mode at $$corner failed"; \
	  done; \
	done
	@failed=""; \
	$(foreach run,$(LIBERTY_CHECK_RUNS),$(call liberty_compare,$(basename $(run)),$(subst .,,$(suffix $(run))))) \
	if [ -n "$$failed" ]; then echo "liberty check: failed:$$failed"; exit 1; fi

# $(call liberty_compare,DESIGN,MODE): one report, and the run named in failed if it misses
liberty_compare = $(PYTHON_EXE) scripts/liberty_check.py --design $(1) --mode $(2) --report $(call liberty_report,$(1),$(2)) \
	  $(foreach corner,$(LIBERTY_CHECK_CORNERS),--corner $(corner)=$(call liberty_view,$(1),$(2),$(corner)),$(call liberty_figures,$(1),$(2),$(corner))) \
	  || failed="$$failed $(1).$(2)";

# hand-off SDCs against the project's own, both levels and modes at the
# slow and fast corners

HANDOFF_SDC_CHECK_DIR := $(TOP)/checks/handoff_sdc
HANDOFF_SDC_CHECK_CORNERS := slow fast
HANDOFF_SDC_RUNS := $(foreach design,mwd_partition ketch_mwd,$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_SDC_CHECK_CORNERS),$(design).$(mode).$(corner))))

# Two timing runs for each level, mode and corner, one under each SDC. A
# failed run leaves no figures, which the comparison counts as a miss.
check-handoff-sdc: $(PARTITION)/handoff_sdc/stamp $(TOP)/handoff_sdc/stamp
	rm -rf $(HANDOFF_SDC_CHECK_DIR) $(TOP)/checks/handoff_sdc.rpt
	@mkdir -p $(HANDOFF_SDC_CHECK_DIR)
	for run in $(HANDOFF_SDC_RUNS); do \
	  design=$${run%%.*}; rest=$${run#*.}; mode=$${rest%%.*}; corner=$${rest#*.}; \
	  for side in project handoff; do \
	    if [ $$side = project ]; then sdc=constraints/$$design.$$mode.sdc; \
	    else sdc=$(BUILD)/$$design/handoff_sdc/$$run.sdc; fi; \
	    ( RESULTS_DIR=$(BUILD)/$$design BLOCK_DIR=$(PARTITION)/views DESIGN_NAME=$$design MODE=$$mode \
	      CORNER=$$corner SDC=$$sdc FIGURES=$(HANDOFF_SDC_CHECK_DIR)/$$run.$$side.txt \
	      $(call layout,scripts/handoff_sdc_check.tcl,$(HANDOFF_SDC_CHECK_DIR)/$$run.$$side.log) ) \
	      || echo "hand-off SDC check: $$run under the $$side SDC failed"; \
	  done; \
	done
	$(PYTHON_EXE) scripts/handoff_sdc_check.py --report $(TOP)/checks/handoff_sdc.rpt \
	  $(foreach run,$(HANDOFF_SDC_RUNS),--run $(run)=$(HANDOFF_SDC_CHECK_DIR)/$(run).project.txt,$(HANDOFF_SDC_CHECK_DIR)/$(run).handoff.txt)
