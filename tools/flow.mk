# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQCHECK_EXE ?= eqcheck
OPENROAD_OPEN ?= openroad
PYTHON ?= python3
THREADS ?= 4
BUILD_DIR ?= build
EQCHECK_BUDGET_S ?= 900

KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_SLOW_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_TYP_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_FAST_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TECH_LEF := $(KIT_DIR)/lef/sg13g2_tech.lef

SELF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Prints the time a step took, after the step's own output, and keeps it in
# STEP_LOG.
STEP_LOG ?= $(abspath $(BUILD_DIR))/steps.log
STEP_START = start=$$(date +%s)
STEP_END = echo "step $(notdir $@): $$(( $$(date +%s) - start )) s" | tee -a $(STEP_LOG)

# SYNTHESIS
# $(call synthesize,TOP,RTL_FILES,SDC,BLACK_BOXES,MACRO_LIBS,RESETS,FOLDER)
# writes FOLDER/TOP.v, the stages for the equivalence check and the reports.
# BLACK_BOXES and MACRO_LIBS may be empty. Macro Liberty files are read after
# the standard cells.
define synthesize
	@test -n "$(strip $(2))" || { echo "$@: no RTL files for $(1)"; exit 1; }
	mkdir -p $(7)
	printf '%s\n' $(abspath $(2)) > $(7)/files.f
	rm -rf $(7)/stages
	$(STEP_START); \
	SYNTH_TOP=$(1) SYNTH_FILE_LIST=$(abspath $(7))/files.f SYNTH_SDC=$(abspath $(3)) \
	SYNTH_BLACKBOXES="$(strip $(4))" SYNTH_MACRO_LIBS="$(strip $(5))" SYNTH_RESETS="$(strip $(6))" \
	SYNTH_STDCELL_LIB=$(STDCELL_SLOW_LIB) SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_THREADS=$(THREADS) \
	SYNTH_NETLIST=$(abspath $(7))/$(1).v SYNTH_REPORTS=$(abspath $(7)) SYNTH_STAGES=$(abspath $(7))/stages \
	SIGNOFF_MODE=func TMPDIR=/tmp \
	$(SYNTH_EXE) tools/synth.tcl > $(7)/synth.log 2>&1 || { tail -40 $(7)/synth.log; exit 1; }; \
	grep -E 'FLOW-040|Warning' $(7)/synth.log; \
	$(STEP_END)
endef

# CORNER PARASITICS
# $(call extract_corners,DEF,LEFS,NAME,FOLDER) writes FOLDER/NAME_CORNER.spef
# for typ, slow (maximum RC) and fast (minimum RC) with the open OpenROAD,
# which reads the DEF and scales capacitance as sign-off does, and the
# netlist without physical cells.
extract_corners = mkdir -p $(4) && \
	HANDOFF_NAME=$(3) HANDOFF_LEFS="$(2)" HANDOFF_DEF=$(abspath $(1)) HANDOFF_RULES=$(KIT_DIR)/rcx_patterns.rules \
	HANDOFF_DIR=$(abspath $(4)) $(OPENROAD_OPEN) -no_splash -no_init -threads $(THREADS) -exit scripts/handoff_extract.tcl \
	> $(4)/extract.log 2>&1 || { tail -20 $(4)/extract.log; exit 1; }

# FLOW PLATFORM
# The flow reads the platform through links, with setRC.tcl replaced by one
# line that sources flow/set_rc.tcl, so that every stage estimates wires at
# each corner as sign-off extracts them.
FLOW_PLATFORM := $(abspath $(BUILD_DIR))/platform/ihp-sg13g2

$(FLOW_PLATFORM)/setRC.tcl: flow/set_rc.tcl
	rm -rf $(FLOW_PLATFORM)
	mkdir -p $(FLOW_PLATFORM)
	for entry in $(KIT_DIR)/*; do ln -s $$entry $(FLOW_PLATFORM)/; done
	rm $(FLOW_PLATFORM)/setRC.tcl
	echo "source $(abspath flow/set_rc.tcl)" > $@

# FINAL TIMING
# $(call final_timing,NAME,DEF,LEFS,SLOW_LIBS,FAST_LIBS,SDC,FOLDER) times the
# final layout in each mode at the slow and fast corner, one session each side by side, on
# the corner parasitics of extract_corners in FOLDER/parasitics, and writes
# FOLDER/summary.txt. It runs in the open OpenROAD, whose timer reads port
# budgets against a reference pin as sign-off's does: laypnr takes the pin's
# early latency at the slow corner, about 0.2 ns short on the top's east port.
final_timing = rm -f $(7)/summary*.txt; \
	for mode in func shift; do for corner in slow fast; do \
	env SIGNOFF_MODE=$$mode FINAL_CORNER=$$corner FINAL_DEF=$(abspath $(2)) FINAL_LEFS="$(3)" \
	FINAL_LIBS_slow="$(4)" FINAL_LIBS_fast="$(5)" FINAL_SDC=$(abspath $(6)) FINAL_DIR=$(abspath $(7)) \
	FINAL_SPEF=$(abspath $(7))/parasitics/$(1)_$$corner.spef FINAL_SUMMARY=$(abspath $(7))/summary_$${mode}_$$corner.txt \
	$(OPENROAD_OPEN) -no_splash -no_init -threads 2 -exit flow/final_timing.tcl \
	> $(7)/final_$${mode}_$$corner.log 2>&1 & \
	done; done; \
	for session in $$(jobs -p); do wait $$session || failed=1; done; \
	test -z "$$failed" || { tail -5 $(7)/final_*.log; exit 1; }; \
	cat $(7)/summary_func_slow.txt $(7)/summary_func_fast.txt $(7)/summary_shift_slow.txt \
		$(7)/summary_shift_fast.txt > $(7)/summary.txt; \
	cat $(7)/summary.txt

# CONTENT STAMPS
# A stage depends on the stamp of its own source files. The stamp is
# rewritten only when their content changes, so a checkout or a touch redoes
# no stage. STAMP_INPUTS_name lists the sources of the stamp name.sha.
STAMP_DIR = $(BUILD_DIR)/stamps

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(STAMP_DIR); \
	sha256sum /dev/null $(STAMP_INPUTS_$*) > $@.new; \
	cmp -s $@.new $@ || mv $@.new $@; \
	rm -f $@.new

# Copies a file only when its content differs, keeping the old date otherwise.
copy_if_changed = cmp -s $(1) $(2) || cp $(1) $(2)

# TILE
TILE_WORK := $(BUILD_DIR)/nse_tile
TILE_CONFIG := $(abspath flow/nse_tile/config.mk)
TILE_SDC := flow/constraints/nse_tile.sdc
TILE_FLOORPLAN_HOOKS := $(addprefix flow/nse_tile/,floorplan.tcl scan_replace.tcl pdn.tcl make_tracks.tcl)
TILE_PLACE_HOOKS := $(addprefix flow/nse_tile/,scan_stitch.tcl global_place.tcl) flow/common/reference_pins.tcl flow/pins/nse_tile.lef \
	flow/common/share_ties.tcl flow/common/spare_cells.tcl flow/common/scan_chains.tcl
TILE_RTL ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/nse_tile.json 2>/dev/null)
TILE_SYNTH := $(TILE_WORK)/synth
TILE_NETLIST := $(TILE_SYNTH)/nse_tile.v
TILE_RESULTS := $(abspath $(TILE_WORK))/results/ihp-sg13g2/nse_tile/base
TILE_REPORTS := $(abspath $(TILE_WORK))/reports/ihp-sg13g2/nse_tile/base
TILE_LOGS := $(abspath $(TILE_WORK))/logs/ihp-sg13g2/nse_tile/base
TILE_VIEWS := $(TILE_WORK)/views
TILE_FINAL_VIEWS := $(TILE_WORK)/views_final
TILE_EQCHECK := $(TILE_WORK)/eqcheck

# The stock flow takes the netlist of our synthesis. With -o on its own
# synthesis results it does not synthesize again. The flow's stages run with
# SIGNOFF_MODE empty, which gives the SDC's own mode for the flow.
TILE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(abspath $(TILE_WORK)) FLOW_VARIANT=base \
	PLATFORM_DIR=$(FLOW_PLATFORM) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST)) \
	-o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc
TILE_FLOW = env SIGNOFF_MODE= $(TILE_MAKE)

# Runs one of our scripts in the flow's environment:
# $(call tile_run,MODE,SCRIPT,LOG[,PROGRAM]), by default in laypnr.
tile_run = env SIGNOFF_MODE=$(1) $(TILE_MAKE) run OPENROAD_EXE=$(or $(4),$(PNR_EXE)) \
	RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) > $(TILE_WORK)/$(3).log 2>&1 \
	|| { tail -40 $(TILE_WORK)/$(3).log; exit 1; }

.PHONY: tile-synth tile-floorplan tile-final-timing tile-global-place tile-place tile-timing tile-views \
	tile-cts tile-global-route tile-route tile-final tile-views-final tile-picture \
	tile-check-flow tile-check-floorplan tile-equivalence tile-ci

tile-synth: $(TILE_NETLIST)

STAMP_INPUTS_tile-synth = $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
STAMP_INPUTS_tile-floorplan = $(TILE_CONFIG) $(TILE_FLOORPLAN_HOOKS) flow/set_rc.tcl
STAMP_INPUTS_tile-place = $(TILE_PLACE_HOOKS)
STAMP_INPUTS_tile-cts = flow/nse_tile/cts.tcl
STAMP_INPUTS_tile-global-route = flow/nse_tile/global_route.tcl
STAMP_INPUTS_tile-views = flow/nse_tile/views.tcl scripts/handoff_extract.tcl

$(TILE_NETLIST): $(STAMP_DIR)/tile-synth.sha
	$(call synthesize,nse_tile,$(TILE_RTL),$(TILE_SDC),,,core_rst_n,$(TILE_SYNTH))
	cat $(TILE_SYNTH)/synth_results.txt

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST)
	mkdir -p $(TILE_RESULTS)
	$(call copy_if_changed,$(TILE_NETLIST),$(TILE_RESULTS)/1_2_yosys.v)
	$(call copy_if_changed,$(TILE_SDC),$(TILE_RESULTS)/1_2_yosys.sdc)

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_2_yosys.v $(STAMP_DIR)/tile-floorplan.sha | $(FLOW_PLATFORM)/setRC.tcl
	$(STEP_START); \
	$(TILE_FLOW) do-1_synth do-floorplan > $(TILE_WORK)/floorplan.log 2>&1 \
	|| { tail -40 $(TILE_WORK)/floorplan.log; exit 1; }; \
	grep -h '^Floorplan:\|^Scan:' $(TILE_LOGS)/2_1_floorplan.log; \
	$(STEP_END)

tile-global-place: $(TILE_RESULTS)/3_3_place_gp.odb

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(STAMP_DIR)/tile-place.sha
	$(STEP_START); \
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(TILE_WORK)/global_place.log 2>&1 \
	|| { tail -40 $(TILE_WORK)/global_place.log; exit 1; }; \
	grep -h '^Scan:' $(TILE_LOGS)/3_1_place_gp_skip_io.log; \
	$(STEP_END)

tile-place: $(TILE_RESULTS)/3_place.def tile-timing

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(STEP_START); \
	$(TILE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc > $(TILE_WORK)/place.log 2>&1 \
	|| { tail -40 $(TILE_WORK)/place.log; exit 1; }; \
	grep -h '^Scan:' $(TILE_LOGS)/3_5_place_dp.log; \
	$(STEP_END)

# DEF is the form in which other programs read the layout.
$(TILE_RESULTS)/%.def: $(TILE_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $@.log 2>&1 \
	|| { tail -20 $@.log; exit 1; }

# PLACED TIMING AND VIEWS
tile-timing: $(TILE_RESULTS)/3_place.odb
	$(STEP_START); \
	$(call tile_run,func,flow/nse_tile/report_placed.tcl,placed_timing_func); \
	cat $(TILE_REPORTS)/placed_func_slow_summary.txt; \
	$(STEP_END)

tile-views: $(TILE_RESULTS)/3_place.odb
	$(STEP_START); \
	for corner in slow typ fast; do \
	env VIEW_CORNER=$$corner TYP_LIB_FILES=$(STDCELL_TYP_LIB) VIEW_SOURCE=3_place VIEWS_DIR=$(abspath $(TILE_VIEWS)) SDC_NO_DRIVERS=1 \
	$(call tile_run,func,flow/nse_tile/views.tcl,views_$$corner); \
	done; \
	ls -l $(TILE_VIEWS); \
	$(STEP_END)

# CLOCK TREE AND ROUTING
# CTS_ARGS replaces the flow's tree flags, so the cluster size of 8 (Liberty's
# fanout limit) is given again. Without -max_skew laypnr's tree builder spends
# skew on timing, and the port budgets want every register near the mean.
TILE_MAX_SKEW ?= 0.15
TILE_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew $(TILE_MAX_SKEW)

# $(call tile_report,STAGE) times a stage at both corners, one session each.
tile_report = for corner in slow fast; do \
	env REPORT_STAGE=$(1) REPORT_CORNER=$$corner \
	$(call tile_run,func,flow/nse_tile/report_stage.tcl,$(1)_timing_$$corner); \
	cat $(TILE_REPORTS)/$(1)_func_$${corner}_summary.txt; \
	done

tile-cts: $(TILE_RESULTS)/4_cts.odb

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(STAMP_DIR)/tile-cts.sha
	$(STEP_START); \
	$(TILE_FLOW) do-cts CTS_ARGS="$(TILE_CTS_ARGS)" > $(TILE_WORK)/cts.log 2>&1 \
	|| { tail -40 $(TILE_WORK)/cts.log; exit 1; }; \
	$(STEP_END)
	$(call tile_report,4_cts)

tile-global-route: $(TILE_RESULTS)/5_1_grt.odb

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(STAMP_DIR)/tile-global-route.sha
	$(STEP_START); \
	$(TILE_FLOW) do-5_1_grt > $(TILE_WORK)/global_route.log 2>&1 \
	|| { tail -40 $(TILE_WORK)/global_route.log; exit 1; }; \
	grep -h '^Total \|Tightest' $(TILE_LOGS)/5_1_grt.log | tail -2; \
	$(STEP_END)
	$(call tile_report,5_1_grt)

tile-route: $(TILE_RESULTS)/5_2_route.odb

$(TILE_RESULTS)/5_2_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(STEP_START); \
	$(TILE_FLOW) do-5_2_route > $(TILE_WORK)/route.log 2>&1 \
	|| { tail -40 $(TILE_WORK)/route.log; exit 1; }; \
	grep -h 'Number of violations\|ANT-0002' $(TILE_LOGS)/5_2_route.log | tail -2; \
	$(STEP_END)

# FINAL
# Fill cells, the final database and DEF (written before extraction), the
# flow's extraction and drop analysis, and the GDS.
tile-final: $(TILE_RESULTS)/6_final.gds

$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.gds &: $(TILE_RESULTS)/5_2_route.odb
	$(STEP_START); \
	$(TILE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	do-6_report do-gds > $(TILE_WORK)/final.log 2>&1 \
	|| { tail -40 $(TILE_WORK)/final.log; exit 1; }; \
	$(STEP_END)
	$(call tile_report,6_final)

tile-views-final: $(TILE_FINAL_VIEWS)/nse_tile.lef

$(TILE_FINAL_VIEWS)/nse_tile.lef: $(TILE_RESULTS)/6_final.odb $(STAMP_DIR)/tile-views.sha
	$(STEP_START); \
	$(call extract_corners,$(TILE_RESULTS)/6_final.def,$(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef,nse_tile,$(TILE_FINAL_VIEWS)/parasitics); \
	for corner in slow typ fast; do \
	env VIEW_CORNER=$$corner TYP_LIB_FILES=$(STDCELL_TYP_LIB) VIEW_SOURCE=6_final VIEWS_DIR=$(abspath $(TILE_FINAL_VIEWS)) SDC_NO_DRIVERS=1 \
	VIEW_SPEF=$(abspath $(TILE_FINAL_VIEWS))/parasitics/nse_tile_$$corner.spef \
	$(call tile_run,func,flow/nse_tile/views.tcl,views_final_$$corner); \
	done; \
	ls -l $(TILE_FINAL_VIEWS); \
	$(STEP_END)

# FINAL TIMING
# The corner parasitics come from the open OpenROAD, which scales the
# extracted capacitance per corner as sign-off does; laypnr has no adjust_rc.
TILE_FINAL_TIMING := $(TILE_WORK)/final_timing

tile-final-timing: $(TILE_FINAL_TIMING)/summary.txt

$(TILE_FINAL_TIMING)/summary.txt: $(TILE_RESULTS)/6_final.odb flow/final_timing.tcl scripts/handoff_extract.tcl
	$(call extract_corners,$(TILE_RESULTS)/6_final.def,$(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef,nse_tile,$(TILE_FINAL_TIMING)/parasitics)
	$(call final_timing,nse_tile,$(TILE_RESULTS)/6_final.def,$(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef,\
		$(STDCELL_SLOW_LIB),$(STDCELL_FAST_LIB),$(TILE_SDC),$(TILE_FINAL_TIMING))

# PICTURE
# Drawn by the open OpenROAD from the DEF, since laypnr draws none.
TILE_PICTURE := $(TILE_WORK)/nse_tile.png

tile-picture: $(TILE_PICTURE)

$(TILE_PICTURE): $(TILE_RESULTS)/6_final.def flow/nse_tile/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=720 PICTURE_FILE=$(abspath $@) \
	$(call tile_run,func,flow/nse_tile/picture.tcl,picture,$(OPENROAD_OPEN))
	ls -l $@

# CHECKS
tile-check-flow: $(TILE_RESULTS)/3_3_place_gp.odb
	$(STEP_START); \
	for mode in func shift; do \
	env CHECK_DESIGN=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(abspath $(TILE_SDC)) \
	$(call tile_run,$$mode,scripts/check_flow.tcl,check_flow_$$mode); \
	grep -h '^ok\|^FAIL\|^check_flow' $(TILE_WORK)/check_flow_$$mode.log; \
	done; \
	$(STEP_END)

tile-check-floorplan: $(TILE_RESULTS)/3_place.def
	$(STEP_START); \
	env CHECK_DESIGN=$< CHECK_TARGETS=$(abspath flow/nse_tile/targets.tcl) \
	$(call tile_run,func,scripts/check_floorplan.tcl,check_floorplan,$(OPENROAD_OPEN)); \
	grep -h '^ok\|^MISS\|^check_floorplan' $(TILE_WORK)/check_floorplan.log; \
	$(STEP_END)

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs in in/. The scan outputs leave both
# designs and scan_en is held at 0. The placed netlist is checked, with the
# chains stitched anew on the detailed placement.
tile-equivalence: $(TILE_RESULTS)/3_place.odb $(TILE_NETLIST)
	$(STEP_START); \
	rm -rf $(TILE_EQCHECK) && mkdir -p $(TILE_EQCHECK)/in && \
	EQCHECK_DESIGN=$(TILE_RESULTS)/3_place.odb EQCHECK_NETLIST=$(abspath $(TILE_EQCHECK))/in/net.v \
	$(PNR_EXE) -exit -no_init tools/eqcheck_netlist.tcl > $(TILE_EQCHECK)/netlist.log 2>&1 \
	|| { tail -20 $(TILE_EQCHECK)/netlist.log; exit 1; }; \
	$(SYNTH_EXE) ref --top nse_tile --lib $(STDCELL_SLOW_LIB) --remove-port scan_out \
	--findings $(TILE_EQCHECK)/in/findings.txt -o $(TILE_EQCHECK)/in/ref.v $(TILE_RTL) \
	> $(TILE_EQCHECK)/ref.log 2>&1 || { tail -20 $(TILE_EQCHECK)/ref.log; exit 1; }; \
	cp -r $(TILE_SYNTH)/stages $(TILE_EQCHECK)/in/stages && \
	cp $(STDCELL_SLOW_LIB) $(TILE_EQCHECK)/in/ && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'nse_tile'"; \
	  echo "verilog_design2_top: 'nse_tile'"; \
	  echo "liberty_files: ['in/$(notdir $(STDCELL_SLOW_LIB))']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(TILE_EQCHECK)/job.yaml && \
	cd $$(realpath $(TILE_EQCHECK)) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -5 run.log; cd $(CURDIR); \
	$(STEP_END); \
	exit $$status

# CI
# The flow through placement, its checks and the equivalence check.
tile-ci:
	mkdir -p $(TILE_WORK)
	rm -f $(TILE_WORK)/steps.log
	$(SELF_MAKE) tile-synth tile-global-place tile-place STEP_LOG=$(abspath $(TILE_WORK))/steps.log
	$(SELF_MAKE) tile-check-flow tile-check-floorplan tile-equivalence STEP_LOG=$(abspath $(TILE_WORK))/steps.log
	cat $(TILE_WORK)/steps.log
