# ORFS synthesis of the chip

export DESIGN_NAME = andover_chip
export DESIGN_NICKNAME = andover
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(ANDOVER_RTL)
export SDC_FILE = $(ANDOVER_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# ABC's area script gave the faster logic on this kit. The period is core_clk's.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

# Units stay modules so that their cells keep the unit's name. Smaller glue logic is flattened.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 500

# ABC's buffers are taken out again at the floorplan
export REMOVE_ABC_BUFFERS = 1

# Pads are kept out of mapping, because ABC would otherwise use input pads as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# SRAM and pad views
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
                              $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                              $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib \
                             $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export CORNERS = slow fast
