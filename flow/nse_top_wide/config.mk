include $(dir $(lastword $(MAKEFILE_LIST)))../nse_top/config.mk

# FLOORPLAN
# The compact derivative: the same netlist in a 2:1 outline within the
# 4,000 x 2,000 um region beside the beamformer (derivation in the
# specification, Floorplan, power and clock): 517 rows of 8,238 sites, with
# margins of six rows and 42 sites.
export DIE_AREA = 0 0 3994.560 1999.620
export CORE_AREA = 20.160 22.680 3974.400 1976.940
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl

# PINS
# Release 1.4's edges, with the positions along each edge placed from the
# global placement.
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
unexport PIN_REFERENCE

# PLACEMENT
# Every SRAM channel gets a spare cluster in its middle: the west stack's
# channels end 70 um from the core's edge, and from there the middle of a
# channel lies beyond the clusters' reach.
export SPARE_CHANNEL_CENTRES = 1

# The beamformer port's registers beside their pins (port_registers.tcl),
# before the main top's steps after global placement.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place.tcl
export PORT_REGISTER_PORTS = bf_*


# ROUTING
export LAYER_ADJUSTMENTS_TCL = $(DESIGN_DIR)/layer_adjustments.tcl
