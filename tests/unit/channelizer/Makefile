# Channelizer unit test

ROOT := ../../..
BUILD := $(ROOT)/build/unit/chan/channelizer
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL := $(ROOT)/rtl/sample_capture.sv \
	$(ROOT)/rtl/channelizer.sv \
	$(ROOT)/rtl/channelizer_sample_fifo.sv \
	$(ROOT)/rtl/channelizer_window_rom.sv \
	$(ROOT)/rtl/channelizer_bin_scale.sv \
	$(ROOT)/rtl/fft_butterfly.sv \
	$(ROOT)/rtl/fft_multiplier.sv \
	$(ROOT)/rtl/fft_twiddle_rom.sv \
	$(ROOT)/rtl/spectrogram_ring.sv \
	$(ROOT)/rtl/sram_wrapper.sv \
	$(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/rtl/sync_2ff.sv \
	$(ROOT)/tests/models/kit_cells.sv \
	$(SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: test roms clean

test: $(BUILD)/obj/Vchannelizer_tb roms $(BUILD)/slow_samples.hex
	@echo "run: realistic spacing, 591 core cycles per sample"
	$(BUILD)/obj/Vchannelizer_tb +samples=$(BUILD)/slow_samples.hex +columns=$(BUILD)/slow_columns.hex +spectra=$(BUILD)/slow_spectra.hex +smp_period_ns=6566 +event_delay=450
	@echo "run: short spacing, 300 core cycles per sample"
	$(BUILD)/obj/Vchannelizer_tb +samples=$(BUILD)/fast_samples.hex +columns=$(BUILD)/fast_columns.hex +spectra=$(BUILD)/fast_spectra.hex +smp_period_ns=3333 +event_delay=100

# Check that the committed ROM sources match the model's tables
roms: fixed_point_model.py
	@mkdir -p $(BUILD)/roms
	python3 fixed_point_model.py --roms $(BUILD)/roms
	diff $(BUILD)/roms/channelizer_window_rom.sv $(ROOT)/rtl/channelizer_window_rom.sv
	diff $(BUILD)/roms/fft_twiddle_rom.sv $(ROOT)/rtl/fft_twiddle_rom.sv
	@echo "roms: ROM sources match the model"

$(BUILD)/slow_samples.hex: fixed_point_model.py
	@mkdir -p $(BUILD)
	python3 fixed_point_model.py --out $(BUILD)

$(BUILD)/obj/Vchannelizer_tb: channelizer_tb.sv $(RTL)
	@mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
		+define+FUNCTIONAL --top-module channelizer_tb -Mdir $(BUILD)/obj \
		channelizer_tb.sv $(RTL) > $(BUILD)/verilator.log 2>&1 || (tail -40 $(BUILD)/verilator.log; exit 1)

clean:
	rm -rf $(BUILD)
