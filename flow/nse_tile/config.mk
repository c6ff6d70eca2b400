export DESIGN_NAME = nse_tile
export PLATFORM = ihp-sg13g2

# The flow drops SDC_FILE after synthesis, so the hooks read TILE_SDC.
export PROJECT_DIR = $(abspath $(DESIGN_DIR)/../..)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/nse_tile.sdc
export TILE_SDC = $(SDC_FILE)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# SCAN
# Plain flops and their scan twins, as pairs.
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

# FLOORPLAN
# The outline is frozen at the figures that 58% starting utilization gave at
# RTL freeze (derivation in the specification, Floorplan, power and clock): a
# square die of 188 rows, with one row and eight sites of margin. The hook
# only reports the utilization that the netlist gives inside it.
export DIE_AREA = 0 0 710.640 710.640
export CORE_AREA = 3.840 3.780 706.560 706.860
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_replace.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# PINS
# Release 1.2's pins, on the north and south edges on Metal4, where the top's
# vertical wires end on them without a via.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/common/reference_pins.tcl
export PIN_REFERENCE = $(PROJECT_DIR)/flow/pins/nse_tile.lef
export IO_PLACER_V = Metal4

# PLACEMENT
# The scan chains are stitched after the first global placement, for the
# repair, and again on the detailed placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
# Tie cells are shared up to the kit's fanout of eight within 60 um. Spare
# clusters for metal-only changes: at least 10, and more until every logic
# cell and every free row has one within 400 um (Manhattan).
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place.tcl
export TIE_SHARE_DISTANCE_UM = 60
export SPARE_CLUSTERS = 10
export SPARE_DISTANCE_UM = 400

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/cts.tcl

# REPAIR
# Repair sees both corners, so hold is mended at the fast one. The margin
# covers the gap between the flow's wire estimates and sign-off's extraction.
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
# Tracks on the site and row grids, and lighter Metal3 and Metal4 adjustments
# than on the crowded Metal2 (global_route.tcl).
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export MAKE_TRACKS = $(DESIGN_DIR)/make_tracks.tcl
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl

# FILL
# Decap cells break rule M1.b of the kit's deck, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# REPORTS
# State registers of the angle solver's two loops.
export LOOP_A_REGISTERS = u_solver.u_cordic_phase.x* u_solver.u_cordic_phase.y*
export LOOP_B_REGISTERS = u_solver.u_cordic_angle.x* u_solver.u_cordic_angle.y*
