# Ketch-MWD implementation: the partition, then the top, from RTL to placement
#
# Each stage keeps a stamp with the digest of its inputs' contents and runs
# again only when that digest changes. The tools' own commands are in tools/.

include tools/tools.mk

BUILD ?= build
IMAGES ?= doc/images
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3
export PLATFORM_DIR

# RTL as the design files list it, or flat in rtl/ until it is sorted
PARTITION_RTL ?= $(sort $(wildcard rtl/lib/*.v rtl/partition/*.v))
TOP_RTL ?= $(sort $(wildcard rtl/lib/*.v rtl/partition/*.v rtl/top/*.v))
ifeq ($(strip $(TOP_RTL)),)
PARTITION_RTL := $(sort $(wildcard rtl/*.v))
TOP_RTL := $(PARTITION_RTL)
endif

PARTITION := $(BUILD)/mwd_partition
TOP := $(BUILD)/ketch_mwd
include scripts/grades.mk
COMMON := $(filter-out $(addprefix flow/common/,image.tcl clock.tcl route.tcl eco.tcl final.tcl),$(sort $(wildcard flow/common/*.tcl)))
VIEWS := $(PARTITION)/views/mwd_partition_slow.lib $(PARTITION)/views/mwd_partition.lef \
	$(PARTITION)/views/mwd_partition_typ.lib $(PARTITION)/views/mwd_partition_fast.lib

.PHONY: all partition-synth partition-floorplan partition-place partition-clock partition-route \
	partition-eco partition-final partition-abstract \
	top-synth top-floorplan top-place top-clock top-route top-trim top-eco top-final images check FORCE

all: top-place

# digest of the files' contents, in a fixed order
digest = sha256sum $(sort $(1)) | cut -d' ' -f1 | sha256sum | cut -c1-64
current = test -f $(1) && test "$$(cat $(1))" = "$$($(call digest,$(2)))"
seal = $(call digest,$(2)) > $(1)

# $(call stage,STAMP,INPUTS,TITLE,COMMANDS)
define stage
	@mkdir -p $(dir $(1))
	@if $(call current,$(1),$(2)); then echo "$(3) is current"; else \
	  echo "$(3)"; rm -f $(1); $(4) && $(call seal,$(1),$(2)); fi
endef

# partition

PARTITION_SYNTH_IN := $(PARTITION_RTL) constraints/mwd_partition.func.sdc tools/synth.tcl tools/tools.mk
PARTITION_FLOORPLAN_IN := $(PARTITION)/synth/mwd_partition.v constraints/mwd_partition.func.sdc \
	constraints/mwd_partition.pins $(COMMON) $(LAYOUT_HOOKS) \
	$(addprefix flow/mwd_partition/,setup.tcl floorplan.tcl pdn.tcl)
PARTITION_PLACE_IN := $(PARTITION)/floorplan/mwd_partition.odb constraints/mwd_partition.func.sdc \
	constraints/mwd_partition.shift.sdc $(COMMON) $(LAYOUT_HOOKS) \
	$(addprefix flow/mwd_partition/,setup.tcl place.tcl)
PARTITION_CLOCK_IN := $(PARTITION)/place/mwd_partition.odb constraints/mwd_partition.func.sdc \
	$(COMMON) $(LAYOUT_HOOKS) flow/mwd_partition/setup.tcl flow/mwd_partition/clock_balance.tcl
PARTITION_ROUTE_IN := $(PARTITION)/clock/mwd_partition.odb $(PARTITION_CLOCK_IN)
PARTITION_ECO_IN := $(PARTITION)/route/mwd_partition.odb $(PARTITION_CLOCK_IN)
PARTITION_FINAL_IN := $(PARTITION)/eco/mwd_partition.odb $(PARTITION_CLOCK_IN) flow/common/gds.py
PARTITION_ABSTRACT_IN := $(PARTITION)/final/mwd_partition.odb $(PARTITION)/final/mwd_partition.spef \
	constraints/mwd_partition.func.sdc $(COMMON) $(LAYOUT_HOOKS) \
	$(addprefix flow/mwd_partition/,setup.tcl abstract.tcl)

partition-synth: $(PARTITION)/synth/stamp
partition-floorplan: $(PARTITION)/floorplan/stamp
partition-place: $(PARTITION)/place/stamp
partition-clock: $(PARTITION)/clock/stamp
partition-route: $(PARTITION)/route/stamp
partition-eco: $(PARTITION)/eco/stamp
partition-final: $(PARTITION)/final/stamp
partition-abstract: $(PARTITION)/views/stamp

$(PARTITION)/synth/stamp: FORCE
	$(call stage,$@,$(PARTITION_SYNTH_IN),synthesis of mwd_partition, \
	  printf '%s\n' $(PARTITION_RTL) > $(@D)/files.txt && \
	  $(call synthesize,mwd_partition,$(@D),constraints/mwd_partition.func.sdc,$(@D)/files.txt,rst_n))

$(PARTITION)/floorplan/stamp: $(PARTITION)/synth/stamp FORCE
	$(call stage,$@,$(PARTITION_FLOORPLAN_IN),floorplan of mwd_partition, \
	  RESULTS_DIR=$(PARTITION) $(call layout,flow/mwd_partition/floorplan.tcl,$(@D)/floorplan.log))

$(PARTITION)/place/stamp: $(PARTITION)/floorplan/stamp FORCE
	$(call stage,$@,$(PARTITION_PLACE_IN),placement of mwd_partition, \
	  RESULTS_DIR=$(PARTITION) $(call layout,flow/mwd_partition/place.tcl,$(@D)/place.log) && \
	  RESULTS_DIR=$(PARTITION) DESIGN_NAME=mwd_partition STAGE=place MODE=shift \
	    $(call layout,flow/common/report_mode.tcl,$(@D)/shift.log))

# $(call run_stage,LEVEL_DIR,DESIGN,STAGE[,BLOCK_VIEWS[,single]]): one layout stage
# after placement, with the slow and fast corners loaded unless single
run_stage = RESULTS_DIR=$(1) DESIGN_NAME=$(2) $(if $(4),BLOCK_DIR=$(4)) \
	$(if $(5),,CORNERS="slow fast") $(call layout,flow/common/$(3).tcl,$(1)/$(3)/$(3).log)

# $(call shift_eco,LEVEL_DIR,DESIGN[,BLOCK_VIEWS]): the ECO's hold round in scan shift
shift_eco = MODE=shift RESULTS_DIR=$(1) DESIGN_NAME=$(2) $(if $(3),BLOCK_DIR=$(3)) CORNERS="slow fast" \
	$(call layout,flow/common/eco.tcl,$(1)/eco/eco_shift.log)

# $(call capture_eco,LEVEL_DIR,DESIGN[,BLOCK_VIEWS]): the ECO's hold round in scan
# capture, where scan_en is free and its paths to the scan and test enables
# get hold repair
capture_eco = MODE=capture RESULTS_DIR=$(1) DESIGN_NAME=$(2) $(if $(3),BLOCK_DIR=$(3)) CORNERS="slow fast" \
	$(call layout,flow/common/eco.tcl,$(1)/eco/eco_capture.log)

# $(call final_reports,LEVEL_DIR,DESIGN[,BLOCK_VIEWS]): every mode at both corners, one session each
final_reports = for mode in func shift capture; do for corner in slow fast; do \
	  RESULTS_DIR=$(1) DESIGN_NAME=$(2) $(if $(3),BLOCK_DIR=$(3)) STAGE=final MODE=$$mode CORNER=$$corner \
	    $(call layout,flow/common/report_mode.tcl,$(1)/final/report_$${mode}_$$corner.log) || exit 1; \
	  done; done

# $(call stream_gds,LEVEL_DIR,DESIGN[,BLOCK_LEF,BLOCK_GDS]): the final DEF to GDS
stream_gds = $(PYTHON_EXE) flow/common/gds.py $(2) $(1)/final/$(2).def $(1)/final/$(2).gds \
	$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(3) -- \
	$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(4) \
	> $(1)/final/gds.log 2>&1 || { tail -5 $(1)/final/gds.log; exit 1; }

# clock tree, routing and ECO repair at the slow and fast corners together
$(PARTITION)/clock/stamp: $(PARTITION)/place/stamp FORCE
	$(call stage,$@,$(PARTITION_CLOCK_IN) flow/common/clock.tcl,clock tree of mwd_partition, \
	  $(call run_stage,$(PARTITION),mwd_partition,clock))

$(PARTITION)/route/stamp: $(PARTITION)/clock/stamp FORCE
	$(call stage,$@,$(PARTITION_ROUTE_IN) flow/common/route.tcl,routing of mwd_partition, \
	  $(call run_stage,$(PARTITION),mwd_partition,route))

$(PARTITION)/eco/stamp: $(PARTITION)/route/stamp FORCE
	$(call stage,$@,$(PARTITION_ECO_IN) flow/common/eco.tcl,ECO of mwd_partition, \
	  $(call run_stage,$(PARTITION),mwd_partition,eco) && \
	  $(call shift_eco,$(PARTITION),mwd_partition))

# final netlists, DEF, parasitics and GDS
$(PARTITION)/final/stamp: $(PARTITION)/eco/stamp FORCE
	$(call stage,$@,$(PARTITION_FINAL_IN) flow/common/final.tcl,final views of mwd_partition, \
	  $(call run_stage,$(PARTITION),mwd_partition,final,,single) && \
	  $(call final_reports,$(PARTITION),mwd_partition) && \
	  $(call stream_gds,$(PARTITION),mwd_partition))

# one session for each corner's view
$(PARTITION)/views/stamp: $(PARTITION)/final/stamp FORCE
	$(call stage,$@,$(PARTITION_ABSTRACT_IN),abstract of mwd_partition, \
	  for corner in slow typ fast; do \
	    RESULTS_DIR=$(PARTITION) CORNER=$$corner \
	      $(call layout,flow/mwd_partition/abstract.tcl,$(@D)/abstract_$$corner.log) || exit 1; \
	  done)

include tools/equivalence.mk
include tools/mutant_proofs.mk
include scripts/checks.mk
include scripts/rate.mk
include scripts/flat.mk
include scripts/handoff.mk
include scripts/measure.mk
include scripts/grid.mk
include scripts/correlation.mk
include scripts/antenna.mk

# top

TOP_SYNTH_IN := $(TOP_RTL) $(VIEWS) constraints/ketch_mwd.func.sdc tools/synth.tcl tools/tools.mk
TOP_FLOORPLAN_IN := $(TOP)/synth/ketch_mwd.v $(VIEWS) constraints/ketch_mwd.func.sdc constraints/ketch_mwd.pins \
	$(COMMON) $(LAYOUT_HOOKS) $(addprefix flow/ketch_mwd/,setup.tcl antenna.tcl floorplan.tcl pdn.tcl)
TOP_PLACE_IN := $(TOP)/floorplan/ketch_mwd.odb $(VIEWS) constraints/ketch_mwd.func.sdc \
	constraints/ketch_mwd.shift.sdc $(COMMON) $(LAYOUT_HOOKS) $(addprefix flow/ketch_mwd/,setup.tcl antenna.tcl place.tcl)

top-synth: $(TOP)/synth/stamp
top-floorplan: $(TOP)/floorplan/stamp
top-place: $(TOP)/place/stamp

$(TOP)/synth/stamp: $(PARTITION)/views/stamp FORCE
	$(call stage,$@,$(TOP_SYNTH_IN),synthesis of ketch_mwd, \
	  printf '%s\n' $(TOP_RTL) > $(@D)/files.txt && \
	  $(call synthesize,ketch_mwd,$(@D),constraints/ketch_mwd.func.sdc,$(@D)/files.txt,rst_n rst_ctl_n,$(word 1,$(VIEWS)),$(word 2,$(VIEWS))))

$(TOP)/floorplan/stamp: $(TOP)/synth/stamp FORCE
	$(call stage,$@,$(TOP_FLOORPLAN_IN),floorplan of ketch_mwd, \
	  RESULTS_DIR=$(TOP) BLOCK_DIR=$(PARTITION)/views \
	    $(call layout,flow/ketch_mwd/floorplan.tcl,$(@D)/floorplan.log))

$(TOP)/place/stamp: $(TOP)/floorplan/stamp FORCE
	$(call stage,$@,$(TOP_PLACE_IN),placement of ketch_mwd, \
	  RESULTS_DIR=$(TOP) BLOCK_DIR=$(PARTITION)/views \
	    $(call layout,flow/ketch_mwd/place.tcl,$(@D)/place.log) && \
	  RESULTS_DIR=$(TOP) BLOCK_DIR=$(PARTITION)/views DESIGN_NAME=ketch_mwd STAGE=place MODE=shift \
	    $(call layout,flow/common/report_mode.tcl,$(@D)/shift.log))

TOP_CLOCK_IN := $(TOP)/place/ketch_mwd.odb $(VIEWS) constraints/ketch_mwd.func.sdc \
	$(COMMON) $(LAYOUT_HOOKS) flow/ketch_mwd/setup.tcl flow/ketch_mwd/antenna.tcl flow/ketch_mwd/clock_balance.tcl
TOP_ROUTE_IN := $(TOP)/clock/ketch_mwd.odb $(TOP_CLOCK_IN)
TOP_TRIM_IN := $(TOP)/route/ketch_mwd.odb $(TOP_CLOCK_IN) flow/ketch_mwd/clock_trim.tcl
TOP_ECO_IN := $(TOP)/trim/ketch_mwd.odb $(TOP_CLOCK_IN) constraints/ketch_mwd.capture.sdc \
	flow/ketch_mwd/hold_floor.tcl flow/ketch_mwd/net_names.tcl
TOP_FINAL_IN := $(TOP)/eco/ketch_mwd.odb $(TOP_CLOCK_IN) flow/common/gds.py $(PARTITION)/final/mwd_partition.gds

top-clock: $(TOP)/clock/stamp
top-route: $(TOP)/route/stamp
top-trim: $(TOP)/trim/stamp
top-eco: $(TOP)/eco/stamp
top-final: $(TOP)/final/stamp

$(TOP)/clock/stamp: $(TOP)/place/stamp FORCE
	$(call stage,$@,$(TOP_CLOCK_IN) flow/common/clock.tcl,clock tree of ketch_mwd, \
	  $(call run_stage,$(TOP),ketch_mwd,clock,$(PARTITION)/views))

$(TOP)/route/stamp: $(TOP)/clock/stamp FORCE
	$(call stage,$@,$(TOP_ROUTE_IN) flow/common/route.tcl,routing of ketch_mwd, \
	  $(call run_stage,$(TOP),ketch_mwd,route,$(PARTITION)/views))

# the clock targets on the routed wires, at the slow corner alone
$(TOP)/trim/stamp: $(TOP)/route/stamp FORCE
	$(call stage,$@,$(TOP_TRIM_IN),clock trim of ketch_mwd, \
	  RESULTS_DIR=$(TOP) DESIGN_NAME=ketch_mwd BLOCK_DIR=$(PARTITION)/views CORNER=slow \
	    $(call layout,flow/ketch_mwd/clock_trim.tcl,$(@D)/clock_trim.log))

$(TOP)/eco/stamp: $(TOP)/trim/stamp FORCE
	$(call stage,$@,$(TOP_ECO_IN) flow/common/eco.tcl,ECO of ketch_mwd, \
	  $(call run_stage,$(TOP),ketch_mwd,eco,$(PARTITION)/views) && \
	  $(call shift_eco,$(TOP),ketch_mwd,$(PARTITION)/views) && \
	  $(call capture_eco,$(TOP),ketch_mwd,$(PARTITION)/views) && \
	  RESULTS_DIR=$(TOP) DESIGN_NAME=ketch_mwd BLOCK_DIR=$(PARTITION)/views CORNER=fast \
	    $(call layout,flow/ketch_mwd/hold_floor.tcl,$(@D)/hold_floor.log) && \
	  RESULTS_DIR=$(TOP) DESIGN_NAME=ketch_mwd BLOCK_DIR=$(PARTITION)/views \
	    $(call layout,flow/ketch_mwd/net_names.tcl,$(@D)/net_names.log))

$(TOP)/final/stamp: $(TOP)/eco/stamp FORCE
	$(call stage,$@,$(TOP_FINAL_IN) flow/common/final.tcl,final views of ketch_mwd, \
	  $(call run_stage,$(TOP),ketch_mwd,final,$(PARTITION)/views,single) && \
	  $(call final_reports,$(TOP),ketch_mwd,$(PARTITION)/views) && \
	  $(call stream_gds,$(TOP),ketch_mwd,$(PARTITION)/views/mwd_partition.lef,$(PARTITION)/final/mwd_partition.gds))

# pictures of both routed levels, cut to 64 colours to keep them small

images: $(PARTITION)/final/stamp $(TOP)/final/stamp
	@mkdir -p $(IMAGES)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PARTITION)/final/mwd_partition.def \
	  IMAGE_FILE=$(IMAGES)/mwd_partition_final.png \
	  openroad -no_splash -exit flow/common/image.tcl > $(PARTITION)/final/image.log 2>&1
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP)/final/ketch_mwd.def \
	  IMAGE_FILE=$(IMAGES)/ketch_mwd_final.png BLOCK_LEF=$(PARTITION)/views/mwd_partition.lef \
	  openroad -no_splash -exit flow/common/image.tcl > $(TOP)/final/image.log 2>&1
	for image in mwd_partition_final ketch_mwd_final; do \
	  magick $(IMAGES)/$$image.png -colors 64 -strip png8:$(IMAGES)/$$image.png || exit 1; \
	done

# floorplan and scan targets of both placed levels

check: $(PARTITION)/place/stamp $(TOP)/place/stamp
	DESIGN_NAME=mwd_partition DEF=$(PARTITION)/place/mwd_partition.def PINS=constraints/mwd_partition.pins \
	  openroad -no_splash -exit scripts/check_floorplan.tcl
	DESIGN_NAME=ketch_mwd DEF=$(TOP)/place/ketch_mwd.def BLOCK_LEF=$(PARTITION)/views/mwd_partition.lef \
	  PINS=constraints/ketch_mwd.pins openroad -no_splash -exit scripts/check_floorplan.tcl

# whole sign-off: every level from a clean checkout to GDS, then a whole
# sign-off run of each level at each grade and the project's own checks;
# every step runs, and any failure fails

.PHONY: signoff check-levels
SIGNOFF_ARGS ?=

# checks whose results do not depend on the core clock period, run once
PROJECT_CHECKS ?= check-grades check-scan-partition check-scan-top check-lookup-trip check-reset-x check-rate \
	flat-timing-capture check-spares check-idle-gates measure-utilization measure-clock-tree check-grid-selftest \
	check-antenna-margin check-dangling check-hold-buffers check-word-cut check-reset-sync

# checks of functional timing and of power, run at each grade
GRADE_CHECKS ?= check-levels flat-timing correlation check-handoff-sdc check-liberty measure-idle \
	measure-power-classes measure-clock-power grid-power-tail check-grid check-grid-partition

# The two grades' runs go side by side, each on its own threads.
signoff: top-final partition-abstract
	@failed=""; start=$$(date +%s); \
	$(MAKE) --no-print-directory -j2 -Otarget $(addprefix signoff-grade-,$(GRADES)) BUILD=$(BUILD) \
	  || failed=" sign-off"; \
	echo "sign-off runs of both grades: $$(( $$(date +%s) - start )) s"; \
	for check in $(PROJECT_CHECKS) wide-rtl wide-netlist; do \
	  $(MAKE) --no-print-directory $$check BUILD=$(BUILD) FLAT_PARASITICS=signoff || failed="$$failed $$check"; \
	done; \
	for grade in $(GRADES); do \
	  for check in $(GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check BUILD=$(BUILD) GRADE=$$grade FLAT_PARASITICS=signoff \
	      || failed="$$failed $$check($$grade)"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# A grade's top must follow its partition, whose power it counts. Both
# runs go ahead even where the first fails.
signoff-grade-%:
	@mkdir -p $(SIGNOFF_ROOT)/grade_$*
	@status=0; \
	for level in mwd_partition ketch_mwd; do \
	  signoff run signoff/$${level}$(GRADE_SUFFIX_$*).toml $(SIGNOFF_ARGS) -j $(THREADS) -D build=$(BUILD) \
	    --out $(SIGNOFF_ROOT)/grade_$*/$$level || status=1; \
	done; \
	exit $$status

check-levels:
	@mkdir -p $(TOP_GRADE)/checks
	$(PYTHON_EXE) scripts/signoff_levels.py --top $(SIGNOFF_OUT)/ketch_mwd/report.json \
	  --block mwd_partition=$(SIGNOFF_OUT)/mwd_partition/report.json --report $(TOP_GRADE)/checks/levels.rpt

# continuous integration: the checks that run on every landing

.PHONY: ci model-test function configurations partition-early top-early check-partition

ci: model-test function configurations check-idle-gates check-word-cut check-reset-sync partition-place \
	partition-equivalence partition-early top-early check-partition

model-test:
	python3 model/test_model.py

function:
	signoff run signoff/ketch_mwd.toml --only lock,design,bench,coverage,mutants -D build=$(BUILD) \
	  --out $(SIGNOFF_ROOT)/grade_120/ci_ketch_mwd
	signoff run signoff/mwd_partition.toml --only lock,design,bench,coverage,mutants -D build=$(BUILD) \
	  --out $(SIGNOFF_ROOT)/grade_120/ci_mwd_partition

# the 133.33 MHz grade's configurations, which function does not read
configurations:
	for level in mwd_partition ketch_mwd; do \
	  signoff run signoff/$${level}$(GRADE_SUFFIX_133).toml --only lock,design -D build=$(BUILD) \
	    --out $(SIGNOFF_ROOT)/grade_133/ci_$$level || exit 1; \
	done

partition-early: $(PARTITION)/place/stamp
	for run in $(GRADE_RUNS); do \
	  grade=$${run%%:*}; suffix=$${run#*:}; \
	  signoff run signoff/mwd_partition$$suffix.toml --early $(PARTITION)/place/mwd_partition.def -D build=$(BUILD) \
	    --out $(SIGNOFF_ROOT)/grade_$$grade/early_mwd_partition || exit 1; \
	done

top-early: $(TOP)/synth/stamp
	for run in $(GRADE_RUNS); do \
	  grade=$${run%%:*}; suffix=$${run#*:}; \
	  signoff run signoff/ketch_mwd$$suffix.toml --early $(TOP)/synth/ketch_mwd.v -D build=$(BUILD) \
	    --out $(SIGNOFF_ROOT)/grade_$$grade/early_ketch_mwd || exit 1; \
	done

check-partition: $(PARTITION)/place/stamp
	DESIGN_NAME=mwd_partition DEF=$(PARTITION)/place/mwd_partition.def PINS=constraints/mwd_partition.pins \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# generated documents: cells by unit and pin maps, from a build's netlists
# and DEFs; BUILD_NAME says which build, in the first line of each
BUILD_NAME ?= $(BUILD)
.PHONY: documents
documents:
	$(PYTHON_EXE) scripts/unit_cells.py --build "$(BUILD_NAME)" \
	  --level mwd_partition=$(PARTITION)/synth/mwd_partition.v,$(PARTITION)/final/mwd_partition.v \
	  --level ketch_mwd=$(TOP)/synth/ketch_mwd.v,$(TOP)/final/ketch_mwd.v \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --liberty $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	  --liberty $(PARTITION)/views/mwd_partition_typ.lib \
	  --block mwd_partition --macro RM_IHPSG13_1P_512x64_c2_bm_bist --out doc/cell_counts.rst
	cp $(BUILD)/handoff/ketch_mwd/ketch_mwd_pins.rst doc/pin_map_ketch_mwd.rst
	cp $(BUILD)/handoff/mwd_partition/mwd_partition_pins.rst doc/pin_map_mwd_partition.rst

include scripts/wide.mk
include scripts/eco.mk
include scripts/scroll.mk
