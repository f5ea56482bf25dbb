# Speed grades of the one layout, and where each grade's results go

GRADES := 120 133
GRADE ?= 133

# the grade that the SDCs default to, and so the grade the layout is built to
LAYOUT_GRADE := 133

GRADE_PERIOD_120 := 8.333
GRADE_PERIOD_133 := 7.5
GRADE_NAME_120 := 120 MHz
GRADE_NAME_133 := 133.33 MHz

# configurations of the 120 MHz grade keep the levels' plain names
GRADE_SUFFIX_120 :=
GRADE_SUFFIX_133 := _133

ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is one of $(GRADES), not '$(GRADE)')
endif

# grade and configuration suffix of each, for loops in the shell
GRADE_RUNS := $(foreach grade,$(GRADES),$(grade):$(GRADE_SUFFIX_$(grade)))

GRADE_PERIOD := $(GRADE_PERIOD_$(GRADE))
GRADE_SUFFIX := $(GRADE_SUFFIX_$(GRADE))
GRADE_DIR := grade_$(GRADE)

# the grade's sign-off configurations, without .toml
PARTITION_CONFIG := signoff/mwd_partition$(GRADE_SUFFIX)
TOP_CONFIG := signoff/ketch_mwd$(GRADE_SUFFIX)

# The functional SDCs read the core period from MWD_PERIOD_NS. No stage
# stamp records the environment, so the variable is kept out of every
# recipe and given only to the timing runs of a grade, through GRADE_ENV.
unexport MWD_PERIOD_NS
GRADE_ENV := MWD_PERIOD_NS=$(GRADE_PERIOD)

# Each grade's sign-off runs share a folder of their own. A top's run takes
# each partition's power from the newest whole run on the same GDS that
# stands beside it (or in build/signoff), and both grades' partition runs
# are on the same GDS.
SIGNOFF_ROOT := $(BUILD)/signoff
SIGNOFF_OUT := $(SIGNOFF_ROOT)/$(GRADE_DIR)

# the grade's results of each level: checks, views and hand-off SDCs
PARTITION_GRADE := $(PARTITION)/$(GRADE_DIR)
TOP_GRADE := $(TOP)/$(GRADE_DIR)

# The grade's period must be the one that its sign-off configurations
# give the functional mode, and its design files give the bench.
.PHONY: check-grades
check-grades:
	@status=0; \
	$(foreach grade,$(GRADES),$(foreach level,mwd_partition ketch_mwd,\
	  $(PYTHON_EXE) scripts/grade_periods.py --period $(GRADE_PERIOD_$(grade)) \
	    --config signoff/$(level)$(GRADE_SUFFIX_$(grade)).toml \
	    --config signoff/$(level)$(GRADE_SUFFIX_$(grade)).idle.toml || status=1;)) \
	exit $$status
