# Content and memory limits of the 133.33 MHz grade at 1920x1080 and 120 Hz

.PHONY: periodic-1080 scroll-120hz

GRADE_PERIOD_NS := 7.5
GRADE_FRAME_RATE := 120

# Periodic patterns of the field study at full height, each frame's time
# against the frame period
PERIODIC_DIR = $(BUILD)/periodic

periodic-1080:
	@mkdir -p $(PERIODIC_DIR)
	$(PYTHON_EXE) model/periodic_rate.py --height 1080 --period-ns $(GRADE_PERIOD_NS) \
	  --frame-rate $(GRADE_FRAME_RATE) --workers $(THREADS) --pairs \
	  --table $(PERIODIC_DIR)/periodic_1080.txt --csv $(PERIODIC_DIR)/periodic_1080.csv


# One-line scroll of a 1920x1080 text screen at the 120 Hz cadence on the
# RTL, with the memory's sustained rate in beats a cycle. The run fails when
# a start of frame is held or a buffer is rewritten while a frame reads it.
# SCROLL_SETUP chooses the content and tracking settings: area, grained
# paper and a join gap under which the moved area leaves the merge in some
# 16 records, or workload, plain paper at the sustained workload's TRACK.
SCROLL_DIR = $(BUILD)/scroll
SCROLL_BENCH := tb/mwd_scroll_tb.sv
SCROLL_FRAMES ?= 40
SCROLL_SETUP ?= area
MEM_RATE ?= 1.0
SCROLL_LOG = $(SCROLL_DIR)/scroll_$(SCROLL_SETUP)_$(MEM_RATE)_$(SCROLL_FRAMES).log

ifeq ($(SCROLL_SETUP),area)
SCROLL_PLUSARGS := +grain +track=C0FF
else ifeq ($(SCROLL_SETUP),workload)
SCROLL_PLUSARGS := +track=2040
else
$(error SCROLL_SETUP is area or workload, not $(SCROLL_SETUP))
endif

scroll-120hz:
	$(call need_files,$(TOP_RTL) $(KIT_MODELS) $(SCROLL_BENCH))
	@mkdir -p $(SCROLL_DIR)
	printf '%s\n' -nospecify $(TOP_RTL) $(KIT_MODELS) $(SCROLL_BENCH) > $(SCROLL_DIR)/files.f
	@status=0; start=$$(date +%s); \
	$(call simulate,$(SCROLL_DIR)/files.f,mwd_scroll_tb) +mem_rate=$(MEM_RATE) +frames=$(SCROLL_FRAMES) \
	  $(SCROLL_PLUSARGS) > $(SCROLL_LOG) 2>&1 || status=$$?; \
	echo "WALL $$(( $$(date +%s) - start )) s" >> $(SCROLL_LOG); \
	grep -E '^(RUN|FAIL|COUNTER|FIGURE|RESULT|WALL)' $(SCROLL_LOG); \
	grep -q '^RESULT PASS' $(SCROLL_LOG) || { echo "scroll-120hz: $(SCROLL_LOG) does not end in RESULT PASS"; status=1; }; \
	exit $$status
