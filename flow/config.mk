export DESIGN_NAME = ldpcd
export DESIGN_NICKNAME = ldpcd
export PLATFORM = ihp-sg13g2

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# SOURCES
# LDPCD_RTL lets the floorplan work run on a stand-in netlist before the RTL exists.
LDPCD_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(LDPCD_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/ldpcd.sdc

# MACROS
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# CORNERS
export CORNERS = slow fast

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 7142
export ABC_AREA ?= 1
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_REPEATABLE_BUILD = 1
