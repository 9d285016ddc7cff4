CONE_DEPTH ?= 10
BUILD ?= ../build/model
CASES ?= ../tests/cases
PYTHON ?= python3

CC ?= gcc
CFLAGS ?= -std=c99 -O2 -Wall -Wextra -pedantic
MODEL := ttf_model.c ttf_model.h ttf_tables.h

.PHONY: all check cases tables clean

all: check cases

$(BUILD):
	mkdir -p $@

$(BUILD)/ttf_check: ttf_check.c $(MODEL) | $(BUILD)
	$(CC) $(CFLAGS) -o $@ ttf_check.c ttf_model.c

$(BUILD)/ttf_gen: ttf_gen.c $(MODEL) | $(BUILD)
	$(CC) $(CFLAGS) -o $@ ttf_gen.c ttf_model.c

check: $(BUILD)/ttf_check
	$(BUILD)/ttf_check

cases: check $(BUILD)/ttf_gen
	$(BUILD)/ttf_gen $(CONE_DEPTH) $(CASES)

# The tables are committed. This target rewrites them and rtl/ttf_fourvec_rom.sv from the same script.
tables:
	$(PYTHON) gen_tables.py

clean:
	rm -f $(BUILD)/ttf_check $(BUILD)/ttf_gen
