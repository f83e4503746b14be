# ----------------------------------------------------------------------------
# config.mk  ORFS synthesis settings for coronet_ce
# ----------------------------------------------------------------------------

export DESIGN_NAME     = coronet_ce
export DESIGN_NICKNAME = coronet_ce
export PLATFORM        = asap7
export PLATFORM_DIR    = $(CORONET_ROOT)/build/platform/asap7

# ============================================================================
# Sources
# ============================================================================

export VERILOG_FILES ?= $(sort $(wildcard $(CORONET_ROOT)/rtl/*.sv))
export VERILOG_INCLUDE_DIRS = $(CORONET_ROOT)/rtl
export SDC_FILE       = $(CORONET_ROOT)/constraints/coronet_ce.sdc

# The built-in Verilog reader lacks parts of SystemVerilog that the RTL uses
export SYNTH_HDL_FRONTEND = slang

# SRAM macros
SRAM_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# ============================================================================
# Synthesis
# ============================================================================

# Slow corner, LVT first so that flops and clock buffers are LVT
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and the ABC pass inside synth both give
# slow arithmetic at this period
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# SDC period is a Tcl variable, so ORFS cannot scrape it
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Register arrays become flip-flops named by entry and bit before any
# optimisation (see the script)
export SYNTH_CANONICALIZE_TCL = $(CORONET_ROOT)/flow/synth_canonicalize.tcl

export SYNTH_HIERARCHICAL     = 0
export SYNTH_REPEATABLE_BUILD = 1
