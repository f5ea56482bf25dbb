# Correlation of the flow's final timing with sign-off's at both levels

.PHONY: correlation correlation-partition correlation-top correlation-extract

# corner: the flow's SPEF of each corner. nominal: its single SPEF for both
# corners. extracted: the SPEFs of correlation-extract, made from the final
# databases as sign-off makes its own. signoff: sign-off's own SPEFs, which
# leave only the differences of the two timing runs in the gap.
CORRELATION_SPEF ?= corner
CORRELATION_MODE ?= func

# sign-off's names of the corners
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# the grade's results of each level
correlation_dir = $(1)/$(GRADE_DIR)/checks

# $(call correlation_spef,LEVEL_DIR,DESIGN,CORNER)
correlation_spef = $(strip \
	$(if $(filter corner,$(CORRELATION_SPEF)),$(1)/final/$(2)_$(3).spef, \
	$(if $(filter nominal,$(CORRELATION_SPEF)),$(1)/final/$(2).spef, \
	$(if $(filter extracted,$(CORRELATION_SPEF)),$(1)/checks/correlation/extracted_$(3).spef, \
	$(if $(filter signoff,$(CORRELATION_SPEF)),$(SIGNOFF_OUT)/$(2)/parasitics/$(SIGNOFF_CORNER_$(3)).spef, \
	$(error CORRELATION_SPEF is '$(CORRELATION_SPEF)', not corner, nominal, extracted or signoff))))))

# $(call time_corner,LEVEL_DIR,DESIGN,BLOCK_VIEWS,CORNER): one corner in the router
time_corner = test -s $(call correlation_spef,$(1),$(2),$(4)) \
	  || { echo "correlation: $(call correlation_spef,$(1),$(2),$(4)) is missing"; exit 1; }; \
	$(GRADE_ENV) DESIGN_NAME=$(2) RESULTS_DIR=$(1) $(if $(3),BLOCK_DIR=$(3)) CORRELATION_STEP=time \
	  MODE=$(CORRELATION_MODE) CORNER=$(4) CORRELATION_SPEF=$(call correlation_spef,$(1),$(2),$(4)) \
	  CORRELATION_OUT=$(call correlation_dir,$(1))/correlation/flow_$(4).tsv \
	  $(call layout,scripts/correlation.tcl,$(call correlation_dir,$(1))/correlation/$(4).log)

# $(call loads,LEVEL_DIR,DESIGN,BLOCK_VIEWS,SPEF,NAME): loads and slews at the slow corner
loads = test -s $(4) || { echo "correlation: $(4) is missing"; exit 1; }; \
	$(GRADE_ENV) DESIGN_NAME=$(2) RESULTS_DIR=$(1) $(if $(3),BLOCK_DIR=$(3)) CORRELATION_STEP=loads \
	  MODE=$(CORRELATION_MODE) CORNER=slow CORRELATION_SPEF=$(4) \
	  CORRELATION_OUT=$(call correlation_dir,$(1))/correlation/$(5).tsv \
	  $(call layout,scripts/correlation.tcl,$(call correlation_dir,$(1))/correlation/$(5).log)

# $(call correlate,LEVEL_DIR,DESIGN[,BLOCK_VIEWS]): both corners and the loads, then the report
correlate = rm -f $(call correlation_dir,$(1))/correlation.rpt $(call correlation_dir,$(1))/correlation/*.tsv && \
	mkdir -p $(call correlation_dir,$(1))/correlation && \
	{ test -s $(1)/final/$(2).odb || { echo "correlation: $(1)/final/$(2).odb is missing"; exit 1; }; } && \
	{ $(call time_corner,$(1),$(2),$(3),slow); } && \
	{ $(call time_corner,$(1),$(2),$(3),fast); } && \
	{ $(call loads,$(1),$(2),$(3),$(call correlation_spef,$(1),$(2),slow),flow_loads); } && \
	{ $(call loads,$(1),$(2),$(3),$(SIGNOFF_OUT)/$(2)/parasitics/$(SIGNOFF_CORNER_slow).spef,signoff_loads); } && \
	$(PYTHON_EXE) scripts/correlation.py --level $(2) --mode $(CORRELATION_MODE) \
	  --signoff-setup $(SIGNOFF_OUT)/$(2)/timing/$(CORRELATION_MODE)/$(SIGNOFF_CORNER_slow)/sta.tsv \
	  --signoff-hold $(SIGNOFF_OUT)/$(2)/timing/$(CORRELATION_MODE)/$(SIGNOFF_CORNER_fast)/sta.tsv \
	  --flow-setup $(call correlation_dir,$(1))/correlation/flow_slow.tsv \
	  --flow-hold $(call correlation_dir,$(1))/correlation/flow_fast.tsv \
	  --loads $(call correlation_dir,$(1))/correlation/flow_loads.tsv \
	  --reference-loads $(call correlation_dir,$(1))/correlation/signoff_loads.tsv \
	  --report $(call correlation_dir,$(1))/correlation.rpt > /dev/null; \
	status=$$?; test -s $(call correlation_dir,$(1))/correlation.rpt && tail -1 $(call correlation_dir,$(1))/correlation.rpt; \
	exit $$status

# Both levels run even where the first fails, and either failure fails.
correlation:
	@failed=""; \
	( $(call correlate,$(PARTITION),mwd_partition) ) || failed="$$failed mwd_partition"; \
	( $(call correlate,$(TOP),ketch_mwd,$(PARTITION)/views) ) || failed="$$failed ketch_mwd"; \
	if [ -n "$$failed" ]; then echo "make correlation: failed:$$failed"; exit 1; fi

correlation-partition:
	$(call correlate,$(PARTITION),mwd_partition)

correlation-top:
	$(call correlate,$(TOP),ketch_mwd,$(PARTITION)/views)

# the final databases extracted as sign-off extracts, one SPEF a corner
correlation-extract:
	@mkdir -p $(PARTITION)/checks/correlation $(TOP)/checks/correlation
	DESIGN_NAME=mwd_partition RESULTS_DIR=$(PARTITION) CORRELATION_STEP=extract \
	  CORRELATION_PREFIX=$(PARTITION)/checks/correlation/extracted \
	  $(call layout,scripts/correlation.tcl,$(PARTITION)/checks/correlation/extract.log)
	DESIGN_NAME=ketch_mwd RESULTS_DIR=$(TOP) BLOCK_DIR=$(PARTITION)/views CORRELATION_STEP=extract \
	  CORRELATION_PREFIX=$(TOP)/checks/correlation/extracted \
	  $(call layout,scripts/correlation.tcl,$(TOP)/checks/correlation/extract.log)
