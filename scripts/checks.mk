# Project checks on the placed and routed levels

.PHONY: check-scan-partition check-scan-top

FINAL_STAGE ?= final

# stop with a message when an input file is missing or empty
need_files = @for file in $(1); do test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done

# chain order files, written at placement
PARTITION_CHAINS ?= $(PARTITION)/scan_chains.txt
TOP_CHAINS ?= $(TOP)/scan_chains.txt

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
	  --netlist $(PARTITION)/$(FINAL_STAGE)/mwd_partition.v --chains $(PARTITION_CHAINS)=4x4:u_part \
	  --chains $(TOP_CHAINS))

# Netlist benches in four states with the kit's cell models. Each bench ends
# with RESULT DONE, or with RESULT FAIL and an error.
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# $(call netlist_bench,FILE_LIST,BENCH_TOP,REPORT,NETLISTS,BENCH_FILE)
define netlist_bench
	$(call need_files,$(4))
	@mkdir -p $(dir $(1))
	printf '%s\n' -nospecify $(4) $(KIT_MODELS) $(5) > $(1)
	$(call simulate,$(1),$(2)) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@grep -q '^RESULT DONE' $(3) || { tail -20 $(3); echo "$@: $(3) does not end in RESULT DONE"; exit 1; }
	tail -5 $(3)
endef

.PHONY: check-lookup-trip check-lookup-trip-partition check-lookup-trip-top check-reset-x

TOP_FINAL_NETLIST := $(TOP)/$(FINAL_STAGE)/ketch_mwd.v
PARTITION_FINAL_NETLIST := $(PARTITION)/$(FINAL_STAGE)/mwd_partition.v

# Lookup round trip: the partition's part from its lane pins, and the whole
# trip from the window-hash output register once the top has a final netlist.
check-lookup-trip: check-lookup-trip-partition $(if $(wildcard $(TOP_FINAL_NETLIST)),check-lookup-trip-top)
	@test -s $(TOP_FINAL_NETLIST) || echo "check-lookup-trip: partition part only; \
	the whole trip needs $(TOP_FINAL_NETLIST)"

check-lookup-trip-partition:
	$(call netlist_bench,$(PARTITION)/checks/lookup_trip.f,mwd_lookup_trip_tb,$(PARTITION)/checks/lookup_trip.rpt, \
	  $(PARTITION_FINAL_NETLIST),tb/mwd_lookup_trip_tb.v)

check-lookup-trip-top:
	$(call netlist_bench,$(TOP)/checks/lookup_trip.f,mwd_lookup_trip_top_tb,$(TOP)/checks/lookup_trip.rpt, \
	  $(TOP_FINAL_NETLIST) $(PARTITION_FINAL_NETLIST),tb/mwd_lookup_trip_tb.v)

# Outputs after reset from an unknown state, on the top's synthesized netlist
# and also on its final one once that exists
check-reset-x:
	$(call netlist_bench,$(TOP)/checks/reset_x.f,ketch_mwd_reset_x_tb,$(TOP)/checks/reset_x.rpt, \
	  $(TOP)/synth/ketch_mwd.v $(PARTITION_FINAL_NETLIST),tb/ketch_mwd_reset_x_tb.v)
ifneq ($(wildcard $(TOP_FINAL_NETLIST)),)
	$(call netlist_bench,$(TOP)/checks/reset_x_final.f,ketch_mwd_reset_x_tb,$(TOP)/checks/reset_x_final.rpt, \
	  $(TOP_FINAL_NETLIST) $(PARTITION_FINAL_NETLIST),tb/ketch_mwd_reset_x_tb.v)
else
	@echo "check-reset-x: synthesized top only; $(TOP_FINAL_NETLIST) does not exist yet"
endif
