# The metal-only change of the top, on release 1.1's final database
#
# The change takes spare cells and rewires them in a session on the final
# database, routes the changed nets in a scratch session that holds every
# other net as special wiring, and splices their wires into the DEF of the
# change. The final views, reports and GDS follow as for release 1.1.

.PHONY: eco-top eco-image

ECO_WORK := $(ECO_TOP)/metal
ECO_FROZEN := TopMetal1,TopMetal2,TopVia1,TopVia2
ECO_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
ECO_TOP_IN = $(TOP)/final/ketch_mwd.odb $(VIEWS) $(PARTITION)/final/mwd_partition.gds \
	$(addprefix constraints/ketch_mwd.,func.sdc shift.sdc capture.sdc) $(COMMON) $(LAYOUT_HOOKS) \
	flow/ketch_mwd/setup.tcl flow/ketch_mwd/antenna.tcl flow/common/report_mode.tcl flow/common/gds.py \
	$(sort $(wildcard flow/eco/*.tcl)) scripts/eco_splice.py scripts/eco_layout.mk

eco-top: $(ECO_TOP)/final/stamp

$(ECO_TOP)/final/stamp: $(TOP)/final/stamp FORCE
	$(call stage,$@,$(ECO_TOP_IN),metal-only change of ketch_mwd, \
	  rm -rf $(ECO_WORK) $(@D) && mkdir -p $(ECO_WORK) $(@D) && \
	  RESULTS_DIR=$(ECO_TOP) BLOCK_DIR=$(PARTITION)/views BASE_DB=$(TOP)/final/ketch_mwd.odb ECO_DIR=$(ECO_WORK) \
	    $(call layout,flow/eco/eco.tcl,$(ECO_WORK)/eco.log) && \
	  $(PYTHON_EXE) scripts/eco_splice.py trim --def $(ECO_WORK)/patched.def --lef $(ECO_TECH_LEF) \
	    --kept $(ECO_WORK)/kept_nets.txt --frozen $(ECO_FROZEN) --out $(ECO_WORK)/trimmed.def \
	    > $(ECO_WORK)/trim.log && \
	  BLOCK_DIR=$(PARTITION)/views ECO_DIR=$(ECO_WORK) $(call layout,flow/eco/route.tcl,$(ECO_WORK)/route.log) && \
	  $(PYTHON_EXE) scripts/eco_splice.py splice --def $(ECO_WORK)/trimmed.def --routed $(ECO_WORK)/routed.def \
	    --nets $(ECO_WORK)/changed_nets.txt --markers $(ECO_WORK)/route_drc.rpt --lef $(ECO_TECH_LEF) --kept $(ECO_WORK)/kept_nets.txt \
	    --frozen $(ECO_FROZEN) --out $(ECO_WORK)/spliced.def > $(ECO_WORK)/splice.log && \
	  RESULTS_DIR=$(ECO_TOP) BLOCK_DIR=$(PARTITION)/views ECO_DIR=$(ECO_WORK) DESIGN_NAME=ketch_mwd \
	    $(call layout,flow/eco/final.tcl,$(@D)/final.log) && \
	  $(call final_reports,$(ECO_TOP),ketch_mwd,$(PARTITION)/views) && \
	  $(call stream_gds,$(ECO_TOP),ketch_mwd,$(PARTITION)/views/mwd_partition.lef,$(PARTITION)/final/mwd_partition.gds))

# the changed nets over the routed top, whole and close up
eco-image: $(ECO_TOP)/final/stamp
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_TOP)/final/ketch_mwd.def IMAGE_FILE=$(ECO_TOP)/final/ketch_mwd_eco.png \
	  BLOCK_LEF=$(PARTITION)/views/mwd_partition.lef CHANGED_NETS=$(ECO_WORK)/changed_nets.txt \
	  openroad -gui -no_splash -exit flow/eco/image.tcl > $(ECO_TOP)/final/image.log 2>&1 \
	  || { tail -5 $(ECO_TOP)/final/image.log; exit 1; }
