# Malambo-UNB synthesis settings for OpenROAD-flow-scripts

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME = malambo_chip
export DESIGN_NICKNAME = malambo
export PLATFORM = ihp-sg13g2

# Sources, in the order that design.json gives
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/malambo.sdc
export ABC_CLOCK_PERIOD_IN_PS = 11111

# Pads and SRAMs as black boxes
# The SRAMs' LEF and Liberty come from the PDK, whose Liberty gives the read
# data's capacitance limit in pF; the platform's copies say 6.4e-14.
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
        RM_IHPSG13_1P_512x16_c2_bm_bist

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach m,$(SRAMS),$(KIT_SRAM)/lef/$(m).lef)
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                             $(foreach m,$(SRAMS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(foreach m,$(SRAMS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(foreach m,$(SRAMS),$(KIT_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(foreach m,$(SRAMS),$(KIT_SRAM)/gds/$(m).gds)

# Keep ABC off the pads, which it would take for buffers
export DONT_USE_CELLS = sg13g2_IOPad*

# Synthesis: flat, mapped for delay by the area script
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_HDL_FRONTEND = slang
