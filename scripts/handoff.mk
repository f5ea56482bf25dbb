# Hand-off views of both routed levels for the chip

.PHONY: handoff top-abstract check-liberty

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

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

# the project's reports that go with each level's views; make signoff
# writes them, and a missing one stops the hand-off
HANDOFF_REPORTS_mwd_partition = $(PARTITION)/checks/clock_tree.rpt $(PARTITION)/checks/utilization.rpt \
	$(PARTITION)/checks/scan_shift.rpt $(PARTITION)/scan_chains.txt $(BUILD)/grid/partition.rpt
HANDOFF_REPORTS_ketch_mwd = $(TOP)/checks/clock_tree.rpt $(TOP)/checks/utilization.rpt \
	$(TOP)/checks/scan_shift.rpt $(TOP)/scan_chains.txt $(BUILD)/grid/flat.rpt $(TOP)/checks/idle_ratio.rpt

# copies, pin map, reports and manifest of one level

# $(call handoff_level,LEVEL_DIR,DESIGN)
define handoff_level
	rm -rf $(HANDOFF)/$(2)
	@mkdir -p $(HANDOFF)/$(2)
	$(PYTHON_EXE) scripts/pin_map.py --design $(2) --def $(1)/final/$(2).def --lef $(1)/views/$(2).lef \
	  --out $(HANDOFF)/$(2)/$(2)_pins.rst
	$(PYTHON_EXE) scripts/handoff_manifest.py --design $(2) --out $(HANDOFF)/$(2) --build $(BUILD) \
	  --stage final=$(1)/final/stamp --stage views=$(1)/views/stamp \
	  --file final=$(1)/final/$(2).gds \
	  --file views=$(1)/views/$(2).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--file views=$(1)/views/$(2)_$(corner).lib) \
	  --file final=$(1)/final/$(2).v \
	  --file final=$(1)/final/$(2)_pg.v \
	  $(foreach corner,$(HANDOFF_CORNERS),--file final=$(1)/final/$(2)_$(corner).spef) \
	  $(foreach mode,$(HANDOFF_MODES),--file constraints=constraints/$(2).$(mode).sdc) \
	  --file handoff=$(HANDOFF)/$(2)/$(2)_pins.rst \
	  $(foreach report,$(HANDOFF_REPORTS_$(2)),--file reports=$(report))
endef

handoff: $(PARTITION)/views/stamp $(TOP)/views/stamp
	$(call handoff_level,$(PARTITION),mwd_partition)
	$(call handoff_level,$(TOP),ketch_mwd)

# the top's Liberty against flat timing of its port paths

LIBERTY_CHECK_DIR := $(TOP)/checks/liberty
LIBERTY_CHECK_CORNERS := slow typ fast

# One timing run for each corner. A failed run leaves no figures, which
# the comparison counts as a miss.
check-liberty: $(TOP)/views/stamp
	rm -rf $(LIBERTY_CHECK_DIR) $(TOP)/checks/liberty_check.rpt
	@mkdir -p $(LIBERTY_CHECK_DIR)
	for corner in $(LIBERTY_CHECK_CORNERS); do \
	  ( CORNER=$$corner TOP_NETLIST=$(TOP)/final/ketch_mwd.v TOP_SPEF=$(TOP)/final/ketch_mwd_$$corner.spef \
	    PARTITION_NETLIST=$(PARTITION)/final/mwd_partition.v PARTITION_SPEF=$(PARTITION)/final/mwd_partition_$$corner.spef \
	    FIGURES=$(LIBERTY_CHECK_DIR)/flat_$$corner.txt \
	    $(call layout,scripts/liberty_check.tcl,$(LIBERTY_CHECK_DIR)/flat_$$corner.log) ) \
	    || echo "liberty check: flat timing at $$corner failed"; \
	done
	$(PYTHON_EXE) scripts/liberty_check.py --report $(TOP)/checks/liberty_check.rpt \
	  $(foreach corner,$(LIBERTY_CHECK_CORNERS),--corner $(corner)=$(TOP)/views/ketch_mwd_$(corner).lib,$(LIBERTY_CHECK_DIR)/flat_$(corner).txt)
