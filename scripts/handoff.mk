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

# views and hand-off SDCs of each grade

# The partition's views of the layout's own grade feed the top's synthesis,
# layout and sign-off, and the hand-off takes only the LEFs of the two
# abstract stages. Each grade gets views and SDCs of its own, written under
# its functional period, in the grade's folder of each level.

.PHONY: grade-views

grade-views: $(PARTITION_GRADE)/views/stamp $(TOP_GRADE)/views/stamp
handoff-sdc: $(PARTITION_GRADE)/handoff_sdc/stamp $(TOP_GRADE)/handoff_sdc/stamp
shift-views: grade-views

# timing views of both modes, one session for each mode and corner

VIEW_MODES := func shift
VIEWS_IN_mwd_partition := $(PARTITION)/final/mwd_partition.odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(PARTITION)/final/mwd_partition_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),constraints/mwd_partition.$(mode).sdc) $(COMMON) $(LAYOUT_HOOKS) \
	flow/mwd_partition/setup.tcl scripts/timing_view.tcl scripts/grades.mk
VIEWS_IN_ketch_mwd := $(TOP)/final/ketch_mwd.odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP)/final/ketch_mwd_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),constraints/ketch_mwd.$(mode).sdc) $(COMMON) $(LAYOUT_HOOKS) \
	$(addprefix flow/ketch_mwd/,setup.tcl antenna.tcl) scripts/timing_view.tcl scripts/grades.mk

# name of a level's view of one mode and corner
view_name = $(1)$(if $(filter shift,$(2)),_shift)_$(3).lib

# $(call timing_views,LEVEL_DIR,DESIGN,GRADE,MODE,BLOCK_DIR)
timing_views = for corner in $(HANDOFF_CORNERS); do \
	  MWD_PERIOD_NS=$(GRADE_PERIOD_$(3)) RESULTS_DIR=$(1) $(if $(5),BLOCK_DIR=$(5)) DESIGN_NAME=$(2) MODE=$(4) \
	    CORNER=$$corner VIEW_DIR=$(1)/grade_$(3)/views \
	    $(call layout,scripts/timing_view.tcl,$(1)/grade_$(3)/views/$(4)_$$corner.log) || exit 1; \
	done

$(PARTITION)/grade_%/views/stamp: $(PARTITION)/final/stamp FORCE
	$(call stage,$@,$(VIEWS_IN_mwd_partition),views of mwd_partition at $(GRADE_NAME_$*), \
	  $(call timing_views,$(PARTITION),mwd_partition,$*,func) && \
	  $(call timing_views,$(PARTITION),mwd_partition,$*,shift))

# The top reads each partition by the grade's view of the same mode, and
# the shift views are linked under the functional names for that.
$(TOP)/grade_%/views/stamp: $(TOP)/final/stamp $(PARTITION)/grade_%/views/stamp FORCE
	$(call stage,$@,$(VIEWS_IN_ketch_mwd) \
	    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	      $(PARTITION)/grade_$*/views/$(call view_name,mwd_partition,$(mode),$(corner)))),\
	  views of ketch_mwd at $(GRADE_NAME_$*), \
	  rm -rf $(@D)/shift_block && mkdir -p $(@D)/shift_block && \
	  for corner in $(HANDOFF_CORNERS); do \
	    ln -s $(abspath $(PARTITION))/grade_$*/views/mwd_partition_shift_$$corner.lib \
	      $(@D)/shift_block/mwd_partition_$$corner.lib || exit 1; \
	  done && \
	  $(call timing_views,$(TOP),ketch_mwd,$*,func,$(PARTITION)/grade_$*/views) && \
	  $(call timing_views,$(TOP),ketch_mwd,$*,shift,$(@D)/shift_block))

# hand-off SDCs, one for each mode and corner

# The project's SDCs take the mean clock arrival from sign-off's helper,
# which a chip flow does not have. These copies carry its numbers instead,
# measured on the final layout and its parasitics of each corner, and the
# grade's core period.
HANDOFF_SDC_IN_mwd_partition := $(PARTITION)/final/mwd_partition.odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(PARTITION)/final/mwd_partition_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),constraints/mwd_partition.$(mode).sdc) $(COMMON) $(LAYOUT_HOOKS) \
	flow/mwd_partition/setup.tcl scripts/handoff_sdc.tcl scripts/grades.mk
HANDOFF_SDC_IN_ketch_mwd := $(TOP)/final/ketch_mwd.odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP)/final/ketch_mwd_$(corner).spef) $(VIEWS) \
	$(foreach mode,$(HANDOFF_MODES),constraints/ketch_mwd.$(mode).sdc) $(COMMON) $(LAYOUT_HOOKS) \
	$(addprefix flow/ketch_mwd/,setup.tcl antenna.tcl) scripts/handoff_sdc.tcl scripts/grades.mk

# $(call handoff_sdc,LEVEL_DIR,DESIGN,GRADE): every mode and corner of one level
handoff_sdc = for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  MWD_PERIOD_NS=$(GRADE_PERIOD_$(3)) RESULTS_DIR=$(1) BLOCK_DIR=$(PARTITION)/views DESIGN_NAME=$(2) \
	    MODE=$$mode CORNER=$$corner HANDOFF_SDC=$(1)/grade_$(3)/handoff_sdc/$(2).$$mode.$$corner.sdc \
	    $(call layout,scripts/handoff_sdc.tcl,$(1)/grade_$(3)/handoff_sdc/$(2).$$mode.$$corner.log) || exit 1; \
	  done; done

$(PARTITION)/grade_%/handoff_sdc/stamp: $(PARTITION)/final/stamp FORCE
	$(call stage,$@,$(HANDOFF_SDC_IN_mwd_partition),hand-off SDCs of mwd_partition at $(GRADE_NAME_$*), \
	  $(call handoff_sdc,$(PARTITION),mwd_partition,$*))

$(TOP)/grade_%/handoff_sdc/stamp: $(TOP)/final/stamp $(PARTITION)/views/stamp FORCE
	$(call stage,$@,$(HANDOFF_SDC_IN_ketch_mwd),hand-off SDCs of ketch_mwd at $(GRADE_NAME_$*), \
	  $(call handoff_sdc,$(TOP),ketch_mwd,$*))

# the project's reports that go with each level's files; make signoff
# writes them, and a missing one stops the hand-off
HANDOFF_REPORTS_mwd_partition = $(PARTITION)/checks/clock_tree.rpt $(PARTITION)/checks/utilization.rpt \
	$(PARTITION)/checks/scan_shift.rpt $(PARTITION)/scan_chains.txt
HANDOFF_REPORTS_ketch_mwd = $(TOP)/checks/clock_tree.rpt $(TOP)/checks/utilization.rpt \
	$(TOP)/checks/scan_shift.rpt $(TOP)/scan_chains.txt

# and those of each grade
grade_reports_mwd_partition = $(BUILD)/grid/grade_$(1)/partition.rpt \
	$(foreach mode,$(VIEW_MODES),$(PARTITION)/grade_$(1)/checks/liberty_check_$(mode).rpt)
grade_reports_ketch_mwd = $(BUILD)/grid/grade_$(1)/flat.rpt $(TOP)/grade_$(1)/checks/idle_ratio.rpt \
	$(TOP)/grade_$(1)/checks/handoff_sdc.rpt \
	$(foreach mode,$(VIEW_MODES),$(TOP)/grade_$(1)/checks/liberty_check_$(mode).rpt)

# one grade's views and SDCs in a level's manifest
# $(call handoff_grade,LEVEL_DIR,DESIGN,GRADE)
handoff_grade = --grade $(3)="$(GRADE_NAME_$(3)), clk $(GRADE_PERIOD_$(3)) ns" \
	--stage $(3)/views=$(1)/grade_$(3)/views/stamp --stage $(3)/sdc=$(1)/grade_$(3)/handoff_sdc/stamp \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  --file $(3)/views=$(1)/grade_$(3)/views/$(call view_name,$(2),$(mode),$(corner)))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  --file $(3)/sdc=$(1)/grade_$(3)/handoff_sdc/$(2).$(mode).$(corner).sdc)) \
	$(foreach report,$(call grade_reports_$(2),$(3)),--file $(3)/reports=$(report))

# copies, pin map, reports and manifest of one level

# $(call handoff_level,LEVEL_DIR,DESIGN,RELEASE): the layout's files once,
# each grade's views and SDCs in a folder of its own
define handoff_level
	rm -rf $(HANDOFF)/$(2)
	@mkdir -p $(HANDOFF)/$(2)
	$(PYTHON_EXE) scripts/pin_map.py --design $(2) --def $(1)/final/$(2).def --lef $(1)/views/$(2).lef \
	  --out $(HANDOFF)/$(2)/$(2)_pins.rst
	$(PYTHON_EXE) scripts/handoff_manifest.py --design $(2) --out $(HANDOFF)/$(2) --build $(BUILD) \
	  --release "$(3)" --stage final=$(1)/final/stamp --stage views=$(1)/views/stamp \
	  --file final=$(1)/final/$(2).gds \
	  --file views=$(1)/views/$(2).lef \
	  --file final=$(1)/final/$(2).v \
	  --file final=$(1)/final/$(2)_pg.v \
	  $(foreach corner,$(HANDOFF_CORNERS),--file final=$(1)/final/$(2)_$(corner).spef) \
	  --file handoff=$(HANDOFF)/$(2)/$(2)_pins.rst \
	  $(foreach report,$(HANDOFF_REPORTS_$(2)),--file reports=$(report)) \
	  $(foreach grade,$(GRADES),$(call handoff_grade,$(1),$(2),$(grade)))
endef

# the release that the manifests name
HANDOFF_RELEASE := 1.7

handoff: $(PARTITION)/views/stamp $(TOP)/views/stamp \
	$(foreach grade,$(GRADES),$(foreach level,$(PARTITION) $(TOP),$(level)/grade_$(grade)/views/stamp \
	  $(level)/grade_$(grade)/handoff_sdc/stamp))
	$(call handoff_level,$(PARTITION),mwd_partition,$(HANDOFF_RELEASE))
	$(call handoff_level,$(TOP),ketch_mwd,$(HANDOFF_RELEASE))

# each level's Liberty against timing of its port paths: the top flat with
# the partitions' netlists, the partition alone; functional and shift views
# of the grade

LIBERTY_CHECK_CORNERS := slow typ fast
LIBERTY_CHECK_RUNS := ketch_mwd.func ketch_mwd.shift mwd_partition.func mwd_partition.shift

# views, flat figures and report of each level and mode
liberty_view = $(BUILD)/$(1)/$(GRADE_DIR)/views/$(call view_name,$(1),$(2),$(3))
liberty_figures = $(BUILD)/$(1)/$(GRADE_DIR)/checks/liberty/$(2)_$(3).txt
liberty_report = $(BUILD)/$(1)/$(GRADE_DIR)/checks/liberty_check_$(2).rpt

# One timing run for each level, mode and corner. A failed run leaves no
# figures, which the comparison counts as a miss.
check-liberty: $(TOP_GRADE)/views/stamp $(PARTITION_GRADE)/views/stamp
	rm -rf $(TOP_GRADE)/checks/liberty $(PARTITION_GRADE)/checks/liberty \
	  $(foreach run,$(LIBERTY_CHECK_RUNS),$(call liberty_report,$(basename $(run)),$(subst .,,$(suffix $(run)))))
	@mkdir -p $(TOP_GRADE)/checks/liberty $(PARTITION_GRADE)/checks/liberty
	for run in $(LIBERTY_CHECK_RUNS); do \
	  design=$${run%.*}; mode=$${run#*.}; \
	  for corner in $(LIBERTY_CHECK_CORNERS); do \
	    ( $(GRADE_ENV) DESIGN_NAME=$$design MODE=$$mode CORNER=$$corner \
	      TOP_NETLIST=$(TOP)/final/ketch_mwd.v TOP_SPEF=$(TOP)/final/ketch_mwd_$$corner.spef \
	      PARTITION_NETLIST=$(PARTITION)/final/mwd_partition.v PARTITION_SPEF=$(PARTITION)/final/mwd_partition_$$corner.spef \
	      FIGURES=$(BUILD)/$$design/$(GRADE_DIR)/checks/liberty/$${mode}_$$corner.txt \
	      $(call layout,scripts/liberty_check.tcl,$(BUILD)/$$design/$(GRADE_DIR)/checks/liberty/$${mode}_$$corner.log) ) \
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

HANDOFF_SDC_CHECK_DIR := $(TOP_GRADE)/checks/handoff_sdc
HANDOFF_SDC_CHECK_CORNERS := slow fast
HANDOFF_SDC_RUNS := $(foreach design,mwd_partition ketch_mwd,$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_SDC_CHECK_CORNERS),$(design).$(mode).$(corner))))

# Two timing runs for each level, mode and corner, one under each SDC. The
# project's SDC is read at the grade, and the hand-off SDC without
# MWD_PERIOD_NS, as the chip's timer reads it. A failed run leaves no
# figures, which the comparison counts as a miss.
check-handoff-sdc: $(PARTITION_GRADE)/handoff_sdc/stamp $(TOP_GRADE)/handoff_sdc/stamp
	rm -rf $(HANDOFF_SDC_CHECK_DIR) $(TOP_GRADE)/checks/handoff_sdc.rpt
	@mkdir -p $(HANDOFF_SDC_CHECK_DIR)
	for run in $(HANDOFF_SDC_RUNS); do \
	  design=$${run%%.*}; rest=$${run#*.}; mode=$${rest%%.*}; corner=$${rest#*.}; \
	  for side in project handoff; do \
	    if [ $$side = project ]; then sdc=constraints/$$design.$$mode.sdc; grade="$(GRADE_ENV)"; \
	    else sdc=$(BUILD)/$$design/$(GRADE_DIR)/handoff_sdc/$$run.sdc; grade=""; fi; \
	    ( env -u MWD_PERIOD_NS $$grade RESULTS_DIR=$(BUILD)/$$design BLOCK_DIR=$(PARTITION)/views \
	      DESIGN_NAME=$$design MODE=$$mode CORNER=$$corner SDC=$$sdc FIGURES=$(HANDOFF_SDC_CHECK_DIR)/$$run.$$side.txt \
	      $(call layout,scripts/handoff_sdc_check.tcl,$(HANDOFF_SDC_CHECK_DIR)/$$run.$$side.log) ) \
	      || echo "hand-off SDC check: $$run under the $$side SDC failed"; \
	  done; \
	done
	$(PYTHON_EXE) scripts/handoff_sdc_check.py --report $(TOP_GRADE)/checks/handoff_sdc.rpt \
	  $(foreach run,$(HANDOFF_SDC_RUNS),--run $(run)=$(HANDOFF_SDC_CHECK_DIR)/$(run).project.txt,$(HANDOFF_SDC_CHECK_DIR)/$(run).handoff.txt)
