# -----------------------------------------------------------------------------
# Makefile : slice bench for both lane counts
# -----------------------------------------------------------------------------

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/slice
THREADS ?= 3

SOURCES := $(ROOT)/rtl/vpu_pkg.sv \
           $(wildcard $(ROOT)/rtl/lib/*.sv) \
           $(wildcard $(ROOT)/rtl/lib/macros/*.v) \
           $(wildcard $(ROOT)/rtl/fp/*.sv) \
           $(wildcard $(ROOT)/rtl/slice/*.sv) \
           $(ROOT)/tests/slice/ICGx1_ASAP7_75t_R.v \
           $(ROOT)/tests/slice/tb_vpu_slice.sv

.PHONY: all lanes2 lanes1

all: lanes2 lanes1

lanes2 lanes1: lanes%:
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH \
	  +define+VPU_LANES=$* -I$(ROOT)/rtl --top-module tb_vpu_slice \
	  --Mdir $(BUILD)/lanes$* -o sim $(SOURCES)
	$(BUILD)/lanes$*/sim | tee $(BUILD)/lanes$*.log
	grep -q '^PASS' $(BUILD)/lanes$*.log
