# Spectrogram ring unit test

ROOT := ../../..
BUILD := $(ROOT)/build/unit/chan/ring
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL := $(ROOT)/rtl/spectrogram_ring.sv \
	$(ROOT)/rtl/sram_wrapper.sv \
	$(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/tests/models/kit_cells.sv \
	$(SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: test clean

test: $(BUILD)/obj/Vring_tb
	$(BUILD)/obj/Vring_tb +verilator+seed+$(or $(SEED),1)

$(BUILD)/obj/Vring_tb: ring_tb.sv $(RTL)
	@mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
		+define+FUNCTIONAL --top-module ring_tb -Mdir $(BUILD)/obj \
		ring_tb.sv $(RTL) > $(BUILD)/verilator.log 2>&1 || (tail -40 $(BUILD)/verilator.log; exit 1)

clean:
	rm -rf $(BUILD)
