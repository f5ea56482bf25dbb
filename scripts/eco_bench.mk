# Bench runs of the changed RTL and netlist

.PHONY: eco-function eco-model-test eco-queue-case eco-wide eco-wide-rtl eco-wide-netlist eco-wide-before

# sign-off's function checks of the changed top, on the patched copy
eco-function: eco-source
	signoff run signoff/ketch_mwd.eco.toml --only lock,design,bench,coverage,mutants -D build=$(BUILD) \
	  --out $(SIGNOFF_OUT)/ci_ketch_mwd_eco

eco-model-test: eco-source
	cd $(ECO_SRC) && $(PYTHON_EXE) model/test_model.py

# The queue case is made with the patched model, so it is written into eco/
# from the copy and the copy is made again.
eco-queue-case: eco-source
	$(PYTHON_EXE) scripts/eco_queue_case.py --model $(ECO_SRC)/model --out eco/tests/cases
	$(MAKE) --no-print-directory eco-source

# Full-width cases: no stall cycle over the second frame's frame-cycles
# window in any of them, and in wide_text no bank with more than 1.5 times
# the mean lookups (the release 1.2 targets). The bank probe reads the
# partitions' lane pins, which the sign-off bench may not reach.
ECO_WIDE_CASES := wide_text wide_stripes wide_dots
ECO_WIDE_BALANCE := wide_text
ECO_BANK_RATIO_MAX := 1.5
ECO_WIDE_TIMEOUT_S ?= 1800
ECO_WIDE_DIR = $(BUILD)/eco/wide
ECO_WIDE_BENCH = $(ECO_SRC)/tb/mwd_bank_probe.sv $(ECO_SRC)/tb/ketch_mwd_tb.sv

# what eco-wide simulates: rtl (the changed RTL of the copy), netlist (the
# changed top's final netlist with the partition's) or before (release 1.1's
# RTL, with the model's records and counters left unchecked because the cases
# predict the changed fields)
ECO_WIDE_ON ?= rtl
ECO_WIDE_NETLIST ?= $(ECO_TOP)/final/ketch_mwd.v
ECO_WIDE_FIELDS = 1.2

ifeq ($(ECO_WIDE_ON),rtl)
ECO_WIDE_SOURCES = $(ECO_TOP_RTL)
ECO_WIDE_LABEL = the changed RTL ($(ECO_SRC)/rtl)
else ifeq ($(ECO_WIDE_ON),netlist)
ECO_WIDE_SOURCES = $(ECO_WIDE_NETLIST) $(PARTITION_FINAL_NETLIST)
ECO_WIDE_LABEL = final netlists $(ECO_WIDE_NETLIST) and $(PARTITION_FINAL_NETLIST)
else ifeq ($(ECO_WIDE_ON),before)
ECO_WIDE_SOURCES = $(TOP_RTL)
ECO_WIDE_PLUSARGS = +model_off
ECO_WIDE_FIELDS = 1.1
ECO_WIDE_JUDGE_ARGS = --expect-miss
ECO_WIDE_LABEL = before figure: release 1.1's RTL with the release 1.2 bench and cases, model comparison off
else
$(error ECO_WIDE_ON is rtl, netlist or before, not $(ECO_WIDE_ON))
endif

# Each case runs on its own, so that the probe's counts are that case's.
# Exit statuses are kept beside the logs and judged with them.
eco-wide: eco-source
	$(call need_files,$(ECO_WIDE_SOURCES) $(KIT_MODELS) $(ECO_WIDE_BENCH))
	@mkdir -p $(ECO_WIDE_DIR)/$(ECO_WIDE_ON)
	rm -f $(ECO_WIDE_DIR)/$(ECO_WIDE_ON)/* $(ECO_WIDE_DIR)/$(ECO_WIDE_ON).rpt
	printf '%s\n' -nospecify $(ECO_WIDE_SOURCES) $(KIT_MODELS) $(ECO_WIDE_BENCH) > $(ECO_WIDE_DIR)/$(ECO_WIDE_ON)/files.f
	for case in $(ECO_WIDE_CASES); do \
	  status=0; timeout $(ECO_WIDE_TIMEOUT_S) $(call simulate,$(ECO_WIDE_DIR)/$(ECO_WIDE_ON)/files.f,ketch_mwd_tb) \
	    +test=$$case +case_root=$(ECO_SRC)/tests/cases $(ECO_WIDE_PLUSARGS) \
	    > $(ECO_WIDE_DIR)/$(ECO_WIDE_ON)/$$case.log 2>&1 || status=$$?; \
	  echo $$status > $(ECO_WIDE_DIR)/$(ECO_WIDE_ON)/$$case.status; \
	done

	$(PYTHON_EXE) scripts/eco_wide.py --dir $(ECO_WIDE_DIR)/$(ECO_WIDE_ON) --files $(ECO_WIDE_DIR)/$(ECO_WIDE_ON)/files.f \
	  --cases $(ECO_WIDE_CASES) --balance $(ECO_WIDE_BALANCE) --ratio-max $(ECO_BANK_RATIO_MAX) \
	  --case-root $(ECO_SRC)/tests/cases --model $(ECO_SRC)/model --fields $(ECO_WIDE_FIELDS) \
	  --label "$(ECO_WIDE_LABEL)" $(ECO_WIDE_JUDGE_ARGS) --report $(ECO_WIDE_DIR)/$(ECO_WIDE_ON).rpt

eco-wide-rtl eco-wide-netlist eco-wide-before:
	$(MAKE) --no-print-directory eco-wide ECO_WIDE_ON=$(@:eco-wide-%=%)
