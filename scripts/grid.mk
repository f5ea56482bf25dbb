# Flat supply grid analysis of the whole chip

.PHONY: grid-power check-grid check-grid-partition check-grid-selftest grid-estimate

GRID := $(BUILD)/grid
GRID_POWER := $(BUILD)/grid/power
GRID_LEFS := --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	--lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# static drop and current density at 1.25 times the sustained run's power
GRID_LIMITS := --scale 1.25 --drop-pct 2 --density-fraction 0.7

# Instance power from the workload run, one sign-off power run each.
# The partition's bench follows u_part0 of the top's bench, so the other
# three instances run from copies of its design file that name them. The
# top's tail run moves the window to the end of the workload, for the
# verifier. Sign-off's verdict on these runs is not used: the analysis
# fails on a missing table or one that is not of the layout.
GRID_INSTANCES := u_part1 u_part2 u_part3

grid-power:
	@mkdir -p $(GRID_POWER)
	signoff run signoff/mwd_partition.toml --only power -D build=$(BUILD) \
	  --out $(GRID_POWER)/u_part0 || echo "u_part0 power run did not pass"
	for instance in $(GRID_INSTANCES); do \
	  sed 's/"dut.u_part0"/"dut.'$$instance'"/' designs/mwd_partition.json > $(GRID_POWER)/$$instance.json; \
	  sed 's#^design = .*#design = "$(GRID_POWER)/'$$instance'.json"#' signoff/mwd_partition.toml \
	    > $(GRID_POWER)/$$instance.toml; \
	  signoff run $(GRID_POWER)/$$instance.toml --only power -D build=$(BUILD) \
	    --out $(GRID_POWER)/$$instance || echo "$$instance power run did not pass"; \
	done
	signoff run signoff/ketch_mwd.toml --only power -D build=$(BUILD) \
	  --out $(GRID_POWER)/ketch_mwd || echo "top power run did not pass"
	sed -e 's/^from_ns = .*/from_ns = "sustained_end_ns"/' -e '/^to_ns = /d' signoff/ketch_mwd.toml \
	  > $(GRID_POWER)/ketch_mwd_tail.toml
	signoff run $(GRID_POWER)/ketch_mwd_tail.toml --only power -D build=$(BUILD) \
	  --out $(GRID_POWER)/ketch_mwd_tail || echo "top tail power run did not pass"

# the whole chip, fed only at the top's ten taps
check-grid:
	@mkdir -p $(GRID)
	$(PYTHON_EXE) scripts/grid/flat_grid.py $(GRID_LEFS) $(GRID_LIMITS) \
	  --def $(TOP)/final/ketch_mwd.def --power $(GRID_POWER)/ketch_mwd/power/instances.tsv \
	  --add-power $(GRID_POWER)/ketch_mwd_tail/power/instances.tsv=u_verify. \
	  --add-power $(GRID_POWER)/ketch_mwd_tail/power/instances.tsv=u_gate_verify. \
	  --block mwd_partition=$(PARTITION)/final/mwd_partition.def,$(GRID_POWER)/u_part0/power/instances.tsv \
	  $(foreach instance,$(GRID_INSTANCES),--instance-power $(instance)=$(GRID_POWER)/$(instance)/power/instances.tsv) \
	  --report $(GRID)/flat.rpt

# the partition alone, fed over its own pins, for its current density
check-grid-partition:
	@mkdir -p $(GRID)
	$(PYTHON_EXE) scripts/grid/flat_grid.py $(GRID_LEFS) $(GRID_LIMITS) \
	  --def $(PARTITION)/final/mwd_partition.def --power $(GRID_POWER)/u_part0/power/instances.tsv \
	  --report $(GRID)/partition.rpt

# known drops and tap currents of one inverter on a rail, and three broken inputs that must fail
check-grid-selftest:
	$(PYTHON_EXE) scripts/grid/test_flat_grid.py

# Estimate for a placed top: its cells at twice the power density of the
# partition's measured cells, and each line-buffer SRAM at twice the busier
# partition SRAM. An estimate ends with exit code 2.
GRID_ESTIMATE_CELL_MW_PER_MM2 ?= 40
GRID_ESTIMATE_SRAM_MW ?= 2.4

grid-estimate:
	@mkdir -p $(GRID)
	$(PYTHON_EXE) scripts/grid/flat_grid.py $(GRID_LEFS) $(GRID_LIMITS) \
	  --def $(TOP)/place/ketch_mwd.def --uniform-mw-per-mm2 $(GRID_ESTIMATE_CELL_MW_PER_MM2) \
	  --macro-mw RM_IHPSG13_1P_512x64_c2_bm_bist=$(GRID_ESTIMATE_SRAM_MW) \
	  --block mwd_partition=$(PARTITION)/final/mwd_partition.def,$(GRID_POWER)/u_part0/power/instances.tsv \
	  --report $(GRID)/estimate.rpt; test $$? -eq 2
