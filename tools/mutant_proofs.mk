# Equivalence proofs of survivors of the mutation check

ifndef TOOL_COMMANDS
include tools/tools.mk
endif

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3

MUTANT_PROOFS_DIR := $(BUILD)/mutant_proofs
MUTANT_BUDGET_S ?= 900
MUTANTS_CSV = $(or $(SIGNOFF_OUT),$(BUILD)/signoff/grade_133)/$(1)/mutants/mutants.csv
MUTANT_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# proof: level, mutant number, scope instance (- for the level's top), wrapper
# module and the file in tb/ that holds it
MUTANT_PROOF_top109 := ketch_mwd 109 u_part3 mwd_partition_proof mwd_partition_proof.v
MUTANT_PROOF_part107 := mwd_partition 107 - mwd_partition_proof mwd_partition_proof.v
# Part 24 passes only with req_ready masked by the core reset, which holds
# for readers in that reset alone; STATUS bit 16 reads it outside.
MUTANT_PROOF_part24 := mwd_partition 24 - mwd_partition_proof_masked mwd_partition_proof.v
MUTANT_PROOF_part24-pins := mwd_partition 24 - mwd_partition_proof mwd_partition_proof.v
MUTANT_PROOF_part16 := mwd_partition 16 - mwd_partition_proof mwd_partition_proof.v

# the proofs that the run records rest on; the others are run by name
MUTANT_PROOFS := top109 part107 part24

.PHONY: mutant-proofs
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))
	@for name in $(MUTANT_PROOFS); do cat $(MUTANT_PROOFS_DIR)/$$name/verdict.txt; done

# $(call mutant_job,FOLDER,TOP,GOLDEN): job file of one proof in FOLDER
mutant_job = sed -e 's|@platform@|$(PLATFORM_DIR)|g' -e 's|@threads@|$(THREADS)|' \
	-e 's|@budget@|$(MUTANT_BUDGET_S)|' -e 's|@top@|$(2)|g' -e 's|@golden@|$(3)|g' \
	tools/mutant_proof.eqcheck.yaml > $(1)/$(3).yaml

# $(call mutant_prove,FOLDER,GOLDEN): exit 0 alone passes, 2 (no answer) fails
mutant_prove = ( cd "$$(readlink -f $(1))" && $(call prove,$(2).yaml) > $(2).out 2>&1 ); \
	status=$$?; verdict="$$(grep -h 'Verdict' $(1)/$(2).out | tail -1)"; \
	echo "$(notdir $(1)) $(2): exit $$status $${verdict:-with no verdict}" >> $(1)/verdict.txt; \
	test $$status -eq 0 || { tail -20 $(1)/$(2).out; cat $(1)/verdict.txt; exit 1; }

# the fields of the proof that a pattern rule is making
mutant_level = $(word 1,$(MUTANT_PROOF_$*))
mutant_scope = $(filter-out -,$(word 3,$(MUTANT_PROOF_$*)))
mutant_wrapper = $(word 4,$(MUTANT_PROOF_$*))
mutant_wrapper_file = tb/$(word 5,$(MUTANT_PROOF_$*))
mutant_folder = $(MUTANT_PROOFS_DIR)/$*

mutant-proof-%: FORCE
	@test -n "$(MUTANT_PROOF_$*)" || { echo "no mutant proof named $*"; exit 1; }
	rm -rf $(mutant_folder) && mkdir -p $(mutant_folder)/in
	$(PYTHON_EXE) scripts/mutant_copy.py --mutants $(call MUTANTS_CSV,$(mutant_level)) --number $(word 2,$(MUTANT_PROOF_$*)) \
	  --design designs/$(mutant_level).json $(if $(mutant_scope),--scope $(mutant_scope)) \
	  --out $(mutant_folder)/rtl > $(mutant_folder)/mutant.log 2>&1 || { cat $(mutant_folder)/mutant.log; exit 1; }
	head -2 $(mutant_folder)/mutant.log
	gatesyn ref --top $(mutant_wrapper) $(addprefix --lib ,$(MUTANT_LIBS)) --threads $(THREADS) \
	  --findings $(mutant_folder)/in/golden.findings -o $(mutant_folder)/in/golden.ref.v \
	  $$($(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	  designs/$(mutant_level).json) $(mutant_wrapper_file) > $(mutant_folder)/golden.log 2>&1 || { tail -20 $(mutant_folder)/golden.log; exit 1; }
	gatesyn ref --top $(mutant_wrapper) $(addprefix --lib ,$(MUTANT_LIBS)) --threads $(THREADS) \
	  --findings $(mutant_folder)/in/mutant_rtl.findings -o $(mutant_folder)/in/mutant_rtl.ref.v \
	  $$(cat $(mutant_folder)/rtl/files.txt) $(mutant_wrapper_file) > $(mutant_folder)/mutant_rtl.log 2>&1 \
	  || { tail -20 $(mutant_folder)/mutant_rtl.log; exit 1; }
	gatesyn --top $(mutant_wrapper) $(addprefix --lib ,$(MUTANT_LIBS)) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --threads $(THREADS) --same-polarity --dont-use 'sg13g2_sdf*' --dont-use 'sg13g2_dl*' \
	  -o $(mutant_folder)/in/mutant.v $$(cat $(mutant_folder)/rtl/files.txt) $(mutant_wrapper_file) \
	  > $(mutant_folder)/synthesis.log 2>&1 || { tail -20 $(mutant_folder)/synthesis.log; exit 1; }
	$(call mutant_job,$(mutant_folder),$(mutant_wrapper),mutant_rtl)
	$(call mutant_job,$(mutant_folder),$(mutant_wrapper),golden)
	@rm -f $(mutant_folder)/verdict.txt
	@$(call mutant_prove,$(mutant_folder),mutant_rtl)
	@$(call mutant_prove,$(mutant_folder),golden)
	@cat $(mutant_folder)/verdict.txt

FORCE:
