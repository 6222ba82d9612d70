# Demodulator unit test

BUILD := ../../../build/unit/demod
RTL := ../../../rtl
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SOURCES := \
	../../models/kit_cells.sv \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(RTL)/clock_gate.sv \
	$(RTL)/sram_wrapper.sv \
	$(RTL)/cordic_iterative.sv \
	$(RTL)/demodulator_soft_memory.sv \
	$(RTL)/demodulator.sv \
	demodulator_tb.sv

.PHONY: run clean

run: $(BUILD)/obj_dir/demodulator_tb $(BUILD)/vectors/expected.hex
	$(BUILD)/obj_dir/demodulator_tb +vectors=$(BUILD)/vectors +verilator+quiet \
		| grep -v -e "^- .*Verilog \$$finish$$" | tee $(BUILD)/run.log
	tail -n 1 $(BUILD)/run.log | grep -q "^[0-9]* passed, 0 failed$$"

$(BUILD)/vectors/expected.hex: demodulator_vectors.py
	python3 demodulator_vectors.py --out $(BUILD)/vectors

$(BUILD)/obj_dir/demodulator_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
		+define+FUNCTIONAL --top-module demodulator_tb \
		--Mdir $(BUILD)/obj_dir -o demodulator_tb $(SOURCES)

clean:
	rm -rf $(BUILD)/obj_dir $(BUILD)/vectors $(BUILD)/run.log
