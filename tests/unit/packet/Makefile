# Packet engine and host link unit test

ROOT := ../../..
BUILD := $(ROOT)/build/unit/packet
SEED ?= 1

SOURCES := \
	$(ROOT)/tests/models/kit_cells.sv \
	$(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/rtl/sync_2ff.sv \
	$(ROOT)/rtl/reset_sync.sv \
	$(ROOT)/rtl/async_fifo.sv \
	$(ROOT)/rtl/host_link.sv \
	$(ROOT)/rtl/packet_counter.sv \
	$(ROOT)/rtl/packet_engine.sv \
	packet_tb.sv

.PHONY: run build clean

run: build
	$(BUILD)/Vpacket_tb +verilator+quiet +seed=$(SEED) | grep --line-buffered -v 'Verilog \$$finish$$' | tee $(BUILD)/run.log
	@tail -n 1 $(BUILD)/run.log | grep -q ' 0 failed$$'

build: $(BUILD)/Vpacket_tb

$(BUILD)/Vpacket_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
		--top-module packet_tb -Mdir $(BUILD)/obj -o ../Vpacket_tb $(SOURCES)

clean:
	rm -rf $(BUILD)
