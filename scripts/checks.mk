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

.PHONY: check-lookup-trip check-lookup-trip-rtl check-lookup-trip-partition check-lookup-trip-top check-reset-x

TOP_FINAL_NETLIST := $(TOP)/$(FINAL_STAGE)/ketch_mwd.v
PARTITION_FINAL_NETLIST := $(PARTITION)/$(FINAL_STAGE)/mwd_partition.v

# Lookup round trip: the partition's part from its lane pins, and the whole
# trip from the window-hash output register once the top has a final netlist.
check-lookup-trip: check-lookup-trip-partition $(if $(wildcard $(TOP_FINAL_NETLIST)),check-lookup-trip-top)
	@test -s $(TOP_FINAL_NETLIST) || echo "check-lookup-trip: partition part only; \
	the whole trip needs $(TOP_FINAL_NETLIST)"

# $(call rtl_bench,FILE_LIST,BENCH_TOP,REPORT,SOURCES,BENCH_FILE): a bench on
# the RTL, whose register names keep their hierarchy
define rtl_bench
	@mkdir -p $(dir $(1))
	printf '%s\n' -nospecify +define+RTL_NAMES $(4) $(KIT_MODELS) $(5) > $(1)
	$(call simulate,$(1),$(2)) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@grep -q '^RESULT DONE' $(3) || { tail -20 $(3); echo "$@: $(3) does not end in RESULT DONE"; exit 1; }
	tail -5 $(3)
endef

# The partition's part and the whole trip on the RTL. They need no layout,
# so they also run before a netlist exists.
check-lookup-trip-rtl:
	$(call rtl_bench,$(PARTITION)/checks/lookup_trip_rtl.f,mwd_lookup_trip_tb,$(PARTITION)/checks/lookup_trip_rtl.rpt, \
	  $(PARTITION_RTL),tb/mwd_lookup_trip_tb.v)
	$(call rtl_bench,$(TOP)/checks/lookup_trip_rtl.f,mwd_lookup_trip_top_tb,$(TOP)/checks/lookup_trip_rtl.rpt, \
	  $(TOP_RTL),tb/mwd_lookup_trip_tb.v)

# Requests of frames that framing errors end, on the front end's RTL, against
# the model's requests of the windows whose pixels were all taken
.PHONY: check-word-cut
WORD_CUT_DATA := tests/word_cut/frames.hex tests/word_cut/requests.hex

check-word-cut:
	$(call need_files,$(WORD_CUT_DATA))
	$(call rtl_bench,$(TOP)/checks/word_cut.f,mwd_word_cut_tb,$(TOP)/checks/word_cut.rpt, \
	  $(TOP_RTL),tb/mwd_front_end_proof.v tb/mwd_word_cut_tb.sv)

# The reset synchronizer on its own, on the RTL
.PHONY: check-reset-sync

check-reset-sync:
	$(call rtl_bench,$(TOP)/checks/reset_sync.f,mwd_reset_sync_tb,$(TOP)/checks/reset_sync.rpt, \
	  rtl/lib/mwd_reset_sync.v,tb/mwd_reset_sync_tb.v)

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

# Idle gates: the line buffer's clock gate and SRAM enables must be off once
# no pixel has been offered for 256 cycles. The bench may watch only the
# ports, so a bound probe reads them in the RTL, in the bench's idle run.
.PHONY: check-idle-gates
IDLE_GATES_DIR = $(TOP)/checks/idle_gates

check-idle-gates:
	@mkdir -p $(IDLE_GATES_DIR)
	printf '%s\n' -nospecify $(TOP_RTL) $(KIT_MODELS) tb/mwd_idle_probe.sv tb/ketch_mwd_tb.sv > $(IDLE_GATES_DIR)/files.f
	$(PYTHON_EXE) scripts/rate.py plusargs --design designs/ketch_mwd.json --run test=idle > $(IDLE_GATES_DIR)/plusargs
	$(call simulate,$(IDLE_GATES_DIR)/files.f,ketch_mwd_tb) $$(cat $(IDLE_GATES_DIR)/plusargs) \
	  > $(IDLE_GATES_DIR)/idle.log 2>&1 || { tail -20 $(IDLE_GATES_DIR)/idle.log; exit 1; }
	@grep -q '^SUMMARY test=idle' $(IDLE_GATES_DIR)/idle.log && grep -q '^BENCH PASS' $(IDLE_GATES_DIR)/idle.log \
	  || { tail -20 $(IDLE_GATES_DIR)/idle.log; echo "$@: the idle run did not pass"; exit 1; }
	@! grep -q 'idle probe' $(IDLE_GATES_DIR)/idle.log || { grep 'idle probe' $(IDLE_GATES_DIR)/idle.log; exit 1; }
	@echo "PASS line buffer gate and SRAM enables off with no pixel in flight (idle run)"

# spare clusters on the final DEF of each level: mix, ties, open outputs and
# the distance from every register
.PHONY: check-spares
SPARE_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# dangling wiring: no routed end of a signal net, at either level, that
# reaches no pin, wire or via of its net
DANGLING_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

.PHONY: check-dangling
check-dangling:
	$(call need_files,$(PARTITION)/$(FINAL_STAGE)/mwd_partition.def $(TOP)/$(FINAL_STAGE)/ketch_mwd.def $(PARTITION)/views/mwd_partition.lef)
	@mkdir -p $(PARTITION)/checks $(TOP)/checks
	$(PYTHON_EXE) scripts/dangling_wires.py $(PARTITION)/$(FINAL_STAGE)/mwd_partition.def \
	  $(addprefix --lef ,$(DANGLING_LEFS)) --report $(PARTITION)/checks/dangling.rpt
	$(PYTHON_EXE) scripts/dangling_wires.py $(TOP)/$(FINAL_STAGE)/ketch_mwd.def \
	  $(addprefix --lef ,$(DANGLING_LEFS) $(PARTITION)/views/mwd_partition.lef) --report $(TOP)/checks/dangling.rpt

check-spares:
	@mkdir -p $(PARTITION)/checks $(TOP)/checks
	$(PYTHON_EXE) scripts/spare_cells.py --def $(PARTITION)/$(FINAL_STAGE)/mwd_partition.def --lef $(SPARE_LEF) \
	  --mix flow/common/spares.tcl --clusters 13 --max-distance 225 --report $(PARTITION)/checks/spare_cells.rpt
	$(PYTHON_EXE) scripts/spare_cells.py --def $(TOP)/$(FINAL_STAGE)/ketch_mwd.def --lef $(SPARE_LEF) \
	  --mix flow/common/spares.tcl --clusters 33 --max-distance 350 --report $(TOP)/checks/spare_cells.rpt

# hold buffers of each level by what their chains end at (scan shift, SRAM
# pins, functional), and at the top also by the clocks of the shortest path
# through each, at most release 1.3's counts
.PHONY: check-hold-buffers check-hold-buffers-partition check-hold-buffers-top
PARTITION_HOLD_BUFFERS := 300
TOP_HOLD_BUFFERS := 1528
HOLD_LEFS := --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

check-hold-buffers:
	@status=0; \
	$(MAKE) --no-print-directory check-hold-buffers-partition || status=1; \
	$(MAKE) --no-print-directory check-hold-buffers-top || status=1; \
	exit $$status

# Each buffer with the shortest path through it, as its cause. A hold buffer
# on a bank SRAM's input means that the SRAM's clock lead fell short.
check-hold-buffers-partition:
	@mkdir -p $(PARTITION)/checks
	rm -f $(PARTITION)/checks/hold_paths.tsv
	RESULTS_DIR=$(PARTITION) DESIGN_NAME=mwd_partition CORNER=fast HOLD_PATHS=$(PARTITION)/checks/hold_paths.tsv \
	  $(call layout,scripts/hold_paths.tcl,$(PARTITION)/checks/hold_paths.log) \
	  || echo "check-hold-buffers-partition: the timing run failed"
	$(PYTHON_EXE) scripts/hold_buffers.py --netlist $(PARTITION)/$(FINAL_STAGE)/mwd_partition.v $(HOLD_LEFS) \
	  --paths $(PARTITION)/checks/hold_paths.tsv --max $(PARTITION_HOLD_BUFFERS) --max-class "SRAM pins=0" \
	  --report $(PARTITION)/checks/hold_buffers.rpt

# Hold is timed at the fast corner, where it binds, and it does not depend
# on the grade.
check-hold-buffers-top:
	@mkdir -p $(TOP)/checks
	rm -f $(TOP)/checks/hold_paths.tsv
	RESULTS_DIR=$(TOP) BLOCK_DIR=$(PARTITION)/views DESIGN_NAME=ketch_mwd CORNER=fast \
	  HOLD_PATHS=$(TOP)/checks/hold_paths.tsv $(call layout,scripts/hold_paths.tcl,$(TOP)/checks/hold_paths.log) \
	  || echo "check-hold-buffers-top: the timing run failed"
	$(PYTHON_EXE) scripts/hold_buffers.py --netlist $(TOP)/$(FINAL_STAGE)/ketch_mwd.v $(HOLD_LEFS) \
	  --block-lef $(PARTITION)/views/mwd_partition.lef --paths $(TOP)/checks/hold_paths.tsv \
	  --max $(TOP_HOLD_BUFFERS) --report $(TOP)/checks/hold_buffers.rpt
