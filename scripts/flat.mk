# Flat timing of the top with the partitions' netlists and parasitics

.PHONY: flat-timing

# final: the routed top and its extracted SPEF. place: the placed top, with
# wires estimated from its DEF and ideal clocks, for estimates only.
FLAT_TOP_STAGE ?= final
FLAT_DIR := $(TOP_GRADE)/checks/flat
FLAT_SIGNOFF ?= $(wildcard $(SIGNOFF_OUT)/*/report.json)

# flow: the flow's own extraction, one for every corner. signoff: the layouts
# and the extraction of each corner from sign-off runs of both levels.
FLAT_PARASITICS ?= flow
FLAT_SIGNOFF_TOP ?= $(SIGNOFF_OUT)/ketch_mwd
FLAT_SIGNOFF_PARTITION ?= $(SIGNOFF_OUT)/mwd_partition

ifeq ($(FLAT_PARASITICS),signoff)
FLAT_INPUTS := TOP_NETLIST=$(FLAT_SIGNOFF_TOP)/layout/final.v \
	TOP_SPEF=$(FLAT_SIGNOFF_TOP)/parasitics/$${extraction}.spef \
	PARTITION_NETLIST=$(FLAT_SIGNOFF_PARTITION)/layout/final.v \
	PARTITION_SPEF=$(FLAT_SIGNOFF_PARTITION)/parasitics/$${extraction}.spef
else ifeq ($(FLAT_TOP_STAGE),final)
FLAT_INPUTS := TOP_NETLIST=$(TOP)/final/ketch_mwd.v TOP_SPEF=$(TOP)/final/ketch_mwd_$${corner}.spef \
	PARTITION_NETLIST=$(PARTITION)/final/mwd_partition.v PARTITION_SPEF=$(PARTITION)/final/mwd_partition_$${corner}.spef
else
FLAT_INPUTS := TOP_NETLIST=$(TOP)/$(FLAT_TOP_STAGE)/ketch_mwd.v TOP_SPEF=$(FLAT_DIR)/ketch_mwd_estimate.spef \
	PARTITION_NETLIST=$(PARTITION)/final/mwd_partition.v PARTITION_SPEF=$(PARTITION)/final/mwd_partition_$${corner}.spef
endif

FLAT_ENV := FLAT_STAGE=$(FLAT_TOP_STAGE) FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_OUT=$(FLAT_DIR) $(FLAT_INPUTS)

# The levels' own final reports are timed at the layout's grade, so at the
# other grade the report leaves their columns empty.
FLAT_LEVEL_REPORTS := $(if $(filter $(LAYOUT_GRADE),$(GRADE)), \
	PARTITION_REPORTS=$(PARTITION)/final TOP_REPORTS=$(TOP)/$(FLAT_TOP_STAGE))

flat-timing:
	rm -rf $(FLAT_DIR) $(TOP_GRADE)/checks/flat_timing.rpt
	@mkdir -p $(FLAT_DIR)
ifeq ($(FLAT_PARASITICS)$(FLAT_TOP_STAGE),flowplace)
	FLAT_STEP=estimate TOP_DEF=$(TOP)/$(FLAT_TOP_STAGE)/ketch_mwd.def \
	  BLOCK_LEF=$(PARTITION)/views/mwd_partition.lef BLOCK_LIB=$(PARTITION)/views/mwd_partition_slow.lib \
	  FLAT_SPEF=$(FLAT_DIR)/ketch_mwd_estimate.spef $(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/estimate.log)
endif
	@# A failed run leaves no summary, which the report counts as a miss.
	for mode in func shift; do \
	  for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	    corner=$${pair%%:*}; extraction=$${pair#*:}; \
	    ( $(GRADE_ENV) FLAT_STEP=time FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_ENV) \
	      $(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/$${mode}_$$corner.log) ) \
	      || echo "flat timing: $$mode $$corner failed"; \
	  done; \
	done
	corner=CORNER; extraction=CORNER; FLAT_STEP=summary $(FLAT_ENV) FLAT_REPORT=$(TOP_GRADE)/checks/flat_timing.rpt \
	  $(FLAT_LEVEL_REPORTS) PARTITION_DEF=$(PARTITION)/final/mwd_partition.def TOP_DEF=$(TOP)/$(FLAT_TOP_STAGE)/ketch_mwd.def \
	  SIGNOFF_REPORTS="$(FLAT_SIGNOFF)" tclsh scripts/flat_timing.tcl

# Scan capture at the shift rate, test_mode high and scan_en free, with a
# report of its own beside that of the two modes above.

.PHONY: flat-timing-capture

FLAT_CAPTURE_DIR := $(TOP)/checks/flat_capture
FLAT_CAPTURE_ENV := FLAT_STAGE=$(FLAT_TOP_STAGE) FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_OUT=$(FLAT_CAPTURE_DIR) $(FLAT_INPUTS)

flat-timing-capture:
	rm -rf $(FLAT_CAPTURE_DIR) $(TOP)/checks/flat_timing_capture.rpt
	@mkdir -p $(FLAT_CAPTURE_DIR)
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  corner=$${pair%%:*}; extraction=$${pair#*:}; \
	  ( FLAT_STEP=time FLAT_MODE=capture FLAT_CORNER=$$corner $(FLAT_CAPTURE_ENV) \
	    $(call layout,scripts/flat_timing.tcl,$(FLAT_CAPTURE_DIR)/capture_$$corner.log) ) \
	    || echo "flat timing: capture $$corner failed"; \
	done
	corner=CORNER; extraction=CORNER; FLAT_STEP=summary FLAT_MODES=capture $(FLAT_CAPTURE_ENV) \
	  FLAT_REPORT=$(TOP)/checks/flat_timing_capture.rpt \
	  PARTITION_REPORTS=$(PARTITION)/final TOP_REPORTS=$(TOP)/$(FLAT_TOP_STAGE) \
	  PARTITION_DEF=$(PARTITION)/final/mwd_partition.def TOP_DEF=$(TOP)/$(FLAT_TOP_STAGE)/ketch_mwd.def \
	  SIGNOFF_REPORTS="$(FLAT_SIGNOFF)" tclsh scripts/flat_timing.tcl
