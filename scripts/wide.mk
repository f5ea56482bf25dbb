# Full-width cases at two pixels a cycle on the RTL and on the final netlists
#
# No stall cycle over the second frame's frame-cycles window beyond the cycle
# that starting the frame takes, in any of the cases, and in wide_text no
# bank with more than 1.5 times the mean lookups (Ketch-MWD specification,
# section "Release 1.2"). The sign-off bench judges the stall cycles of the
# RTL; these runs judge the final netlists too, and the bank balance, which
# the bank probe reads at the partitions' lane pins.

.PHONY: wide wide-rtl wide-netlist

WIDE_CASES := wide_text wide_stripes wide_dots
WIDE_BALANCE := wide_text
WIDE_BANK_RATIO_MAX := 1.5
WIDE_TIMEOUT_S ?= 1800
WIDE_DIR = $(BUILD)/wide
WIDE_BENCH := tb/mwd_bank_probe.sv tb/ketch_mwd_tb.sv

# what wide simulates: rtl or netlist (the top's final netlist with the partition's)
WIDE_ON ?= rtl

ifeq ($(WIDE_ON),rtl)
WIDE_SOURCES = $(TOP_RTL)
WIDE_LABEL = the RTL (rtl/)
else ifeq ($(WIDE_ON),netlist)
WIDE_SOURCES = $(TOP_FINAL_NETLIST) $(PARTITION_FINAL_NETLIST)
WIDE_LABEL = final netlists $(TOP_FINAL_NETLIST) and $(PARTITION_FINAL_NETLIST)
else
$(error WIDE_ON is rtl or netlist, not $(WIDE_ON))
endif

# Each case runs on its own, so that the probe's counts are that case's.
# Exit statuses are kept beside the logs and judged with them.
wide:
	$(call need_files,$(WIDE_SOURCES) $(KIT_MODELS) $(WIDE_BENCH))
	@mkdir -p $(WIDE_DIR)/$(WIDE_ON)
	rm -f $(WIDE_DIR)/$(WIDE_ON)/* $(WIDE_DIR)/$(WIDE_ON).rpt
	printf '%s\n' -nospecify $(WIDE_SOURCES) $(KIT_MODELS) $(WIDE_BENCH) > $(WIDE_DIR)/$(WIDE_ON)/files.f
	for case in $(WIDE_CASES); do \
	  status=0; timeout $(WIDE_TIMEOUT_S) $(call simulate,$(WIDE_DIR)/$(WIDE_ON)/files.f,ketch_mwd_tb) \
	    +test=$$case > $(WIDE_DIR)/$(WIDE_ON)/$$case.log 2>&1 || status=$$?; \
	  echo $$status > $(WIDE_DIR)/$(WIDE_ON)/$$case.status; \
	done
	$(PYTHON_EXE) scripts/wide_cases.py --dir $(WIDE_DIR)/$(WIDE_ON) --files $(WIDE_DIR)/$(WIDE_ON)/files.f \
	  --cases $(WIDE_CASES) --balance $(WIDE_BALANCE) --ratio-max $(WIDE_BANK_RATIO_MAX) \
	  --case-root tests/cases --model model --fields 1.2 \
	  --label "$(WIDE_LABEL)" --report $(WIDE_DIR)/$(WIDE_ON).rpt

wide-rtl wide-netlist:
	$(MAKE) --no-print-directory wide WIDE_ON=$(@:wide-%=%)
