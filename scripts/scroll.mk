# Content and memory limits of the 133.33 MHz grade at 1920x1080 and 120 Hz

.PHONY: periodic-1080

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

