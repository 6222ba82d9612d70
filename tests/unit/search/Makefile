# Search engine unit test: reference vectors, then one build and run per lane count

ROOT := ../../..
BUILD := $(ROOT)/build/unit/search
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL := $(addprefix $(ROOT)/rtl/,search_engine.sv search_sequencer.sv search_window_select.sv \
       search_lane.sv search_burst_end.sv candidate_list.sv pattern_memory.sv sram_wrapper.sv clock_gate.sv)
MODELS := $(ROOT)/tests/models/kit_cells.sv $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v
LANE_COUNTS := 6 4 8

.PHONY: all run clean

all: run

$(BUILD)/vectors/commands.txt: make_vectors.py search_model.py
	mkdir -p $(BUILD)/vectors
	python3 make_vectors.py $(BUILD)/vectors

$(BUILD)/lane/search_lane_tb: search_lane_tb.sv $(ROOT)/rtl/search_lane.sv
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --top-module search_lane_tb \
	  -Mdir $(BUILD)/lane -o search_lane_tb search_lane_tb.sv $(ROOT)/rtl/search_lane.sv $(ROOT)/rtl/clock_gate.sv \
	  $(ROOT)/tests/models/kit_cells.sv > $(BUILD)/lane.build.log

$(BUILD)/lanes%/search_engine_tb: search_engine_tb.sv $(RTL)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  -GLANES=$* -GFOLDER='"$(abspath $(BUILD))/vectors"' --top-module search_engine_tb \
	  -Mdir $(BUILD)/lanes$* -o search_engine_tb search_engine_tb.sv $(RTL) $(MODELS) > $(BUILD)/lanes$*.build.log

# Each run ends with its count line; the last line sums them
run: $(BUILD)/vectors/commands.txt $(BUILD)/lane/search_lane_tb $(foreach lanes,$(LANE_COUNTS),$(BUILD)/lanes$(lanes)/search_engine_tb)
	@passed=0; failed=0; \
	for run in lane $(addprefix lanes,$(LANE_COUNTS)); do \
	  echo "== $$run"; \
	  $(BUILD)/$$run/search_*_tb +verilator+quiet | tee $(BUILD)/$$run.log; \
	  summary=$$(tail -n 1 $(BUILD)/$$run.log); \
	  case "$$summary" in \
	    *" passed, "*" failed") ;; \
	    *) summary="0 passed, 1 failed" ;; \
	  esac; \
	  passed=$$((passed + $${summary%% passed*})); \
	  failed=$$((failed + $$(echo "$$summary" | sed 's/.* passed, \([0-9]*\) failed/\1/'))); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
