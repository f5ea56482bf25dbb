# Project checks on the placed and routed levels

.PHONY: check-scan-partition check-scan-top

FINAL_STAGE ?= final

# Chain order files, wherever the layout writes them; they give lengths only.
PARTITION_CHAINS ?= $(firstword $(wildcard $(PARTITION)/$(FINAL_STAGE)/*chain* $(PARTITION)/*chain*) missing-partition-chain-order)
TOP_CHAINS ?= $(firstword $(wildcard $(TOP)/$(FINAL_STAGE)/*chain* $(TOP)/*chain*) missing-top-chain-order)

# $(call scan_shift,LEVEL_DIR,DESIGN,BENCH_ARGS)
define scan_shift
	@mkdir -p $(1)/checks/scan
	python3 scripts/scan_shift.py bench --design $(2) $(3) --out $(1)/checks/scan \
	  --report $(1)/checks/scan_shift.rpt
	cd $(1)/checks/scan && $(call simulate,scan_shift.f,scan_shift_tb) > sim.log 2>&1 || true
	python3 scripts/scan_shift.py judge --design $(2) --log $(1)/checks/scan/sim.log \
	  --report $(1)/checks/scan_shift.rpt
endef

check-scan-partition:
	$(call scan_shift,$(PARTITION),mwd_partition,--netlist $(PARTITION)/$(FINAL_STAGE)/mwd_partition.v \
	  --chains $(PARTITION_CHAINS))

check-scan-top:
	$(call scan_shift,$(TOP),ketch_mwd,--netlist $(TOP)/$(FINAL_STAGE)/ketch_mwd.v \
	  --netlist $(PARTITION)/$(FINAL_STAGE)/mwd_partition.v --chains $(PARTITION_CHAINS)=4x4 \
	  --chains $(TOP_CHAINS))

# lookup round trip on the partition's final netlist, and the outputs after
# reset from an unknown state; both benches stop with an error on a miss
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

.PHONY: check-lookup-trip check-reset-x

check-lookup-trip:
	@mkdir -p $(PARTITION)/checks
	printf '%s\n' -nospecify $(PARTITION)/$(FINAL_STAGE)/mwd_partition.v $(KIT_MODELS) \
	  tb/mwd_lookup_trip_tb.v > $(PARTITION)/checks/lookup_trip.f
	$(call simulate,$(PARTITION)/checks/lookup_trip.f,mwd_lookup_trip_tb) \
	  > $(PARTITION)/checks/lookup_trip.rpt 2>&1 || { tail -20 $(PARTITION)/checks/lookup_trip.rpt; exit 1; }
	tail -5 $(PARTITION)/checks/lookup_trip.rpt

check-reset-x:
	@mkdir -p $(TOP)/checks
	printf '%s\n' -nospecify $(TOP)/synth/ketch_mwd.v $(PARTITION)/$(FINAL_STAGE)/mwd_partition.v \
	  $(KIT_MODELS) tb/ketch_mwd_reset_x_tb.v > $(TOP)/checks/reset_x.f
	$(call simulate,$(TOP)/checks/reset_x.f,ketch_mwd_reset_x_tb) \
	  > $(TOP)/checks/reset_x.rpt 2>&1 || { tail -20 $(TOP)/checks/reset_x.rpt; exit 1; }
	tail -5 $(TOP)/checks/reset_x.rpt
