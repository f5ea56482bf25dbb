# Layout of the metal-only change, on the released top's final database

ECO_WORK := $(ECO_TOP)/metal
ECO_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
ECO_TOP_IN = $(ECO_BASE_TOP)/final/ketch_mwd.odb $(ECO_BASE_VIEWS) $(ECO_BASE_PARTITION)/final/mwd_partition.gds \
	$(ECO_EDITS) $(addprefix constraints/ketch_mwd.,func.sdc shift.sdc capture.sdc) $(COMMON) $(LAYOUT_HOOKS) \
	flow/ketch_mwd/setup.tcl flow/ketch_mwd/antenna.tcl flow/common/report_mode.tcl flow/common/gds.py \
	$(sort $(wildcard flow/eco/*.tcl)) scripts/eco_splice.py scripts/eco_layout.mk

eco-top: $(ECO_TOP)/final/stamp

# The spare cells are rewired on the final database, the changed nets are
# routed in a scratch session that holds every other net as special wiring,
# and their wires are spliced into the DEF. Final views, reports and GDS
# follow as for the released top.
$(ECO_TOP)/final/stamp: $(ECO_BASE_STAGES) FORCE
	$(call need_files,$(ECO_BASE_TOP)/final/ketch_mwd.odb $(ECO_BASE_VIEWS) $(ECO_BASE_PARTITION)/final/mwd_partition.gds)
	$(call stage,$@,$(ECO_TOP_IN),metal-only change of ketch_mwd, \
	  rm -rf $(ECO_WORK) $(@D) && mkdir -p $(ECO_WORK) $(@D) && \
	  RESULTS_DIR=$(ECO_TOP) BLOCK_DIR=$(ECO_BASE_PARTITION)/views BASE_DB=$(ECO_BASE_TOP)/final/ketch_mwd.odb \
	    ECO_EDITS=$(ECO_EDITS) ECO_FROZEN=$(ECO_FROZEN) ECO_DIR=$(ECO_WORK) \
	    $(call layout,flow/eco/eco.tcl,$(ECO_WORK)/eco.log) && \
	  $(PYTHON_EXE) scripts/eco_splice.py trim --def $(ECO_WORK)/patched.def --lef $(ECO_TECH_LEF) \
	    --kept $(ECO_WORK)/kept_nets.txt --frozen $(ECO_FROZEN) --out $(ECO_WORK)/trimmed.def \
	    > $(ECO_WORK)/trim.log && \
	  BLOCK_DIR=$(ECO_BASE_PARTITION)/views ECO_DIR=$(ECO_WORK) $(call layout,flow/eco/route.tcl,$(ECO_WORK)/route.log) && \
	  $(PYTHON_EXE) scripts/eco_splice.py splice --def $(ECO_WORK)/trimmed.def --routed $(ECO_WORK)/routed.def \
	    --nets $(ECO_WORK)/changed_nets.txt --markers $(ECO_WORK)/route_drc.rpt --lef $(ECO_TECH_LEF) --kept $(ECO_WORK)/kept_nets.txt \
	    --frozen $(ECO_FROZEN) --out $(ECO_WORK)/spliced.def > $(ECO_WORK)/splice.log && \
	  RESULTS_DIR=$(ECO_TOP) BLOCK_DIR=$(ECO_BASE_PARTITION)/views ECO_DIR=$(ECO_WORK) DESIGN_NAME=ketch_mwd \
	    $(call layout,flow/eco/final.tcl,$(@D)/final.log) && \
	  $(call final_reports,$(ECO_TOP),ketch_mwd,$(ECO_BASE_PARTITION)/views) && \
	  $(call stream_gds,$(ECO_TOP),ketch_mwd,$(ECO_BASE_PARTITION)/views/mwd_partition.lef,$(ECO_BASE_PARTITION)/final/mwd_partition.gds))

# the changed nets over the routed top, whole and close up
eco-image: $(ECO_TOP)/final/stamp
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_TOP)/final/ketch_mwd.def IMAGE_FILE=$(ECO_TOP)/final/ketch_mwd_eco.png \
	  BLOCK_LEF=$(ECO_BASE_PARTITION)/views/mwd_partition.lef CHANGED_NETS=$(ECO_WORK)/changed_nets.txt \
	  openroad -gui -no_splash -exit flow/eco/image.tcl > $(ECO_TOP)/final/image.log 2>&1 \
	  || { tail -5 $(ECO_TOP)/final/image.log; exit 1; }
