export DESIGN_NAME = gae
export DESIGN_NICKNAME = gae
export PLATFORM = asap7

export VERILOG_FILES = $(GAE_RTL_FILES)
export VERILOG_INCLUDE_DIRS = $(GAE_RTL_INCLUDES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(GAE_ROOT)/constraints/func.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# Synthesis at the slow corner
# LVT is the primary flavour and gives the flops, clock gates and tie cells; SLVT is only for critical paths.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# The stock adder map builds ripple chains of FAx1 and HAxp5, which are far too slow for 889 ps at SS.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
