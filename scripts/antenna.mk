# Stricter antenna check of the top's final GDS, across the partition boundary

.PHONY: check-antenna-strict check-antenna-strict-report

ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_CHECKS := $(TOP)/checks
ANTENNA_DECK := $(ANTENNA_CHECKS)/antenna_strict.drc
ANTENNA_REPORT := $(ANTENNA_CHECKS)/antenna_strict.lyrdb
ANTENNA_GDS ?= $(TOP)/final/ketch_mwd.gds
ANTENNA_TIMEOUT ?= 3h

# the ratio that may stand against the kit's limit of 200
ANTENNA_MAX_RATIO := 220

antenna_judge = $(PYTHON_EXE) scripts/antenna_strict.py --report $(ANTENNA_REPORT) \
	--log $(ANTENNA_CHECKS)/antenna_strict.log --max-ratio $(ANTENNA_MAX_RATIO) --out $(ANTENNA_CHECKS)/antenna_strict.rpt

# The kit's deck takes a net as protected once diffusion joins it on any
# layer, so a top gate whose driver sits in a partition, joined only at the
# pin, passes there. This copy counts a net's diffusion only on the layers
# that already connect it. The edits are counted afterwards, because a kit
# release that rewords the deck would otherwise leave the kit's own check in
# place without a word.
$(ANTENNA_DECK): $(ANTENNA_DECKS)/antenna.drc scripts/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
	  -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.tmp
	@test "$$(grep -c "put('has_diode', 0)" $@.tmp)" = 1 \
	  && test "$$(grep -c '{ "d" => diode, var =>' $@.tmp)" = 1 \
	  && test "$$(grep -cF 'area(d) > 0.16 ? 0 : area(#{var})' $@.tmp)" = 1 \
	  && test "$$(grep -c "^script_dir = '" $@.tmp)" = 1 \
	  || { echo "$@: the kit's antenna deck no longer takes the strict edits"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# The run takes 15 to 20 minutes and about 4 GB on the top. Its time and
# peak memory go to the end of the log.
check-antenna-strict: $(ANTENNA_DECK)
	@test -s $(ANTENNA_GDS) || { echo "$@: $(ANTENNA_GDS) is missing"; exit 1; }
	rm -f $(ANTENNA_REPORT) $(ANTENNA_CHECKS)/antenna_strict.rpt
	@# The deck writes its report relative to the layout's folder: both paths go in whole.
	/usr/bin/time -v timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DECK) \
	  -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=ketch_mwd -rd report=$(abspath $(ANTENNA_REPORT)) \
	  -rd threads=$(THREADS) > $(ANTENNA_CHECKS)/antenna_strict.log 2>&1; \
	  echo "exit status $$?" >> $(ANTENNA_CHECKS)/antenna_strict.log
	$(antenna_judge)

# judges the last run again, from its report and log
check-antenna-strict-report:
	$(antenna_judge)
