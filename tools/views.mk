# HAND-OFF VIEWS
# One folder a level with what chip integration receives, taken from the
# final layout as the flow left it. Nothing here runs a stage of the flow: a
# missing input stops the target, and the level must be built to GDS and
# views first (make signoff, or the tile-* and top-* targets). The top level
# is the cell of TOP_LAYOUT: nse_top for both layouts of nse_top's netlist,
# nse_top_wb512 for the memory derivative.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_TOP := $(TOP_NAME)
HANDOFF_LEVELS := nse_tile $(HANDOFF_TOP)
HANDOFF_MODES := func shift

# Grades by name and core_clk period: the SDCs of each come from the flow's
# with CORE_PERIOD_NS set. The memory derivative is offered at 133.33 MHz
# only, so its hand-off carries no 150 MHz SDC, and neither does the tile
# beside it.
ifeq ($(TOP_LAYOUT),nse_top_wb512)
HANDOFF_GRADES := 133:7.5
else
HANDOFF_GRADES := 150:6.667 133:7.5
endif
HANDOFF_CORNERS := slow typ fast
HANDOFF_RULES := $(KIT_DIR)/rcx_patterns.rules
STDCELL_FAST_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

.PHONY: views views-tile views-top views-check views-check-timing views-check-pins views-check-model

# INPUTS BY LEVEL
HANDOFF_GDS_nse_tile := $(TILE_RESULTS)/6_final.gds
HANDOFF_DEF_nse_tile := $(TILE_RESULTS)/6_final.def
HANDOFF_VIEWS_nse_tile := $(TILE_FINAL_VIEWS)
HANDOFF_LEFS_nse_tile := $(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef
HANDOFF_SDC_nse_tile := $(TILE_SDC)
HANDOFF_LIBS_nse_tile_slow := $(STDCELL_SLOW_LIB)
HANDOFF_LIBS_nse_tile_typ := $(STDCELL_TYP_LIB)
HANDOFF_LIBS_nse_tile_fast := $(STDCELL_FAST_LIB)

# The top's SRAM libraries are those of TOP_SRAMS.
HANDOFF_GDS_$(HANDOFF_TOP) := $(TOP_FINAL)/$(HANDOFF_TOP).gds
HANDOFF_DEF_$(HANDOFF_TOP) := $(TOP_FINAL)/$(HANDOFF_TOP).def
HANDOFF_VIEWS_$(HANDOFF_TOP) := $(TOP_VIEWS)
HANDOFF_LEFS_$(HANDOFF_TOP) := $(TOP_LEFS)
HANDOFF_SDC_$(HANDOFF_TOP) := $(TOP_SDC)
HANDOFF_LIBS_$(HANDOFF_TOP)_slow := $(call top_view_libs,slow_1p08V_125C,slow_1p08V_125C,slow)
HANDOFF_LIBS_$(HANDOFF_TOP)_typ := $(call top_view_libs,typ_1p20V_25C,typ_1p20V_25C,typ)
HANDOFF_LIBS_$(HANDOFF_TOP)_fast := $(call top_view_libs,fast_1p32V_m40C,fast_1p32V_m55C,fast)

handoff_models = $(HANDOFF_VIEWS_$(1))/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_$(1))/$(1)_$(corner).lib)

handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(1)_$(corner))")

# VIEWS
# $(call handoff_views,LEVEL): GDS, DEF, LEF and Liberty copied; netlist and
# parasitics from the DEF's copy in OpenROAD, since laypnr has no adjust_rc;
# one SDC a mode and corner from the flow's own, and the slow corner's as
# the mode's SDC. Later steps read only the copies, so a
# new run of the flow cannot mix two layouts. A LEF or Liberty file older
# than the DEF was written from an earlier layout and stops the target.
define handoff_views
	@for file in $(HANDOFF_GDS_$(1)) $(HANDOFF_DEF_$(1)) $(call handoff_models,$(1)); do \
		test -f $$file || { echo "views: $$file is missing; build $(1) to GDS and views first"; exit 1; }; \
	done
	@for file in $(call handoff_models,$(1)); do \
		test $$file -nt $(HANDOFF_DEF_$(1)) || { echo "views: $$file is older than $(HANDOFF_DEF_$(1)); write the views of $(1) again"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)
	cp $(HANDOFF_GDS_$(1)) $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(HANDOFF_DEF_$(1)) $(HANDOFF_DIR)/$(1)/$(1).def
	cp $(HANDOFF_VIEWS_$(1))/$(1).lef $(HANDOFF_DIR)/$(1)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_$(1))/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	$(STEP_START); \
	HANDOFF_NAME=$(1) HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" HANDOFF_DEF=$(HANDOFF_DIR)/$(1)/$(1).def \
	HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
	$(OPENROAD_OPEN) -no_splash -no_init -threads $(THREADS) -exit scripts/handoff_extract.tcl \
	> $(HANDOFF_WORK)/$(1)_extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)_extract.log; exit 1; }; \
	for grade in $(HANDOFF_GRADES); do name=$${grade%%:*}; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		env SIGNOFF_MODE=$$mode CORE_PERIOD_NS=$${grade#*:} HANDOFF_NAME=$(1) HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" \
		HANDOFF_DEF=$(HANDOFF_DIR)/$(1)/$(1).def HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_SDC_CORNER=$$corner \
		HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_FLOW_SDC=$(HANDOFF_SDC_$(1)) $(call handoff_libs,$(1)) \
		HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$${name}_$${mode}_$$corner.sdc \
		$(PNR_EXE) -no_splash -no_init -threads $(THREADS) -exit scripts/handoff_sdc.tcl \
		> $(HANDOFF_WORK)/$(1)_sdc_$${name}_$${mode}_$$corner.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/$(1)_sdc_$${name}_$${mode}_$$corner.log; exit 1; }; \
	done; \
	cp $(HANDOFF_DIR)/$(1)/$(1)_$${name}_$${mode}_slow.sdc $(HANDOFF_DIR)/$(1)/$(1)_$${name}_$$mode.sdc; \
	done; done; \
	ls -l $(HANDOFF_DIR)/$(1); \
	$(STEP_END)
endef

views: views-tile views-top

views-tile:
	$(call handoff_views,nse_tile)

views-top:
	$(call handoff_views,$(HANDOFF_TOP))

# SDC CHECK
# Each level, mode and corner is timed on the hand-off DEF and parasitics,
# once with the hand-off SDC and once with the flow's. HANDOFF_CHECK_SDC_DIR
# may point at another copy of the hand-off SDCs.
HANDOFF_CHECK_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_CHECK_SDC_DIR ?= $(HANDOFF_DIR)

# The hand-off SDC counts a clock's budgets from one register at every
# corner, and the flow's from the register nearest the mean at each corner.
# Port paths may then differ by that register's distance from the mean,
# which was 13 ps at the slow corner on one layout of the top.
HANDOFF_TOLERANCE ?= 0.020
HANDOFF_SLACK := $(HANDOFF_WORK)/slack.txt

# Port groups by the prefixes of the SDCs and the sign-off port budgets, each
# compared by direction and budget clock, setup and hold apart. A port joins
# the first pattern it matches. The test controls are held by case analysis
# in both modes and must come out with no constrained path.
HANDOFF_PORT_GROUPS_nse_tile := scan_en test_mode core_rst_n in_* out_* scan_*
HANDOFF_PORT_GROUPS_nse_top := scan_en test_mode *_rst_n up_* bf_* bist_* apb_p* irq scan_*
HANDOFF_PORT_GROUPS_nse_top_wb512 := $(HANDOFF_PORT_GROUPS_nse_top)

# $(call handoff_timing,LEVEL,MODE,CORNER,LABEL,SDC,GRADE,PERIOD)
handoff_timing = env SIGNOFF_MODE=$(2) CORE_PERIOD_NS=$(7) HANDOFF_GRADE=$(6) HANDOFF_NAME=$(1) HANDOFF_CORNER=$(3) HANDOFF_LABEL=$(4) \
	HANDOFF_PORT_GROUPS="$(HANDOFF_PORT_GROUPS_$(1))" \
	HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" HANDOFF_DEF=$(HANDOFF_DIR)/$(1)/$(1).def \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef HANDOFF_CHECK_SDC=$(5) \
	$(call handoff_libs,$(1)) \
	$(PNR_EXE) -no_splash -no_init -threads $(THREADS) -exit scripts/handoff_timing.tcl \
	> $(HANDOFF_WORK)/timing_$(1)_$(6)_$(2)_$(3)_$(4).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/timing_$(1)_$(6)_$(2)_$(3)_$(4).log; exit 1; }; \
	grep -E '^(SLACK|PORT) ' $(HANDOFF_WORK)/timing_$(1)_$(6)_$(2)_$(3)_$(4).log >> $(HANDOFF_SLACK)

views-check-timing:
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_SLACK)
	$(STEP_START); \
	$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(call handoff_timing,$(level),$(mode),$(corner),handoff,$(HANDOFF_CHECK_SDC_DIR)/$(level)/$(level)_$(firstword $(subst :, ,$(grade)))_$(mode)_$(corner).sdc,$(firstword $(subst :, ,$(grade))),$(lastword $(subst :, ,$(grade)))); \
	$(call handoff_timing,$(level),$(mode),$(corner),flow,$(HANDOFF_SDC_$(level)),$(firstword $(subst :, ,$(grade))),$(lastword $(subst :, ,$(grade))));)))) \
	$(STEP_END)
	$(PYTHON) scripts/handoff_compare.py $(HANDOFF_SLACK) --tolerance $(HANDOFF_TOLERANCE) \
		$(foreach level,$(HANDOFF_CHECK_LEVELS),--groups '$(level)=$(HANDOFF_PORT_GROUPS_$(level))') \
		--table $(HANDOFF_WORK)/slack_table.rst

# PIN CHECK
# The LEF's and every Liberty file's pins against the netlist's ports.
views-check-pins:
	status=0; \
	for level in $(HANDOFF_CHECK_LEVELS); do \
		$(PYTHON) scripts/check_handoff_pins.py $(HANDOFF_DIR)/$$level $$level --corners $(HANDOFF_CORNERS) || status=1; \
	done; \
	exit $$status

# MODEL CHECK
# A few port paths of each level, timed through its slow Liberty model and
# flat from the hand-off netlists and slow parasitics. Both models are
# written without input drivers; the top's check gives both designs the
# same driver on every input, as a reader of its model does, and the tile's
# gives neither one. The error is given as a share of the clock period.
HANDOFF_MODEL_TOLERANCE ?= 3.0
HANDOFF_MODEL_CLOCKS_nse_tile := core_clk 6.667
HANDOFF_MODEL_CLOCKS_nse_top := core_clk 6.667 apb_clk 20.0
HANDOFF_MODEL_PORTS_nse_tile := core_clk {in_pair_xp[0] in_pair_valid in_pivot_valid out_pair_xp[0] out_pair_valid \
	out_solve_done}
HANDOFF_MODEL_PORTS_nse_top := core_clk {up_valid up_data[0] bf_req_beam[0] bist_start up_ready bf_wt_data[0] \
	bist_done} apb_clk {apb_psel apb_pwdata[0] apb_paddr[2] apb_prdata[0] irq}
HANDOFF_MODEL_DRIVERS_nse_tile := 0
HANDOFF_MODEL_DRIVERS_nse_top := 1
HANDOFF_MODEL_NETLISTS_nse_tile := $(HANDOFF_DIR)/nse_tile/nse_tile.v
HANDOFF_MODEL_NETLISTS_nse_top := $(HANDOFF_DIR)/nse_tile/nse_tile.v $(HANDOFF_DIR)/nse_top/nse_top.v
HANDOFF_MODEL_TILES_nse_top := u_tile0 u_tile1 u_tile2 u_tile3
HANDOFF_MODEL_LIBS_nse_tile := $(FLAT_LIBS_slow)
HANDOFF_MODEL_LIBS_$(HANDOFF_TOP) := $(STDCELL_SLOW_LIB) $(foreach sram,$(TOP_SRAMS),$(KIT_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# The memory derivative has the top's ports at its own period, and its
# netlist holds nse_top flat under u_core.
HANDOFF_MODEL_CLOCKS_nse_top_wb512 := core_clk 7.5 apb_clk 20.0
HANDOFF_MODEL_PORTS_nse_top_wb512 := $(HANDOFF_MODEL_PORTS_nse_top)
HANDOFF_MODEL_DRIVERS_nse_top_wb512 := 1
HANDOFF_MODEL_NETLISTS_nse_top_wb512 := $(HANDOFF_DIR)/nse_tile/nse_tile.v $(HANDOFF_DIR)/nse_top_wb512/nse_top_wb512.v
HANDOFF_MODEL_TILES_nse_top_wb512 := $(addprefix u_core.,$(HANDOFF_MODEL_TILES_nse_top))

# $(call handoff_model,LEVEL,KIND,LIBS,NETLISTS,TOP)
handoff_model = env HANDOFF_MODEL_KIND=$(2) HANDOFF_LIBS="$(3)" HANDOFF_NETLISTS="$(4)" HANDOFF_TOP=$(5) \
	HANDOFF_MODEL_CLOCKS="$(HANDOFF_MODEL_CLOCKS_$(1))" HANDOFF_MODEL_PORTS='$(HANDOFF_MODEL_PORTS_$(1))' \
	HANDOFF_MODEL_DRIVERS=$(HANDOFF_MODEL_DRIVERS_$(1)) HANDOFF_TILE_INSTANCES="$(HANDOFF_MODEL_TILES_$(1))" \
	HANDOFF_TOP_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_slow.spef HANDOFF_TILE_SPEF=$(HANDOFF_DIR)/nse_tile/nse_tile_slow.spef \
	timeout 1800 $(STA_EXE) -no_splash -threads $(THREADS) -exit scripts/handoff_model.tcl \
	> $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$(1)_$(2).log; exit 1; }; \
	grep '^PORT' $(HANDOFF_WORK)/model_$(1)_$(2).log >> $(HANDOFF_WORK)/model_$(1).txt

views-check-model:
	mkdir -p $(HANDOFF_WORK)
	$(STEP_START); \
	status=0; \
	$(foreach level,$(HANDOFF_CHECK_LEVELS), \
	rm -f $(HANDOFF_WORK)/model_$(level).txt; \
	$(PYTHON) scripts/handoff_model.py wrapper $(HANDOFF_DIR)/$(level)/$(level).v $(level) \
		$(HANDOFF_WORK)/model_$(level).v || exit 1; \
	$(call handoff_model,$(level),model,$(STDCELL_SLOW_LIB) $(HANDOFF_DIR)/$(level)/$(level)_slow.lib,$(HANDOFF_WORK)/model_$(level).v,$(level)_model); \
	$(call handoff_model,$(level),flat,$(HANDOFF_MODEL_LIBS_$(level)),$(HANDOFF_MODEL_NETLISTS_$(level)),$(level)); \
	$(PYTHON) scripts/handoff_model.py compare $(HANDOFF_WORK)/model_$(level).txt --tolerance $(HANDOFF_MODEL_TOLERANCE) \
		--table $(HANDOFF_WORK)/model_$(level)_table.rst || status=1;) \
	$(STEP_END); \
	exit $$status

views-check: views-check-pins views-check-timing views-check-model
