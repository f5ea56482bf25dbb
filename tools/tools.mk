# Commands of the synthesis, layout, simulation and equivalence tools

# every build and simulation runs on four threads
THREADS := 4

# $(call synthesize,TOP,RESULTS,SDC,FILE_LIST,RESETS[,BLOCK_LIB,BLOCK_LEF])
synthesize = gatesyn tools/synth.tcl top=$(1) results=$(2) sdc=$(3) files=$(4) \
	threads=$(THREADS) resets="$(5)" block_lib=$(6) block_lef=$(7) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# settings that the layout scripts read from here
LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call layout,SCRIPT,LOG)
layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# $(call simulate,FILE_LIST,TOP)
simulate = poppy sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2)

# $(call prove,JOB)
prove = eqcheck --config $(1)

# the tools above, looked for ahead of a build
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tools-present
tools-present:
	@missing=0; for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; missing=1; }; \
	done; exit $$missing
