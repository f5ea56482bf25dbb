# Project measurements on the routed levels

.PHONY: measure measure-idle measure-power-partition measure-power-top measure-clock-tree measure-utilization

MEASURE_OUT ?= $(BUILD)/signoff

# the specification's limit on idle standard-cell power, in percent of the sustained run's
IDLE_LIMIT_PCT := 15

measure: measure-utilization measure-clock-tree measure-idle

# idle power

# The power check's own items are judged by idle_ratio.py. The run's verdict
# also counts the pending list, so its exit status is not used here.
# $(call power_run,CONFIG,OUT)
define power_run
	@mkdir -p $(MEASURE_OUT)
	signoff run signoff/$(1).toml --only power -j $(THREADS) -D build=$(BUILD) --out $(MEASURE_OUT)/$(2) \
	  > $(MEASURE_OUT)/$(2).log 2>&1 || true
	tail -3 $(MEASURE_OUT)/$(2).log
endef

# The idle configuration repeats its level's own, so any other difference
# between the two stops the measurement.
# $(call in_step,LEVEL)
define in_step
	python3 -c 'import sys, tomllib; a, b = (tomllib.load(open(f, "rb")) for f in sys.argv[1:]); \
	  [d.pop("power") for d in (a, b)]; sys.exit(a != b)' signoff/$(1).toml signoff/$(1).idle.toml \
	  || { echo "signoff/$(1).idle.toml differs from signoff/$(1).toml outside [power]"; exit 1; }
endef

measure-power-partition:
	$(call in_step,mwd_partition)
	$(call power_run,mwd_partition,power_mwd_partition)
	$(call power_run,mwd_partition.idle,idle_mwd_partition)

measure-power-top:
	$(call in_step,ketch_mwd)
	$(call power_run,ketch_mwd,power_ketch_mwd)
	$(call power_run,ketch_mwd.idle,idle_ketch_mwd)

measure-idle: measure-power-partition measure-power-top
	@mkdir -p $(TOP)/checks
	python3 scripts/idle_ratio.py --limit-pct $(IDLE_LIMIT_PCT) \
	  --top ketch_mwd,$(MEASURE_OUT)/power_ketch_mwd,$(MEASURE_OUT)/idle_ketch_mwd \
	  --block mwd_partition,$(MEASURE_OUT)/power_mwd_partition,$(MEASURE_OUT)/idle_mwd_partition \
	  --report $(TOP)/checks/idle_ratio.rpt

# clock tree, one session for each corner

# $(call clock_tree,LEVEL_DIR,DESIGN,BLOCK_DIR)
define clock_tree
	@mkdir -p $(1)/checks
	rm -f $(1)/checks/clock_tree.rpt
	for corner in slow fast; do \
	  DESIGN_NAME=$(2) CORNER=$$corner DEF=$(1)/$(FINAL_STAGE)/$(2).def SPEF=$(1)/$(FINAL_STAGE)/$(2)_$$corner.spef \
	    BLOCK_DIR=$(3) REPORT=$(1)/checks/clock_tree_$$corner.rpt \
	    $(call layout,scripts/clock_tree.tcl,$(1)/checks/clock_tree_$$corner.log); \
	done
	cat $(1)/checks/clock_tree_slow.rpt $(1)/checks/clock_tree_fast.rpt > $(1)/checks/clock_tree.rpt
	cat $(1)/checks/clock_tree.rpt
endef

measure-clock-tree:
	$(call clock_tree,$(PARTITION),mwd_partition,)
	$(call clock_tree,$(TOP),ketch_mwd,$(PARTITION)/views)

# utilization of the rows, and the channels between the partitions

PARTITION_SUMMARY ?= $(PARTITION)/$(FINAL_STAGE)/func_slow.summary
TOP_SUMMARY ?= $(TOP)/$(FINAL_STAGE)/func_slow.summary

# $(call utilization,LEVEL_DIR,DESIGN,SUMMARY,BLOCK_LEF)
define utilization
	@mkdir -p $(1)/checks
	DESIGN_NAME=$(2) DEF=$(1)/$(FINAL_STAGE)/$(2).def SUMMARY=$(3) BLOCK_LEF=$(4) \
	  REPORT=$(1)/checks/utilization.rpt openroad -no_splash -exit scripts/utilization.tcl \
	  > $(1)/checks/utilization.log 2>&1 || { tail -20 $(1)/checks/utilization.log; exit 1; }
	cat $(1)/checks/utilization.rpt
endef

measure-utilization:
	$(call utilization,$(PARTITION),mwd_partition,$(PARTITION_SUMMARY),)
	$(call utilization,$(TOP),ketch_mwd,$(TOP_SUMMARY),$(PARTITION)/views/mwd_partition.lef)
