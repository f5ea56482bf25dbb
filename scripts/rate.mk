# Pixel rate of the sustained workload on the final netlists

.PHONY: check-rate

RATE_DIR = $(TOP)/checks/rate
RATE_RUN ?= test=workload
RATE_LIMITS ?= signoff/ketch_mwd.limits.toml
RATE_TIMEOUT_S ?= 1200

# design description and bench; a patched copy of the sources gives its own
RATE_DESIGN ?= designs/ketch_mwd.json
RATE_BENCH ?= tb/ketch_mwd_tb.sv

# for runs by hand: a bound instead of the limits file's, and more plusargs
RATE_MAX_CYCLES ?=
RATE_PLUSARGS ?=

# The RTL runs the same bench in the same simulator, so that a difference in
# frame_cycles points at the netlist. Each exit status is kept beside its log
# and judged with it, so that one failed run does not hide the other's figure.
# Both runs start in the project's root, where the bench finds tests/cases.
# $(call rate_run,NAME,SOURCES)
define rate_run
	printf '%s\n' -nospecify $(2) $(KIT_MODELS) $(RATE_BENCH) > $(RATE_DIR)/$(1).f
	status=0; timeout $(RATE_TIMEOUT_S) $(call simulate,$(RATE_DIR)/$(1).f,ketch_mwd_tb) \
	  $$(cat $(RATE_DIR)/plusargs) > $(RATE_DIR)/$(1).log 2>&1 || status=$$?; \
	  echo $$status > $(RATE_DIR)/$(1).status
endef

check-rate:
	$(call need_files,$(TOP_FINAL_NETLIST) $(PARTITION_FINAL_NETLIST) $(KIT_MODELS))
	@mkdir -p $(RATE_DIR)
	rm -f $(RATE_DIR)/* $(TOP)/checks/rate.rpt
	$(PYTHON_EXE) scripts/rate.py plusargs --design $(RATE_DESIGN) --run $(RATE_RUN) \
	  $(RATE_PLUSARGS) > $(RATE_DIR)/plusargs

	$(call rate_run,netlist,$(TOP_FINAL_NETLIST) $(PARTITION_FINAL_NETLIST))
	$(call rate_run,rtl,$(TOP_RTL))

	$(PYTHON_EXE) scripts/rate.py judge --plusargs $(RATE_DIR)/plusargs \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(PARTITION_FINAL_NETLIST) \
	  --netlist-log $(RATE_DIR)/netlist.log --netlist-status $(RATE_DIR)/netlist.status \
	  --rtl-log $(RATE_DIR)/rtl.log --rtl-status $(RATE_DIR)/rtl.status \
	  --limits $(RATE_LIMITS) $(if $(RATE_MAX_CYCLES),--max-cycles $(RATE_MAX_CYCLES)) \
	  --report $(TOP)/checks/rate.rpt
