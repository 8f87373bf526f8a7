CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR ?= $(abspath $(CONFIG_DIR)/..)

export DESIGN_NAME = musselshell
export DESIGN_NICKNAME = musselshell
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(wildcard $(PROJECT_DIR)/rtl/*.v)
export SDC_FILE = $(PROJECT_DIR)/constraints/musselshell_func.sdc
export SYNTH_HDL_FRONTEND = slang

# kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
SRAMS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) \
                        $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds

SRAM_SLOW = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_FAST = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_TYP = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(SRAM_SLOW)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(SRAM_FAST)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(SRAM_TYP)
export CORNERS = slow fast

# synthesis maps against the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(SRAM_SLOW)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 9615
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
export DONT_USE_CELLS += sg13g2_IOPad*
export SYNTH_HIERARCHICAL = 0

# The TDM frame buffers are flip-flop arrays by design, up to 8,192 bits in one array.
export SYNTH_MEMORY_MAX_BITS = 16384

# floorplan
export CORE_UTILIZATION = 52
export DIE_SIZE = 3050
export MACRO_HALO = 10
export MACRO_GAP = 4.8
export BRIDGE_WIDTH = 160
export MIN_CHANNEL = 40
export CORE_MARGIN = 40
export IO_LENGTH = 180
export IO_BONDPAD_SIZE = 70
export IO_SEALRING_OFFSET = 70

# placement and routing
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export HOLD_SLACK_MARGIN = 0.03
export SCAN_INSERTED = 0
export SCAN_CHAINS = 4
