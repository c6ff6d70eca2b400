include $(dir $(lastword $(MAKEFILE_LIST)))../nse_top/config.mk

export DESIGN_NAME = nse_top_wb512

# MACROS
# Twelve 64-word SRAMs and four 512-word weight banks.
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# FLOORPLAN
# The memory derivative's own outline at 52% starting utilization and about
# 1.5:1 (derivation in the specification, Outline).
export DIE_AREA = 0 0 3373.440 2245.320
export CORE_AREA = 20.160 22.680 3353.280 2222.640
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl

# PINS
# Release 1.4's edges, with the positions along each edge placed from the
# global placement.
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
unexport PIN_REFERENCE
