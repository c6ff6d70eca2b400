export DESIGN_NAME = nse_top
export PLATFORM = ihp-sg13g2

export PROJECT_DIR = $(abspath $(DESIGN_DIR)/../..)
TOP_HOOKS = $(PROJECT_DIR)/flow/nse_top
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/nse_top.sdc
export TOP_SDC = $(SDC_FILE)

# MACROS
# Twenty SRAMs from the platform and four tiles from the tile's own views
# and GDS.
export TILE_VIEWS ?= $(PROJECT_DIR)/build/nse_tile/views
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_VIEWS)/nse_tile.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds) $(TILE_VIEWS)/nse_tile.gds

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                        $(TILE_VIEWS)/nse_tile_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                        $(TILE_VIEWS)/nse_tile_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# SCAN
# Plain flops and their scan twins, as pairs.
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

# FLOORPLAN
# The outline is frozen at the figures that 52% starting utilization and a
# 1.5:1 aspect gave at RTL freeze (derivation in the specification,
# Floorplan, power and clock): 598 rows of 7,122 sites, with margins of six
# rows and 42 sites. The hook only reports the utilization inside it.
export DIE_AREA = 0 0 3458.880 2305.800
export CORE_AREA = 20.160 22.680 3438.720 2283.120
export PRE_FLOORPLAN_TCL = $(TOP_HOOKS)/floorplan.tcl
export SCAN_REPLACE_TCL ?= $(PROJECT_DIR)/flow/nse_tile/scan_replace.tcl
export POST_FLOORPLAN_TCL = $(SCAN_REPLACE_TCL)
export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/macros.tcl
# Besides the hard keep-outs of the macro script, the macro placer puts a
# soft halo of 40 um round every macro. Repair keeps its buffers out of the
# SRAM channels then, which cut the channels' global-route overflow.
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(TOP_HOOKS)/tapcell.tcl
export PDN_TCL = $(TOP_HOOKS)/pdn.tcl

# PINS
# Release 1.2's pins, so that the top drops into its place on the die.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/common/reference_pins.tcl
export PIN_REFERENCE = $(PROJECT_DIR)/flow/pins/nse_top.lef
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# PLACEMENT
# The logic fills about a seventh of the core left by the macros. At a target
# density of 0.60 the placer packed it into clusters at the channel ends and
# in the corridor, whose wires overflowed there; 0.30 spreads it, and 0.25
# lengthened the paths from the east tiles to the feeders past the period.
export PLACE_DENSITY = 0.30
export GPL_TIMING_DRIVEN = 0
# The scan chains are stitched after the first global placement, for the
# repair, and again on the detailed placement (place_repair.tcl).
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_HOOKS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/global_place.tcl
# Tie cells are shared up to the kit's fanout of eight within 60 um. Spare
# clusters for metal-only changes: at least 28, and more until every logic
# cell and every free row has one within 400 um (Manhattan).
export TIE_SHARE_DISTANCE_UM = 60
export SPARE_CLUSTERS = 28
export SPARE_DISTANCE_UM = 400
# The port buffers are placed after the clusters and legalized up to about
# 10 um from their pins: the scan_in[3] buffer of release 1.2 came to lie
# 400.4 um from its cluster, whose pin the clusters had covered at 389 um.
export SPARE_PORT_ALLOWANCE_UM = 10
export POST_DETAIL_PLACE_TCL = $(TOP_HOOKS)/place_repair.tcl

# CLOCK TREE
# Leaves of eight, the kit's fanout limit. The tiles' timing models carry
# their internal clock latency, which the tree builder balances against. No
# CTS_BUF_DISTANCE: the router's tree builder spaces its trunk buffers
# itself, and at 150 um the tree grew from 17 to 48 levels.
export CTS_CLUSTER_SIZE = 8
# Non-default rules (double spacing) on the root's nets only. With them on
# the upper half of the levels (the builder's default), 764 clock nets took
# three tracks each, and every vertical gcell edge over capacity after the
# tree carried one or two of them. Buffers only, as in release 1.2's tree:
# left free, the builder once built the tree of inverters, and the repair
# then took 3,856 hold buffers in place of about 2,000. CTS_ARGS replaces
# the flags that the variables above give, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -apply_ndr root_only -no_inverters
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_HOOKS)/cts.tcl
# Hold into the SRAMs needs 0.1 ns in hand after the tree. With the request
# registers beside the macro pins the routed top kept none of it at a margin
# of 0.1, so the repair aims at 0.15 until a routed run shows every SRAM
# input at +0.1 ns with less. The SRAM clock taps (cts.tcl) aim at it too.
export HOLD_SLACK_MARGIN = 0.15
# Setup is repaired to CTS_SETUP_SLACK_MARGIN on the placement's estimates
# after the tree and to SETUP_SLACK_MARGIN on the global routes; both are
# derived in the specification (Timing margins).
export SETUP_SLACK_MARGIN = 0.2
export CTS_SETUP_SLACK_MARGIN = -0.3

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/shift_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FILL
# Fill cells only: the decap cells break Metal1 rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# REPORTS
export SKIP_REPORT_METRICS = 1
