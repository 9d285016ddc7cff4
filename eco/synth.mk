# The top's synthesis settings, on the patched RTL of ECO 1.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/top/config.mk

export VERILOG_FILES = $(filter-out %/ttf_tile.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))
