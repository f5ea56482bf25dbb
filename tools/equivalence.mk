# Equivalence of the placed partition netlist with its RTL
#
# Included by the top-level Makefile after the partition stages, whose
# variables and stage macro it uses.

PARTITION_EQCHECK := $(PARTITION)/equivalence
PARTITION_EQCHECK_IN := $(PARTITION_RTL) $(PARTITION)/place/mwd_partition.v \
	tools/mwd_partition.eqcheck.yaml tools/equivalence.mk tools/remove_ports.py

EQCHECK_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# reference from the RTL, without the scan outputs that only layout drives
# $(call eqcheck_reference,TOP,FOLDER,FILES)
eqcheck_reference = { gatesyn ref --top $(1) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	--threads $(THREADS) --remove-port scan_out --findings $(2)/in/$(1).findings \
	-o $(2)/in/$(1).ref.v $(3) > $(2)/reference.log 2>&1 \
	|| { tail -20 $(2)/reference.log; exit 1; }; }

# the netlist's copy loses the same port
# $(call eqcheck_netlist,TOP,FOLDER,NETLIST)
eqcheck_netlist = python3 tools/remove_ports.py --top $(1) --port scan_out $(3) $(2)/in/$(1).v

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path of FOLDER and reads them from in/.
# Exit 2 (no answer) fails as well as 1.
# $(call eqcheck_run,TOP,FOLDER)
eqcheck_run = sed -e 's|@platform@|$(PLATFORM_DIR)|g' -e 's|@threads@|$(THREADS)|' \
	tools/$(1).eqcheck.yaml > $(2)/job.yaml && \
	{ ( cd "$$(readlink -f $(2))" && $(call prove,job.yaml) > eqcheck.out 2>&1 ) \
	|| { tail -20 $(2)/eqcheck.out; exit 1; }; }

.PHONY: partition-equivalence

partition-equivalence: $(PARTITION_EQCHECK)/stamp

$(PARTITION_EQCHECK)/stamp: $(PARTITION)/place/stamp FORCE
	$(call stage,$@,$(PARTITION_EQCHECK_IN),equivalence of placed mwd_partition, \
	  rm -rf $(@D) && mkdir -p $(@D)/in && \
	  $(call eqcheck_reference,mwd_partition,$(@D),$(PARTITION_RTL)) && \
	  $(call eqcheck_netlist,mwd_partition,$(@D),$(PARTITION)/place/mwd_partition.v) && \
	  $(call eqcheck_run,mwd_partition,$(@D)) && \
	  grep -h Verdict $(@D)/eqcheck.out)
