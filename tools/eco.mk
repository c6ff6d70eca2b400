# ECO OF THE ROUTED TOP
# Release 1.3 is a metal-only ECO of release 1.2's routed top: its difference
# patch (eco/release_1.3_cells.tcl) is mapped onto the spare cells, the
# changed nets are routed on Metal1 to Metal4 with every other wire held, and
# the stock final stages of the flow write the report and GDS in the flow
# variant eco. The patched RTL (ECO_PATCH on a copy of rtl/ and tb/) is
# synthesized as the top was, for the equivalence check.
ECO_WORK := $(BUILD_DIR)/eco
ECO_DESIGN := designs/nse_top_eco.json
ECO_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) 2>/dev/null)
ECO_SYNTH := $(ECO_WORK)/synth
ECO_NETLIST := $(ECO_SYNTH)/nse_top.v
ECO_CELLS := eco/release_1.3_cells.tcl

.PHONY: eco-synth eco-connect eco-route eco-final eco-views views-eco eco-top

# SYNTHESIS
# The same script and constraints as the top, on the tile views that the
# routed top was built on.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SOURCE)/applied $(TOP_SDC) tools/synth.tcl $(TOP_NETLIST)
	$(call synthesize,nse_top,$(ECO_RTL),$(TOP_SDC),nse_tile,$(TOP_MACRO_LIBS),core_rst_n apb_rst_n,$(ECO_SYNTH))
	cat $(ECO_SYNTH)/synth_results.txt

# CONNECTIONS
# The patch on release 1.2's final database, with no placement change: the
# spare cells used, the clock leaves and scan chains they join, and the nets
# that change (flow/nse_top/eco_spares.tcl).
ECO_CONNECT := $(ECO_WORK)/connect
STAMP_INPUTS_eco-connect = $(ECO_CELLS) flow/nse_top/eco_spares.tcl

eco-connect: $(ECO_CONNECT)/connected.def

$(ECO_CONNECT)/connected.def: $(TOP_FINAL)/nse_top.gds $(STAMP_DIR)/eco-connect.sha
	rm -rf $(ECO_CONNECT)
	mkdir -p $(ECO_CONNECT)
	$(STEP_START); \
	ECO_BASE_DB=$(TOP_RESULTS)/6_final.odb ECO_CELLS=$(abspath $(ECO_CELLS)) ECO_OUT=$(abspath $(ECO_CONNECT)) \
	ECO_CHAINS_IN=$(TOP_RESULTS)/scan_chains.txt ECO_SCAN_LOG_IN=$(TOP_LOGS)/3_1_place_gp_skip_io.log \
	$(PNR_EXE) -exit -no_splash -no_init flow/nse_top/eco_spares.tcl > $(ECO_CONNECT)/connect.log 2>&1 \
	|| { grep '^ECO' $(ECO_CONNECT)/connect.log; tail -5 $(ECO_CONNECT)/connect.log; exit 1; }; \
	grep '^ECO' $(ECO_CONNECT)/connect.log; \
	$(STEP_END)

# ROUTING
# The changed nets on Metal1 to Metal4 in a scratch session with every other
# wire held, then their new wiring spliced into the connected DEF.
ECO_ROUTE := $(ECO_WORK)/route
STAMP_INPUTS_eco-route = flow/nse_top/eco_route.tcl scripts/eco_splice.py

eco-route: $(ECO_ROUTE)/nse_top.def

$(ECO_ROUTE)/nse_top.def: $(ECO_CONNECT)/connected.def $(STAMP_DIR)/eco-route.sha
	rm -rf $(ECO_ROUTE)
	mkdir -p $(ECO_ROUTE)
	$(STEP_START); \
	ECO_LEFS="$(TOP_LEFS)" ECO_DEF=$(abspath $(ECO_CONNECT))/connected.def ECO_CHANGES=$(abspath $(ECO_CONNECT))/changes.txt \
	ECO_ROUTED_DEF=$(abspath $(ECO_ROUTE))/new_wiring.def ECO_ANCHORS=$(abspath $(ECO_ROUTE))/anchors.txt \
	$(PNR_EXE) -exit -no_splash -no_init -threads $(THREADS) flow/nse_top/eco_route.tcl > $(ECO_ROUTE)/route.log 2>&1 \
	|| { grep '^ECO' $(ECO_ROUTE)/route.log; tail -5 $(ECO_ROUTE)/route.log; exit 1; }; \
	grep -h '^ECO\|Number of violations' $(ECO_ROUTE)/route.log | tail -4; \
	$(PYTHON) scripts/eco_splice.py $(ECO_CONNECT)/connected.def $(ECO_ROUTE)/new_wiring.def \
		$(ECO_CONNECT)/changes.txt $(ECO_ROUTE)/anchors.txt $@; \
	$(STEP_END)

# FINAL
# The spliced DEF as the variant's filled database, then the stock final
# report and GDS, and the final DEF, netlist and GDS beside release 1.2's.
ECO_RESULTS := $(abspath $(TOP_FLOW_WORK))/results/ihp-sg13g2/nse_top/eco
ECO_REPORTS := $(abspath $(TOP_FLOW_WORK))/reports/ihp-sg13g2/nse_top/eco
ECO_MAKE = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(TOP_MAKE))
ECO_FINAL := $(ECO_WORK)/final

eco-final: $(ECO_FINAL)/nse_top.gds

$(ECO_FINAL)/nse_top.gds: $(ECO_ROUTE)/nse_top.def flow/nse_top/eco_database.tcl
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS)
	$(STEP_START); \
	ECO_LEFS="$(TOP_LEFS)" ECO_DEF=$(abspath $(ECO_ROUTE))/nse_top.def ECO_DB=$(ECO_RESULTS)/6_1_fill.odb \
	$(PNR_EXE) -exit -no_splash -no_init flow/nse_top/eco_database.tcl > $(ECO_WORK)/database.log 2>&1 \
	|| { tail -20 $(ECO_WORK)/database.log; exit 1; }; \
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/; \
	env SIGNOFF_MODE=func $(ECO_MAKE) do-6_final.sdc do-6_report do-gds \
		> $(ECO_WORK)/final.log 2>&1 || { tail -40 $(ECO_WORK)/final.log; exit 1; }; \
	$(STEP_END)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/nse_top.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/nse_top.v
	cp $(ECO_RESULTS)/6_final.gds $@

eco-top: $(ECO_FINAL)/nse_top.gds

# VIEWS
# LEF and a Liberty timing model a corner of the ECO top, each corner in a
# session of its own, as top-views writes release 1.2's. views-eco then fills
# build/handoff/release_1.3/nse_top as views-top fills release 1.2's folder.
ECO_VIEWS := $(ECO_WORK)/views
eco_view = env VIEW_CORNER=$(1) VIEWS_DIR=$(abspath $(ECO_VIEWS)) VIEW_LIB_FILES="$(2)" \
	VIEW_SPEF=$(abspath $(ECO_VIEWS))/parasitics/nse_top_$(1).spef SIGNOFF_MODE=func \
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/nse_top/views.tcl) RUN_LOG_NAME_STEM=views_$(1) \
	> $(ECO_WORK)/views_$(1).log 2>&1 || { tail -40 $(ECO_WORK)/views_$(1).log; exit 1; }

eco-views: $(ECO_VIEWS)/nse_top.lef

$(ECO_VIEWS)/nse_top.lef: $(ECO_FINAL)/nse_top.gds flow/nse_top/views.tcl scripts/handoff_extract.tcl
	$(STEP_START); \
	$(call extract_corners,$(ECO_FINAL)/nse_top.def,$(TOP_LEFS),nse_top,$(ECO_VIEWS)/parasitics); \
	$(call eco_view,slow,$(call top_view_libs,slow_1p08V_125C,slow_1p08V_125C,slow)); \
	$(call eco_view,typ,$(call top_view_libs,typ_1p20V_25C,typ_1p20V_25C,typ)); \
	$(call eco_view,fast,$(call top_view_libs,fast_1p32V_m40C,fast_1p32V_m55C,fast)); \
	ls -l $(ECO_VIEWS); \
	$(STEP_END)

views-eco: $(ECO_VIEWS)/nse_top.lef
	$(SELF_MAKE) views-top HANDOFF_DIR=$(BUILD_DIR)/handoff/release_1.3 TOP_FINAL=$(abspath $(ECO_FINAL)) \
		TOP_VIEWS=$(abspath $(ECO_VIEWS))

# FINAL TIMING AT SIGN-OFF'S RC
# As top-final-timing, on the ECO top.
ECO_FINAL_TIMING := $(ECO_WORK)/final_timing
STAMP_INPUTS_eco-final-timing = flow/final_timing.tcl scripts/handoff_extract.tcl

eco-final-timing: $(ECO_FINAL_TIMING)/summary.txt

$(ECO_FINAL_TIMING)/summary.txt: $(ECO_FINAL)/nse_top.gds $(STAMP_DIR)/eco-final-timing.sha
	$(call extract_corners,$(ECO_FINAL)/nse_top.def,$(TOP_LEFS),nse_top,$(ECO_FINAL_TIMING)/parasitics)
	$(call final_timing,nse_top,$(ECO_FINAL)/nse_top.def,$(TOP_LEFS),\
		$(call top_view_libs,slow_1p08V_125C,slow_1p08V_125C,slow),\
		$(call top_view_libs,fast_1p32V_m40C,fast_1p32V_m55C,fast),$(TOP_SDC),$(ECO_FINAL_TIMING))

.PHONY: eco-final-timing
