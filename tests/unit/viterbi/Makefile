# Viterbi decoder unit test

ROOT := ../../..
BUILD := $(ROOT)/build/unit/viterbi
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL := \
	$(ROOT)/rtl/viterbi_decoder.sv \
	$(ROOT)/rtl/viterbi_acs.sv \
	$(ROOT)/rtl/viterbi_branch_metric.sv \
	$(ROOT)/rtl/viterbi_metric_bank.sv \
	$(ROOT)/rtl/viterbi_traceback.sv \
	$(ROOT)/rtl/crc16_reverse.sv \
	$(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/rtl/sram_wrapper.sv

MODELS := \
	$(ROOT)/tests/models/kit_cells.sv \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v

SEED ?= 1

.PHONY: run clean

run: $(BUILD)/obj/Vviterbi_decoder_tb $(BUILD)/frames.txt
	$(BUILD)/obj/Vviterbi_decoder_tb +frames=$(BUILD)/frames.txt +verilator+quiet

$(BUILD)/frames.txt: viterbi_model.py
	mkdir -p $(BUILD)
	python3 viterbi_model.py --seed $(SEED) --out $@

$(BUILD)/obj/Vviterbi_decoder_tb: viterbi_decoder_tb.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
		+define+FUNCTIONAL --top-module viterbi_decoder_tb --Mdir $(BUILD)/obj \
		viterbi_decoder_tb.sv $(RTL) $(MODELS)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/frames.txt
