# Project checks of the changed top
#
# Most checks are release 1.1's own rules, run again in a sub-make whose
# build folder is ECO_LEVELS. There ketch_mwd is a link to the changed top
# and mwd_partition a folder of links to release 1.1's partition stages,
# with a checks folder of its own, so results land in ECO_TOP and nothing of
# release 1.1 is written. The sub-make may not remake any stage that the
# change did not make (ECO_KEPT), and stops instead on a missing input.

.PHONY: eco-levels eco-check-scan-top eco-check-lookup-trip-top eco-check-reset-x eco-check-rate \
	eco-flat-timing eco-flat-timing-capture eco-correlation eco-check-spares eco-check-antenna-margin \
	eco-power-configs eco-measure eco-measure-idle eco-measure-power-partition eco-measure-power-top \
	eco-measure-clock-tree eco-measure-utilization eco-grid-power eco-check-grid eco-check-grid-partition \
	eco-top-abstract eco-shift-views eco-handoff-sdc eco-handoff-views eco-check-liberty eco-check-handoff-sdc

# the changed top's whole sign-off run, and the list of spares that the change took
ECO_SIGNOFF ?= $(SIGNOFF_OUT)/ketch_mwd_eco
ECO_SPARES_TAKEN ?= $(ECO_TOP)/final/spares_taken.txt

# The change adds no scan cells and keeps the placement, so its chains are
# release 1.1's.
ECO_CHAINS ?= $(TOP)/scan_chains.txt

ECO_LEVELS := $(BUILD)/eco/levels
ECO_CONFIGS := $(ECO_TOP)/configs
ECO_POWER := $(ECO_TOP)/power
ECO_GRID := $(ECO_TOP)/grid

ECO_PARTITION_ENTRIES := synth floorplan place clock route eco final views shift_views handoff_sdc liberty \
	scan_chains.txt
ECO_KEPT := $(foreach stage,synth floorplan place clock route eco final views shift_views handoff_sdc,\
	$(ECO_LEVELS)/mwd_partition/$(stage)/stamp) \
	$(foreach stage,synth floorplan place clock route eco final,$(ECO_LEVELS)/ketch_mwd/$(stage)/stamp)

ECO_MAKE_ARGS = --no-print-directory BUILD=$(ECO_LEVELS) ECO_SRC=$(ECO_SRC) ECO_TOP=$(ECO_TOP) \
	ECO_DESIGN=$(ECO_DESIGN) ECO_SIGNOFF=$(ECO_SIGNOFF) $(addprefix -o ,$(ECO_KEPT))

# links of the sub-make's build folder
eco-levels:
	@test -s $(ECO_TOP)/final/stamp || { echo "$@: $(ECO_TOP)/final/stamp is missing"; exit 1; }
	@mkdir -p $(ECO_LEVELS)/mwd_partition/checks $(ECO_TOP)/signoff
	@ln -sfn $(abspath $(ECO_TOP)) $(ECO_LEVELS)/ketch_mwd
	@for entry in $(ECO_PARTITION_ENTRIES); do \
	  ln -sfn $(abspath $(PARTITION))/$$entry $(ECO_LEVELS)/mwd_partition/$$entry || exit 1; \
	done
	@ln -sfn $(abspath $(SIGNOFF_OUT))/mwd_partition $(ECO_TOP)/signoff/mwd_partition
	@ln -sfn $(abspath $(ECO_SIGNOFF)) $(ECO_TOP)/signoff/ketch_mwd
	@ln -sfn $(abspath $(ECO_TOP))/signoff $(ECO_LEVELS)/signoff

# netlist benches

eco-check-scan-top: eco-levels
	$(MAKE) $(ECO_MAKE_ARGS) check-scan-top TOP_CHAINS=$(ECO_CHAINS)

eco-check-lookup-trip-top: eco-source
	$(call netlist_bench,$(ECO_TOP)/checks/lookup_trip.f,mwd_lookup_trip_top_tb,$(ECO_TOP)/checks/lookup_trip.rpt, \
	  $(ECO_TOP)/final/ketch_mwd.v $(PARTITION_FINAL_NETLIST),$(ECO_SRC)/tb/mwd_lookup_trip_tb.v)

eco-check-reset-x: eco-synth
	$(call netlist_bench,$(ECO_TOP)/checks/reset_x.f,ketch_mwd_reset_x_tb,$(ECO_TOP)/checks/reset_x.rpt, \
	  $(ECO_TOP)/synth/ketch_mwd.v $(PARTITION_FINAL_NETLIST),$(ECO_SRC)/tb/ketch_mwd_reset_x_tb.v)
	$(call netlist_bench,$(ECO_TOP)/checks/reset_x_final.f,ketch_mwd_reset_x_tb,$(ECO_TOP)/checks/reset_x_final.rpt, \
	  $(ECO_TOP)/final/ketch_mwd.v $(PARTITION_FINAL_NETLIST),$(ECO_SRC)/tb/ketch_mwd_reset_x_tb.v)

# The patched copy's design description names its own cases, so both runs
# read the workload of the copy.
eco-check-rate: eco-levels eco-source
	$(MAKE) $(ECO_MAKE_ARGS) check-rate TOP_RTL="$(ECO_TOP_RTL)" RATE_DESIGN=$(ECO_DESIGN) RATE_BENCH=$(ECO_SRC)/tb/ketch_mwd_tb.sv \
	  RATE_RUN=test=workload,case_root=$(ECO_SRC)/tests/cases

# timing across the hierarchy and against sign-off

eco-flat-timing: eco-levels
	$(MAKE) $(ECO_MAKE_ARGS) flat-timing

eco-flat-timing-capture: eco-levels
	$(MAKE) $(ECO_MAKE_ARGS) flat-timing-capture

eco-correlation: eco-levels
	$(MAKE) $(ECO_MAKE_ARGS) correlation-top

# spares, with the list of those that the change took
eco-check-spares:
	$(call need_files,$(ECO_TOP)/final/ketch_mwd.def $(ECO_SPARES_TAKEN))
	@mkdir -p $(ECO_TOP)/checks
	$(PYTHON_EXE) scripts/spare_cells.py --def $(ECO_TOP)/final/ketch_mwd.def --lef $(SPARE_LEF) \
	  --mix flow/common/spares.tcl --clusters 33 --max-distance 350 --taken-list $(ECO_SPARES_TAKEN) \
	  --report $(ECO_TOP)/checks/spare_cells.rpt

eco-check-antenna-margin:
	$(call antenna_margin,$(ECO_TOP),ketch_mwd)

# power runs

# The partitions' activity comes from the changed top's bench, so their
# configurations are release 1.1's with the patched copy's design
# description. Its runs carry the copy's case folder, which sign-off names
# by its last part, so the power run's name carries it too. Any other
# difference stops the run.
eco-power-configs: eco-source
	@mkdir -p $(ECO_CONFIGS)
	$(PYTHON_EXE) scripts/eco_design.py --template designs/mwd_partition.json --root $(ECO_SRC) \
	  --out $(ECO_CONFIGS)/mwd_partition.json
	for config in mwd_partition mwd_partition.idle; do \
	  sed -e 's#^design = .*#design = "$(ECO_CONFIGS)/mwd_partition.json"#' \
	    -e 's#^workload = "test=\([a-z_]*\)"$$#workload = "test=\1,case_root=cases"#' signoff/$$config.toml \
	    > $(ECO_CONFIGS)/$$config.toml || exit 1; \
	  python3 -c 'import sys, tomllib; a, b = (tomllib.load(open(f, "rb")) for f in sys.argv[1:3]); \
	    run = a["power"].pop("workload"); \
	    sys.exit(b.pop("design") != sys.argv[3] or b["power"].pop("workload") != f"{run},case_root=cases" \
	      or a.pop("design") == sys.argv[3] or a != b)' \
	    signoff/$$config.toml $(ECO_CONFIGS)/$$config.toml $(ECO_CONFIGS)/mwd_partition.json \
	    || { echo "$(ECO_CONFIGS)/$$config.toml differs from signoff/$$config.toml in more than its design and run"; exit 1; }; \
	  for instance in $(PARTITION_INSTANCES); do \
	    python3 scripts/idle_ratio.py configure $(ECO_CONFIGS)/$$config.toml $$instance $(ECO_CONFIGS) || exit 1; \
	  done; \
	done

eco-measure: eco-measure-utilization eco-measure-clock-tree eco-measure-idle

eco-measure-idle eco-measure-power-partition eco-measure-power-top: MEASURE_OUT = $(ECO_POWER)

eco-measure-power-partition: eco-power-configs
	$(call in_step,mwd_partition)
	@mkdir -p $(MEASURE_OUT)
	for instance in $(PARTITION_INSTANCES); do \
	  $(call power_run,$(ECO_CONFIGS)/mwd_partition.$$instance.toml,power_mwd_partition_$$instance); \
	  $(call power_run,$(ECO_CONFIGS)/mwd_partition.idle.$$instance.toml,idle_mwd_partition_$$instance); \
	done

eco-measure-power-top: eco-source
	$(call in_step,ketch_mwd.eco)
	@mkdir -p $(MEASURE_OUT)
	$(call power_run,signoff/ketch_mwd.eco.toml,power_ketch_mwd)
	$(call power_run,signoff/ketch_mwd.eco.idle.toml,idle_ketch_mwd)

eco-measure-idle: eco-measure-power-partition eco-measure-power-top
	@mkdir -p $(ECO_TOP)/checks
	python3 scripts/idle_ratio.py ratio --limit-pct $(IDLE_LIMIT_PCT) \
	  --top ketch_mwd,$(MEASURE_OUT)/power_ketch_mwd,$(MEASURE_OUT)/idle_ketch_mwd \
	  $(foreach instance,$(PARTITION_INSTANCES),--block mwd_partition:$(instance),$(MEASURE_OUT)/power_mwd_partition_$(instance),$(MEASURE_OUT)/idle_mwd_partition_$(instance)) \
	  --report $(ECO_TOP)/checks/idle_ratio.rpt

eco-measure-clock-tree:
	$(call clock_tree,$(ECO_TOP),ketch_mwd,$(PARTITION)/views)

eco-measure-utilization:
	$(call utilization,$(ECO_TOP),ketch_mwd,$(ECO_TOP)/$(FINAL_STAGE)/func_slow.summary,$(PARTITION)/views/mwd_partition.lef)

# Sustained activity of the changed top for the grid, one run an instance,
# and the tail run for the verifier. As in release 1.1, sign-off's verdict
# on these runs is not used and the analysis fails on a missing table.
eco-grid-power: eco-power-configs
	@mkdir -p $(ECO_GRID)/power
	for instance in $(PARTITION_INSTANCES); do \
	  signoff run $(ECO_CONFIGS)/mwd_partition.$$instance.toml --only power -D build=$(BUILD) \
	    --out $(ECO_GRID)/power/$$instance || echo "$$instance power run did not pass"; \
	done
	signoff run signoff/ketch_mwd.eco.toml --only power -D build=$(BUILD) \
	  --out $(ECO_GRID)/power/ketch_mwd || echo "top power run did not pass"
	sed -e 's/^from_ns = .*/from_ns = "sustained_end_ns"/' -e '/^to_ns = /d' signoff/ketch_mwd.eco.toml \
	  > $(ECO_GRID)/power/ketch_mwd_tail.toml
	signoff run $(ECO_GRID)/power/ketch_mwd_tail.toml --only power -D build=$(BUILD) \
	  --out $(ECO_GRID)/power/ketch_mwd_tail || echo "top tail power run did not pass"

eco-check-grid: eco-levels
	$(MAKE) $(ECO_MAKE_ARGS) check-grid GRID=$(ECO_GRID) GRID_POWER=$(ECO_GRID)/power

eco-check-grid-partition: eco-levels
	$(MAKE) $(ECO_MAKE_ARGS) check-grid-partition GRID=$(ECO_GRID) GRID_POWER=$(ECO_GRID)/power

# views of the changed top and their checks

eco-top-abstract: eco-levels
	$(MAKE) $(ECO_MAKE_ARGS) $(ECO_LEVELS)/ketch_mwd/views/stamp

eco-shift-views: eco-levels $(PARTITION)/shift_views/stamp
	$(MAKE) $(ECO_MAKE_ARGS) $(ECO_LEVELS)/ketch_mwd/shift_views/stamp

eco-handoff-sdc: eco-levels
	$(MAKE) $(ECO_MAKE_ARGS) $(ECO_LEVELS)/ketch_mwd/handoff_sdc/stamp

eco-handoff-views: eco-top-abstract eco-shift-views eco-handoff-sdc

eco-check-liberty: eco-levels $(PARTITION)/shift_views/stamp
	$(MAKE) $(ECO_MAKE_ARGS) check-liberty LIBERTY_CHECK_RUNS="ketch_mwd.func ketch_mwd.shift"

eco-check-handoff-sdc: eco-levels $(PARTITION)/handoff_sdc/stamp
	$(MAKE) $(ECO_MAKE_ARGS) check-handoff-sdc HANDOFF_SDC_RUNS="$(filter ketch_mwd.%,$(HANDOFF_SDC_RUNS))"

# reports that go with the changed top's views; the chain order is release 1.1's
HANDOFF_REPORTS_ECO = $(ECO_TOP)/checks/clock_tree.rpt $(ECO_TOP)/checks/utilization.rpt \
	$(ECO_TOP)/checks/scan_shift.rpt $(ECO_CHAINS) $(ECO_GRID)/flat.rpt $(ECO_TOP)/checks/idle_ratio.rpt

# the project's checks of the changed top, for make signoff after the
# changed top's own sign-off run
ECO_PROJECT_CHECKS ?= eco-check-scan-top eco-check-lookup-trip-top eco-check-reset-x eco-check-rate \
	eco-flat-timing eco-flat-timing-capture eco-check-handoff-sdc eco-check-spares eco-correlation eco-measure \
	eco-grid-power eco-check-grid eco-check-grid-partition eco-check-liberty eco-check-antenna-margin
