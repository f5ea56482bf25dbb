# Flat supply grid analysis of the whole chip

.PHONY: grid-power grid-power-tail check-grid check-grid-partition check-grid-selftest grid-estimate

GRID := $(BUILD)/grid/$(GRADE_DIR)
GRID_POWER := $(GRID)/power
GRID_LEFS := --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	--lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# static drop and current density at 1.25 times the sustained run's power
GRID_LIMITS := --scale 1.25 --drop-pct 2 --density-fraction 0.7

# Instance power of the grade's sustained run: the power runs of
# measure-idle, one for the top and one for each partition instance, and a
# tail run of the top that moves the window to the end of the workload, for
# the verifier. Sign-off's verdict on these runs is not used: the analysis
# fails on a missing table or one that is not of the layout.
GRID_INSTANCES := u_part1 u_part2 u_part3
GRID_SUSTAINED_TOP := $(MEASURE_OUT)/power_ketch_mwd/power/instances.tsv
grid_sustained = $(MEASURE_OUT)/power_mwd_partition_$(1)/power/instances.tsv

grid-power: measure-power-partition measure-power-top grid-power-tail

grid-power-tail:
	@mkdir -p $(GRID_POWER)
	sed -e 's/^from_ns = .*/from_ns = "sustained_end_ns"/' -e '/^to_ns = /d' $(TOP_CONFIG).toml \
	  > $(GRID_POWER)/ketch_mwd_tail.toml
	signoff run $(GRID_POWER)/ketch_mwd_tail.toml --only power -j $(THREADS) -D build=$(BUILD) \
	  --out $(GRID_POWER)/ketch_mwd_tail || echo "top tail power run did not pass"

# the whole chip, fed only at the top's ten taps
check-grid:
	@mkdir -p $(GRID)
	$(PYTHON_EXE) scripts/grid/flat_grid.py $(GRID_LEFS) $(GRID_LIMITS) \
	  --def $(TOP)/final/ketch_mwd.def --power $(GRID_SUSTAINED_TOP) \
	  --add-power $(GRID_POWER)/ketch_mwd_tail/power/instances.tsv=u_verify. \
	  --add-power $(GRID_POWER)/ketch_mwd_tail/power/instances.tsv=u_gate_verify. \
	  --block mwd_partition=$(PARTITION)/final/mwd_partition.def,$(call grid_sustained,u_part0) \
	  $(foreach instance,$(GRID_INSTANCES),--instance-power $(instance)=$(call grid_sustained,$(instance))) \
	  --report $(GRID)/flat.rpt

# the partition alone, fed over its own pins, for its current density
check-grid-partition:
	@mkdir -p $(GRID)
	$(PYTHON_EXE) scripts/grid/flat_grid.py $(GRID_LEFS) $(GRID_LIMITS) \
	  --def $(PARTITION)/final/mwd_partition.def --power $(call grid_sustained,u_part0) \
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
	  --block mwd_partition=$(PARTITION)/final/mwd_partition.def,$(call grid_sustained,u_part0) \
	  --report $(GRID)/estimate.rpt; test $$? -eq 2
