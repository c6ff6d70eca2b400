# TOP
# Synthesis of nse_top with the tiles and SRAMs as black boxes, then the stock
# flow with our hooks in flow/nse_top, on the router. The flow works in
# TOP_FLOW_WORK; the results of each stage are copied to TOP_WORK.
#
# TOP_LAYOUT picks the layout: nse_top, the main top, nse_top_wide, the
# compact derivative of the same netlist, or nse_top_wb512, the memory
# derivative with its own netlist. The derivatives' settings in
# flow/nse_top_wide and flow/nse_top_wb512 take the main top's hooks where the
# same rule applies. Each layout has its own work folders and stamps; the
# tiles' views, and the netlist of nse_top and nse_top_wide, are shared.
TOP_LAYOUT ?= nse_top
TOP_NAME := nse_top
TOP_SYNTH_STAMP := top
TOP_SRAMS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_LAYOUT_DIR := flow/$(TOP_LAYOUT)
TOP_CONFIG := $(abspath $(TOP_LAYOUT_DIR)/config.mk)
TOP_SDC := flow/constraints/nse_top.sdc
TOP_FLOORPLAN_HOOKS := $(addprefix flow/nse_top/,floorplan.tcl macros.tcl macro_keepouts.tcl tapcell.tcl pdn.tcl) \
	flow/nse_tile/scan_replace.tcl flow/set_rc.tcl
TOP_PLACE_HOOKS := $(addprefix flow/nse_top/,scan_stitch.tcl sram_registers.tcl place_repair.tcl \
	report_placed.tcl picture.tcl global_place.tcl) flow/common/share_ties.tcl flow/common/spare_cells.tcl \
	flow/common/scan_chains.tcl
TOP_ROUTE_HOOKS := $(addprefix flow/nse_top/,route_layers.tcl layer_adjustments.tcl tile_antennas.tcl shift_repair.tcl \
	global_route.tcl)
TOP_CTS_HOOKS := flow/nse_top/cts.tcl flow/nse_top/sram_clock.tcl flow/nse_top/sram_branches.tcl flow/nse_top/check_sram_branches.tcl
ifeq ($(TOP_LAYOUT),nse_top)
TOP_WORK := $(BUILD_DIR)/nse_top
TOP_FLOW_WORK := $(BUILD_DIR)/top_flow
TOP_STAMP := top
TOP_PLACE_HOOKS += flow/common/reference_pins.tcl flow/pins/$(TOP_NAME).lef
else ifeq ($(TOP_LAYOUT),nse_top_wide)
TOP_WORK := $(BUILD_DIR)/nse_top_wide
TOP_FLOW_WORK := $(BUILD_DIR)/top_wide_flow
TOP_STAMP := top-wide
TOP_FLOORPLAN_HOOKS += flow/nse_top/config.mk flow/nse_top_wide/config.mk flow/nse_top_wide/macros.tcl
TOP_PLACE_HOOKS += flow/nse_top_wide/pins.tcl flow/nse_top_wide/global_place.tcl flow/nse_top_wide/port_registers.tcl \
	flow/nse_top_wide/channel_middles.tcl
TOP_ROUTE_HOOKS += flow/nse_top_wide/layer_adjustments.tcl
else ifeq ($(TOP_LAYOUT),nse_top_wb512)
# The memory derivative has the 133.33 MHz grade alone and is built at it.
override CORE_PERIOD_NS := 7.5
export CORE_PERIOD_NS
TOP_NAME := nse_top_wb512
TOP_SYNTH_STAMP := top-wb512
TOP_SRAMS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_DESIGN := designs/nse_top_wb512.json
TOP_WORK := $(BUILD_DIR)/nse_top_wb512
TOP_FLOW_WORK := $(BUILD_DIR)/top_wb512_flow
TOP_STAMP := top-wb512
TOP_FLOORPLAN_HOOKS += flow/nse_top/config.mk flow/nse_top_wb512/config.mk flow/nse_top_wb512/macros.tcl
TOP_PLACE_HOOKS += flow/nse_top_wb512/pins.tcl
else
$(error TOP_LAYOUT is nse_top, nse_top_wide or nse_top_wb512, not $(TOP_LAYOUT))
endif
TOP_DESIGN ?= designs/nse_top.json
TOP_RTL ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN) 2>/dev/null)
TOP_SYNTH := $(BUILD_DIR)/$(TOP_NAME)/synth
TOP_NETLIST := $(TOP_SYNTH)/$(TOP_NAME).v
TOP_RESULTS := $(abspath $(TOP_FLOW_WORK))/results/ihp-sg13g2/$(TOP_NAME)/base
TOP_LOGS := $(abspath $(TOP_FLOW_WORK))/logs/ihp-sg13g2/$(TOP_NAME)/base
TOP_REPORTS := $(abspath $(TOP_FLOW_WORK))/reports/ihp-sg13g2/$(TOP_NAME)/base

# The tiles' LEF and Liberty are those written from the tile's routed
# layout, with its GDS beside them; TOP_TILE_VIEWS and TOP_TILE_GDS may point
# elsewhere. They are copied once at synthesis, so that a later run of the
# tile's flow cannot change them under a running top.
TOP_TILE_VIEWS ?= $(abspath $(TILE_FINAL_VIEWS))
TOP_TILE_GDS ?= $(TILE_RESULTS)/6_final.gds
TOP_TILE_DB ?= $(TILE_RESULTS)/6_final.odb
TOP_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
TOP_TILE_NAMES := nse_tile.lef nse_tile_slow.lib nse_tile_fast.lib
TOP_TILE_COPY := $(abspath $(BUILD_DIR))/nse_top/tile_views
TOP_MACRO_LIBS := $(foreach sram,$(TOP_SRAMS),$(KIT_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
	$(TOP_TILE_COPY)/nse_tile_slow.lib
TOP_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(TOP_SRAMS),$(KIT_DIR)/lef/$(sram).lef) $(TOP_TILE_COPY)/nse_tile.lef

TOP_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP_FLOW_WORK)) FLOW_VARIANT=base \
	PLATFORM_DIR=$(FLOW_PLATFORM) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
	TILE_VIEWS=$(TOP_TILE_COPY) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_FLOW = env SIGNOFF_MODE=func $(TOP_MAKE)

# Runs a script of ours in the flow's environment: $(call top_script,MODE,SCRIPT,LOG).
top_script = env SIGNOFF_MODE=$(1) $(TOP_MAKE) run \
	RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) > $(TOP_WORK)/$(3).log 2>&1 \
	|| { tail -40 $(TOP_WORK)/$(3).log; exit 1; }

.PHONY: top-final-timing top-synth top-floorplan top-place top-groute top-cts top-route top-final top-timing top-views top-picture \
	top-check-flow top-check-floorplan top-equivalence top-ci

# SYNTHESIS
top-synth: $(TOP_NETLIST)

# Each stage depends on the content stamp of its sources (tools/flow.mk),
# and synthesis also on the tile's views, which it copies.
STAMP_INPUTS_$(TOP_SYNTH_STAMP)-synth = $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(addprefix $(TOP_TILE_VIEWS)/,$(TOP_TILE_NAMES))
STAMP_INPUTS_$(TOP_STAMP)-floorplan = $(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS)
STAMP_INPUTS_$(TOP_STAMP)-place = $(TOP_PLACE_HOOKS)
STAMP_INPUTS_$(TOP_STAMP)-groute = $(TOP_ROUTE_HOOKS)
STAMP_INPUTS_$(TOP_STAMP)-cts = $(TOP_CTS_HOOKS)
STAMP_INPUTS_$(TOP_STAMP)-route = $(TOP_ROUTE_HOOKS)
STAMP_INPUTS_$(TOP_STAMP)-final-timing = flow/final_timing.tcl scripts/handoff_extract.tcl
STAMP_INPUTS_$(TOP_STAMP)-views = flow/nse_top/views.tcl scripts/handoff_extract.tcl
STAMP_INPUTS_$(TOP_STAMP)-picture = flow/nse_top/picture.tcl

$(TOP_NETLIST): $(STAMP_DIR)/$(TOP_SYNTH_STAMP)-synth.sha
	mkdir -p $(TOP_TILE_COPY) $(TOP_SYNTH)
	@for name in $(TOP_TILE_NAMES); do \
		test -f $(TOP_TILE_VIEWS)/$$name || { echo "top: $(TOP_TILE_VIEWS)/$$name is missing; run the tile's views or set TOP_TILE_VIEWS"; exit 1; }; \
		cp $(TOP_TILE_VIEWS)/$$name $(TOP_TILE_COPY)/; \
	done
	test -f $(TOP_TILE_GDS) || { echo "top: $(TOP_TILE_GDS) is missing; run the tile to GDS or set TOP_TILE_GDS"; exit 1; }
	cp $(TOP_TILE_GDS) $(TOP_TILE_COPY)/nse_tile.gds
	if [ -f $(TOP_TILE_VIEWS)/nse_tile_typ.lib ]; then \
		cp $(TOP_TILE_VIEWS)/nse_tile_typ.lib $(TOP_TILE_COPY)/; \
	else \
		env TILE_TYPICAL_LIBS=$(STDCELL_TYP_LIB) TILE_DB=$(TOP_TILE_DB) \
		TILE_SPEF=$(TOP_TILE_SPEF) TILE_SDC=$(abspath flow/constraints/nse_tile.sdc) SIGNOFF_MODE=func \
		PLATFORM_DIR=$(KIT_DIR) TILE_TYPICAL_VIEW=$(TOP_TILE_COPY)/nse_tile_typ.lib \
		$(PNR_EXE) -exit -no_splash -threads $(THREADS) flow/nse_top/tile_typical.tcl \
		> $(TOP_SYNTH)/tile_typical.log 2>&1 || { tail -20 $(TOP_SYNTH)/tile_typical.log; exit 1; }; \
	fi
	$(call synthesize,$(TOP_NAME),$(TOP_RTL),$(TOP_SDC),nse_tile,$(TOP_MACRO_LIBS),core_rst_n apb_rst_n,$(TOP_SYNTH))
	cat $(TOP_SYNTH)/synth_results.txt

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(TOP_RESULTS)
	$(call copy_if_changed,$(TOP_NETLIST),$(TOP_RESULTS)/1_2_yosys.v)
	$(call copy_if_changed,$(TOP_SDC),$(TOP_RESULTS)/1_2_yosys.sdc)

# FLOORPLAN
# Die and core, scan flops, macros with their keep-outs, rows and the power
# grid. The pins are placed with the cells.
top-floorplan: $(TOP_WORK)/floorplan.odb

$(TOP_WORK)/floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(STAMP_DIR)/$(TOP_STAMP)-floorplan.sha | $(FLOW_PLATFORM)/setRC.tcl
	mkdir -p $(TOP_WORK)
	$(STEP_START); \
	$(TOP_FLOW) do-1_synth do-floorplan > $(TOP_WORK)/floorplan.log 2>&1 \
	|| { tail -40 $(TOP_WORK)/floorplan.log; exit 1; }; \
	grep -h '^Floorplan:\|^Scan:\|^Macros:' $(TOP_LOGS)/2_1_floorplan.log $(TOP_LOGS)/2_2_floorplan_macro.log; \
	$(STEP_END)
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# PLACEMENT
# Global placement, pins, port buffers, repair and detailed placement, then
# the placed timing at the slow corner in func mode and a picture.
top-place: $(TOP_WORK)/place.odb

$(TOP_WORK)/place.odb: $(TOP_WORK)/floorplan.odb $(STAMP_DIR)/$(TOP_STAMP)-place.sha
	$(STEP_START); \
	$(TOP_FLOW) do-place > $(TOP_WORK)/place.log 2>&1 \
	|| { tail -40 $(TOP_WORK)/place.log; exit 1; }; \
	grep -h '^Scan:' $(TOP_LOGS)/3_1_place_gp_skip_io.log $(TOP_LOGS)/3_5_place_dp.log; \
	$(STEP_END)
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_WORK)/scan_chains.txt
	$(call top_script,func,flow/nse_top/report_placed.tcl,report_placed)
	cat $(TOP_REPORTS)/placed_func_slow_summary.txt
	cp $(TOP_REPORTS)/placed_func_slow.rpt $(TOP_REPORTS)/placed_func_slow_summary.txt $(TOP_WORK)/
	cp $(TOP_RESULTS)/3_place.def $(TOP_WORK)/place.def
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_WORK)/place.def PICTURE_PNG=$(TOP_WORK)/$(TOP_NAME)_placed.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD_OPEN) -exit -no_splash flow/nse_top/picture.tcl > $(TOP_WORK)/picture.log 2>&1 \
	|| { tail -20 $(TOP_WORK)/picture.log; exit 1; }
	cp $(TOP_RESULTS)/3_place.odb $@

# GLOBAL ROUTE
# One global route of the placed top, for the congestion of the SRAM channels.
top-groute: $(TOP_WORK)/global_route.odb

$(TOP_WORK)/global_route.odb: $(TOP_WORK)/place.odb $(STAMP_DIR)/$(TOP_STAMP)-groute.sha
	$(STEP_START); \
	$(call top_script,func,flow/nse_top/global_route.tcl,global_route); \
	$(STEP_END)
	cat $(TOP_REPORTS)/global_route_channels.txt
	grep -A12 'Final congestion report' $(TOP_WORK)/global_route.log || true
	cp $(TOP_REPORTS)/global_route_channels.txt $(TOP_WORK)/
	cp $(TOP_RESULTS)/global_route.odb $@

# CLOCK TREE
# The tree, then timing repair on it in POST_CTS_TCL (flow/nse_top/cts.tcl).
top-cts: $(TOP_WORK)/cts.odb

$(TOP_WORK)/cts.odb: $(TOP_WORK)/place.odb $(STAMP_DIR)/$(TOP_STAMP)-cts.sha
	$(STEP_START); \
	$(TOP_FLOW) do-cts > $(TOP_WORK)/cts.log 2>&1 \
	|| { tail -40 $(TOP_WORK)/cts.log; exit 1; }; \
	grep -h 'CTS-0901\|SRAM branch\|^worst slack' $(TOP_LOGS)/4_1_cts.log; \
	$(STEP_END)
	cp $(TOP_RESULTS)/4_cts.odb $@

# ROUTING
# Global route with repair and the tiles' antenna diodes, detailed route with
# antenna repair, fill cells.
top-route: $(TOP_WORK)/route.odb

$(TOP_WORK)/route.odb: $(TOP_WORK)/cts.odb $(STAMP_DIR)/$(TOP_STAMP)-route.sha
	$(STEP_START); \
	$(TOP_FLOW) do-route > $(TOP_WORK)/route.log 2>&1 \
	|| { tail -40 $(TOP_WORK)/route.log; exit 1; }; \
	grep -h 'FLW-0015\|^Total \|Tightest' $(TOP_LOGS)/5_1_grt.log | tail -3; \
	grep -h 'Number of violations\|ANT-0002' $(TOP_LOGS)/5_2_route.log | tail -2; \
	$(STEP_END)
	cp $(TOP_RESULTS)/5_route.odb $@

# POST-ROUTE REPAIR
# The last setup and hold misses are repaired on the routed database, timed
# on the parasitics that the open OpenROAD extracts at sign-off's corners.
# The nets that change are routed again and the rows filled, and the result
# takes the place of the flow's 5_route.odb for the final stages.
TOP_ECO := $(TOP_WORK)/eco
TOP_ECO_SETUP_MARGIN ?= 0.2
TOP_ECO_HOLD_MARGIN ?= 0.05
STAMP_INPUTS_$(TOP_STAMP)-eco = flow/nse_top/eco_repair.tcl $(filter %layer_adjustments.tcl,$(TOP_ROUTE_HOOKS)) \
	scripts/handoff_extract.tcl

.PHONY: top-eco

top-eco: $(TOP_WORK)/route_eco.odb

$(TOP_WORK)/route_eco.odb: $(TOP_WORK)/route.odb $(STAMP_DIR)/$(TOP_STAMP)-eco.sha
	$(STEP_START); \
	mkdir -p $(TOP_ECO); \
	ODB_FILE=$(abspath $(TOP_WORK)/route.odb) DEF_FILE=$(abspath $(TOP_ECO))/route.def \
	$(PNR_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(TOP_ECO)/route_def.log 2>&1 \
	|| { tail -20 $(TOP_ECO)/route_def.log; exit 1; }; \
	$(call extract_corners,$(TOP_ECO)/route.def,$(TOP_LEFS),$(TOP_NAME),$(TOP_ECO)/parasitics); \
	env ECO_INPUT=$(abspath $(TOP_WORK)/route.odb) ECO_OUTPUT=$(TOP_RESULTS)/5_route.odb \
	ECO_SPEF_slow=$(abspath $(TOP_ECO))/parasitics/$(TOP_NAME)_slow.spef \
	ECO_SPEF_fast=$(abspath $(TOP_ECO))/parasitics/$(TOP_NAME)_fast.spef \
	ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	$(call top_script,func,flow/nse_top/eco_repair.tcl,eco_repair); \
	grep -h '^ECO\|Number of violations\|ANT-0002' $(TOP_WORK)/eco_repair.log | tail -8; \
	$(STEP_END)
	cp $(TOP_RESULTS)/5_route.odb $@

# FINAL
# The final database and DEF (written before extraction), the flow's report,
# and the GDS with the SRAMs' and tiles' GDS merged in.
TOP_FINAL := $(TOP_WORK)/final

top-final: $(TOP_FINAL)/$(TOP_NAME).gds

$(TOP_FINAL)/$(TOP_NAME).gds: $(TOP_WORK)/route_eco.odb
	$(STEP_START); \
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(TOP_WORK)/final.log 2>&1 \
	|| { tail -40 $(TOP_WORK)/final.log; exit 1; }; \
	$(STEP_END)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/$(TOP_NAME).def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/$(TOP_NAME).v
	cp $(TOP_RESULTS)/6_final.gds $@

# FINAL TIMING
# Both corners from the flow's extraction, in func and shift mode, and the
# supply nets' connection to every macro.
top-timing: $(TOP_FINAL)/$(TOP_NAME).gds flow/nse_top/report_final.tcl
	$(call top_script,func,flow/nse_top/report_final.tcl,report_final_func)
	$(call top_script,shift,flow/nse_top/report_final.tcl,report_final_shift)
	cat $(TOP_REPORTS)/final_func_summary.txt $(TOP_REPORTS)/final_shift_summary.txt
	cp $(TOP_REPORTS)/final_func.rpt $(TOP_REPORTS)/final_shift.rpt $(TOP_REPORTS)/final_*_summary.txt $(TOP_WORK)/

# FINAL TIMING AT SIGN-OFF'S RC
# Each mode at the slow and fast corner, one session each, on the corner
# parasitics that the open OpenROAD extracts and scales as sign-off does.
TOP_FINAL_TIMING := $(TOP_WORK)/final_timing

top-final-timing: $(TOP_FINAL_TIMING)/summary.txt

$(TOP_FINAL_TIMING)/summary.txt: $(TOP_FINAL)/$(TOP_NAME).gds $(STAMP_DIR)/$(TOP_STAMP)-final-timing.sha
	$(call extract_corners,$(TOP_FINAL)/$(TOP_NAME).def,$(TOP_LEFS),$(TOP_NAME),$(TOP_FINAL_TIMING)/parasitics)
	$(call final_timing,$(TOP_NAME),$(TOP_FINAL)/$(TOP_NAME).def,$(TOP_LEFS),\
		$(call top_view_libs,slow_1p08V_125C,slow_1p08V_125C,slow),\
		$(call top_view_libs,fast_1p32V_m40C,fast_1p32V_m55C,fast),$(TOP_SDC),$(TOP_FINAL_TIMING))

# HAND-OFF VIEWS
# LEF and a Liberty timing model a corner from the final layout, each corner
# in a session of its own.
TOP_VIEWS := $(TOP_WORK)/views
top_view_libs = $(KIT_DIR)/lib/sg13g2_stdcell_$(1).lib \
	$(foreach sram,$(TOP_SRAMS),$(KIT_DIR)/lib/$(sram)_$(2).lib) $(TOP_TILE_COPY)/nse_tile_$(3).lib

top-views: $(TOP_VIEWS)/$(TOP_NAME).lef

$(TOP_VIEWS)/$(TOP_NAME).lef: $(TOP_FINAL)/$(TOP_NAME).gds $(STAMP_DIR)/$(TOP_STAMP)-views.sha
	$(STEP_START); \
	$(call extract_corners,$(TOP_FINAL)/$(TOP_NAME).def,$(TOP_LEFS),$(TOP_NAME),$(TOP_VIEWS)/parasitics); \
	env VIEW_CORNER=slow VIEWS_DIR=$(abspath $(TOP_VIEWS)) VIEW_LIB_FILES="$(call top_view_libs,slow_1p08V_125C,slow_1p08V_125C,slow)" \
	VIEW_SPEF=$(abspath $(TOP_VIEWS))/parasitics/$(TOP_NAME)_slow.spef \
	$(call top_script,func,flow/nse_top/views.tcl,views_slow); \
	env VIEW_CORNER=typ VIEWS_DIR=$(abspath $(TOP_VIEWS)) VIEW_LIB_FILES="$(call top_view_libs,typ_1p20V_25C,typ_1p20V_25C,typ)" \
	VIEW_SPEF=$(abspath $(TOP_VIEWS))/parasitics/$(TOP_NAME)_typ.spef \
	$(call top_script,func,flow/nse_top/views.tcl,views_typ); \
	env VIEW_CORNER=fast VIEWS_DIR=$(abspath $(TOP_VIEWS)) VIEW_LIB_FILES="$(call top_view_libs,fast_1p32V_m40C,fast_1p32V_m55C,fast)" \
	VIEW_SPEF=$(abspath $(TOP_VIEWS))/parasitics/$(TOP_NAME)_fast.spef \
	$(call top_script,func,flow/nse_top/views.tcl,views_fast); \
	ls -l $(TOP_VIEWS); \
	$(STEP_END)

# PICTURE
# The routed top at 3 um a pixel, in 128 colours to keep the file small.
TOP_PICTURE := $(TOP_WORK)/$(TOP_NAME).png

top-picture: $(TOP_PICTURE)

$(TOP_PICTURE): $(TOP_FINAL)/$(TOP_NAME).gds $(STAMP_DIR)/$(TOP_STAMP)-picture.sha
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_FINAL)/$(TOP_NAME).def PICTURE_PNG=$(TOP_WORK)/$(TOP_NAME)_full.png \
	PICTURE_RESOLUTION=3.0 QT_QPA_PLATFORM=offscreen $(OPENROAD_OPEN) -exit -no_splash -threads 1 \
	flow/nse_top/picture.tcl > $(TOP_WORK)/picture_final.log 2>&1 || { tail -20 $(TOP_WORK)/picture_final.log; exit 1; }
	convert $(TOP_WORK)/$(TOP_NAME)_full.png -resize 1000x -colors 128 -strip PNG8:$@
	ls -l $@

# CHECKS
# The placed top in both modes, and against flow/nse_top/targets.tcl in
# OpenROAD from the DEF that report_placed.tcl writes from the placed database.
TOP_TARGETS := $(TOP_LAYOUT_DIR)/targets.tcl
TOP_PLACED_DEF := $(TOP_WORK)/place.def

$(TOP_PLACED_DEF): $(TOP_WORK)/place.odb
	test -f $@

top-check-flow: $(TOP_WORK)/place.odb $(TOP_TARGETS)
	$(STEP_START); \
	for mode in func shift; do \
	env CHECK_DESIGN=$(abspath $(TOP_WORK)/place.odb) CHECK_SDC=$(abspath $(TOP_SDC)) CHECK_TARGETS=$(abspath $(TOP_TARGETS)) \
	$(call top_script,$$mode,scripts/check_flow.tcl,check_flow_$$mode); \
	grep -h '^ok\|^FAIL\|^check_flow' $(TOP_WORK)/check_flow_$$mode.log; \
	done; \
	$(STEP_END)

top-check-floorplan: $(TOP_PLACED_DEF) $(TOP_TARGETS)
	$(STEP_START); \
	env CHECK_DESIGN=$(abspath $(TOP_PLACED_DEF)) CHECK_TARGETS=$(abspath $(TOP_TARGETS)) \
	$(TOP_MAKE) run OPENROAD_EXE=$(OPENROAD_OPEN) RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	RUN_LOG_NAME_STEM=check_floorplan > $(TOP_WORK)/check_floorplan.log 2>&1; \
	status=$$?; grep -h '^ok\|^MISS\|^check_floorplan\|ERROR\|^Error' $(TOP_WORK)/check_floorplan.log; \
	$(STEP_END); \
	exit $$status

# EQUIVALENCE
# The placed netlist against the RTL, as in tile-equivalence. The tiles are black
# boxes and the SRAMs cells of their Liberty files, both compared at their
# pins. Both clocks are listed and control_rule is off, so glitches and the
# crossings between the clocks go unchecked here. The synthesis stages name
# the tile without defining it, so eqcheck leaves their ladder out (a note in
# run.log) and takes only the register hints.
TOP_EQCHECK := $(TOP_WORK)/eqcheck
TOP_SRAM_LIBS := $(foreach sram,$(TOP_SRAMS),$(KIT_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

top-equivalence: $(TOP_WORK)/place.odb $(TOP_NETLIST)
	$(STEP_START); \
	rm -rf $(TOP_EQCHECK) && mkdir -p $(TOP_EQCHECK)/in && \
	EQCHECK_DESIGN=$(abspath $(TOP_WORK)/place.odb) EQCHECK_NETLIST=$(abspath $(TOP_EQCHECK))/in/net.v \
	$(PNR_EXE) -exit -no_init tools/eqcheck_netlist.tcl > $(TOP_EQCHECK)/netlist.log 2>&1 \
	|| { tail -20 $(TOP_EQCHECK)/netlist.log; exit 1; }; \
	$(SYNTH_EXE) ref --top $(TOP_NAME) $(addprefix --lib ,$(STDCELL_SLOW_LIB) $(TOP_SRAM_LIBS)) \
	--blackbox nse_tile --remove-port scan_out \
	--findings $(TOP_EQCHECK)/in/findings.txt -o $(TOP_EQCHECK)/in/ref.v $(TOP_RTL) \
	> $(TOP_EQCHECK)/ref.log 2>&1 || { tail -20 $(TOP_EQCHECK)/ref.log; exit 1; }; \
	cp -r $(TOP_SYNTH)/stages $(TOP_EQCHECK)/in/stages && \
	cp $(STDCELL_SLOW_LIB) $(TOP_SRAM_LIBS) $(TOP_EQCHECK)/in/ && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP_NAME)'"; \
	  echo "verilog_design2_top: '$(TOP_NAME)'"; \
	  echo "liberty_files:"; \
	  for lib in $(notdir $(STDCELL_SLOW_LIB) $(TOP_SRAM_LIBS)); do echo "  - 'in/$$lib'"; done; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'apb_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(TOP_EQCHECK)/job.yaml && \
	cd $$(realpath $(TOP_EQCHECK)) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -5 run.log; cd $(CURDIR); \
	$(STEP_END); \
	exit $$status

# CI
# The top through placement on the tile's routed views, which CI has built
# before, then the checks of the placed top and the equivalence check.
top-ci:
	mkdir -p $(TOP_WORK)
	rm -f $(TOP_WORK)/steps.log
	$(SELF_MAKE) top-place STEP_LOG=$(abspath $(TOP_WORK))/steps.log
	$(SELF_MAKE) top-check-flow top-check-floorplan top-equivalence STEP_LOG=$(abspath $(TOP_WORK))/steps.log
	cat $(TOP_WORK)/steps.log
