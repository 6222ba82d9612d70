# Malambo-UNB synthesis settings for the patched copy

include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Sources of the patched copy, in the order of its design.json
export VERILOG_FILES = $(addprefix $(PATCHED_DIR)/,$(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PATCHED_DIR)/design.json))
