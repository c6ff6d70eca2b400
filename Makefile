SHELL := /bin/bash
PYTHON ?= python3
BUILD_DIR ?= build
THREADS ?= 4
TOP_DESIGN := design.json

export TMPDIR ?= /tmp

# Both levels are built at the 150 MHz grade's period, and the layouts are
# signed off at it and at the specification's 7.5 ns. The constraints take
# the functional period from this variable.
export CORE_PERIOD_NS ?= 6.667

.PHONY: all model cases cases-check bench bench-tile bench-top bench-tile-150 bench-top-150 mutants early early-tile \
        early-top early-top-wide ci signoff signoff-tile signoff-top signoff-tile-150 signoff-top-150 signoff-top-wide-150 \
        signoff-grade-150 signoff-grade-133 \
        signoff-top-wide signoff-top-wb512 signoff-release own-checks own-checks-wide own-checks-wb512 release-checks \
        release-checks-wide release-checks-wb512 abstract-check abstract-check-wide abstract-check-wb512 flat-timing-probe views-release-1.5 \
        views-check-release-1.5 views-release-1.8 views-check-release-1.8 bench-top-wb512 early-top-wb512 help

all: help

help:
	@echo "make model        float check of the reference model, its self-test, schedule estimate"
	@echo "make cases        write the test vectors again from the model"
	@echo "make bench        lock, design and bench checks of both levels at both grades"
	@echo "make mutants      coverage and mutants of both levels"
	@echo "make tile-ci      tile flow through global placement, its checks, equivalence"
	@echo "make top-place    top flow through placement"
	@echo "make early        early sign-off of both levels"
	@echo "make ci           everything CI runs"
	@echo "make top-wide-STAGE  the top's STAGE on the compact derivative (nse_top_wide)"
	@echo "make top-wb512-STAGE the top's STAGE on the memory derivative (nse_top_wb512), at 7.5 ns"
	@echo "make path-groups  the groups that bound the top, placed, routed and repaired (GROUPS_LAYOUT)"
	@echo "make signoff      the tile and the three tops from a clean checkout to GDS, whole sign-off of all"
	@echo "                  seven configurations, own checks, release checks, abstract checks, views, --release runs"
	@echo "make release-1.0  release 1.0's own make signoff, in a work tree of 8f88d0a under build/releases"
	@echo "make release-1.1  release 1.1's own make signoff, in a work tree of e331c40 under build/releases"
	@echo "make release-1.2  release 1.2's own make signoff, in a work tree of eebd9f0 under build/releases"
	@echo "make release-1.3  release 1.3's own make signoff, in a work tree of d205ee6 under build/releases"
	@echo "make release-1.4  release 1.4's own make signoff, in a work tree of edab3a4 under build/releases"

include tools/flow.mk
include tools/top.mk
include tools/checks.mk
include tools/views.mk

# COMPACT DERIVATIVE
# make top-wide-STAGE runs the top's STAGE on the compact derivative's layout
# (flow/nse_top_wide), in its own work folders.
top-wide-%:
	$(SELF_MAKE) TOP_LAYOUT=nse_top_wide top-$*

# MEMORY DERIVATIVE
# make top-wb512-STAGE runs the top's STAGE on the memory derivative
# (flow/nse_top_wb512), from its own synthesis at 7.5 ns.
top-wb512-%:
	$(SELF_MAKE) TOP_LAYOUT=nse_top_wb512 top-$*

# PATH GROUPS
# The worst setup path of each group that bounds the top, at the slow corner
# in func mode at CORE_PERIOD_NS: on the placement with estimated
# parasitics and ideal clocks, after the tree with the placement's
# estimates, on the routed layout before the post-route
# repair and after it with the parasitics extracted at sign-off's slow corner. GROUPS_LAYOUT
# names the layout's work folder (nse_top or nse_top_wide); the memory
# derivative takes TOP_LAYOUT=nse_top_wb512 as well, for its netlist and
# SRAMs, and is timed at its 7.5 ns. Instances are matched by path suffix.
GROUPS_LAYOUT ?= nse_top
GROUPS_WORK := $(BUILD_DIR)/$(GROUPS_LAYOUT)
GROUPS_DIR := $(GROUPS_WORK)/path_groups
TOP_PATH_GROUPS := \
	{tiles to feeder} pin:*u_tile*/out_* any \
	{feeder to tiles} any pin:*u_tile*/in_* \
	{read slots to tile registers} reg:*u_engine.u_matrix_feeder.stage* reg:*u_engine.u_matrix_feeder.g_tile* \
	{eigenvectors to projection} reg:*u_eb*.rdata* reg:*u_engine.u_projection.op* \
	{projection, own} reg:*u_engine.u_projection.* reg:*u_engine.u_projection.* \
	{SRAM read data} pin:*.u_macro/A_DOUT* any \
	{window reads} reg:*u_*b*.rdata* reg:*u_core_regs.resp_rdata* \
	{east inputs} port:bf_* any \
	{east outputs} any port:bf_* \
	{west inputs} port:up_* any \
	{top, any} any any
GROUPS_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(TOP_SRAMS),$(KIT_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(TOP_TILE_COPY)/nse_tile_slow.lib
path_groups = GROUP_IDEAL_CLOCKS=$(4) GROUP_LIBS="$(GROUPS_LIBS)" GROUP_NETLISTS=$(1) GROUP_TOP=$(TOP_NAME) GROUP_SDC=$(TOP_SDC) \
	GROUP_SPEF=$(2) PATH_GROUPS="$(TOP_PATH_GROUPS)" SIGNOFF_MODE=func \
	$(STA_EXE) -no_splash -exit scripts/path_groups.tcl > $(GROUPS_DIR)/$(3).log 2>&1 \
	|| { tail -20 $(GROUPS_DIR)/$(3).log; exit 1; }; \
	echo "$(3) at $$CORE_PERIOD_NS ns:"; grep '^GROUP' $(GROUPS_DIR)/$(3).log

.PHONY: path-groups

path-groups:
	mkdir -p $(GROUPS_DIR)
	VIEW_DEF=$(GROUPS_WORK)/place.def VIEW_LEFS="$(TOP_LEFS)" VIEW_LIBS="$(GROUPS_LIBS)" \
	VIEW_NETLIST=$(GROUPS_DIR)/placed.v VIEW_SPEF=$(GROUPS_DIR)/placed.spef VIEW_RC=$(KIT_DIR)/setRC.tcl \
	$(OPENROAD_OPEN) -no_splash -exit -threads $(THREADS) scripts/placed_views.tcl > $(GROUPS_DIR)/placed_views.log 2>&1 \
	|| { tail -20 $(GROUPS_DIR)/placed_views.log; exit 1; }
	$(call path_groups,$(GROUPS_DIR)/placed.v,$(GROUPS_DIR)/placed.spef,placed,1)
	ODB_FILE=$(abspath $(GROUPS_WORK)/cts.odb) DEF_FILE=$(abspath $(GROUPS_DIR))/cts.def \
	$(PNR_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(GROUPS_DIR)/cts_def.log 2>&1 \
	|| { tail -20 $(GROUPS_DIR)/cts_def.log; exit 1; }
	VIEW_DEF=$(GROUPS_DIR)/cts.def VIEW_LEFS="$(TOP_LEFS)" VIEW_LIBS="$(GROUPS_LIBS)" \
	VIEW_NETLIST=$(GROUPS_DIR)/cts.v VIEW_SPEF=$(GROUPS_DIR)/cts.spef VIEW_RC=$(KIT_DIR)/setRC.tcl \
	$(OPENROAD_OPEN) -no_splash -exit -threads $(THREADS) scripts/placed_views.tcl > $(GROUPS_DIR)/cts_views.log 2>&1 \
	|| { tail -20 $(GROUPS_DIR)/cts_views.log; exit 1; }
	$(call path_groups,$(GROUPS_DIR)/cts.v,$(GROUPS_DIR)/cts.spef,tree,0)
	$(call path_groups,$(GROUPS_WORK)/eco/parasitics/$(TOP_NAME).v,$(GROUPS_WORK)/eco/parasitics/$(TOP_NAME)_slow.spef,routed,0)
	$(call path_groups,$(GROUPS_WORK)/final_timing/parasitics/$(TOP_NAME).v,$(GROUPS_WORK)/final_timing/parasitics/$(TOP_NAME)_slow.spef,repaired,0)

# MODEL
model:
	$(PYTHON) model/check_float.py
	$(PYTHON) model/check_float.py --self-test
	$(PYTHON) model/schedule.py

cases:
	$(PYTHON) model/gen_cases.py

# The committed vectors must be what the model writes now.
cases-check:
	rm -rf $(BUILD_DIR)/cases-check
	mkdir -p $(BUILD_DIR)/cases-check
	cp -r model rtl $(BUILD_DIR)/cases-check/
	mkdir -p $(BUILD_DIR)/cases-check/tests/cases
	cd $(BUILD_DIR)/cases-check && $(PYTHON) model/gen_cases.py > gen.log
	diff -r tests/cases $(BUILD_DIR)/cases-check/tests/cases

# FUNCTION
bench: bench-tile bench-top bench-tile-150 bench-top-150 bench-top-wb512

bench-tile:
	signoff lock
	signoff run signoff/nse_tile.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench-tile

bench-top:
	signoff run signoff/nse_top.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench-top

bench-tile-150:
	signoff run signoff/nse_tile_150.toml --only design,bench --out $(BUILD_DIR)/signoff/bench-tile-150

bench-top-150:
	signoff run signoff/nse_top_150.toml --only design,bench --out $(BUILD_DIR)/signoff/bench-top-150

bench-top-wb512:
	signoff run signoff/nse_top_wb512.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench-top-wb512

# Coverage counts from RTL freeze on.
mutants:
	signoff run signoff/nse_tile.toml --only coverage,mutants --out $(BUILD_DIR)/signoff/mutants-tile
	signoff run signoff/nse_top.toml --only coverage,mutants --out $(BUILD_DIR)/signoff/mutants-top

# EARLY SIGN-OFF
early: early-tile early-top early-top-wide early-top-wb512

early-tile: $(TILE_RESULTS)/3_3_place_gp.def
	signoff run signoff/nse_tile_150.toml --early $(TILE_RESULTS)/3_3_place_gp.def --out $(BUILD_DIR)/signoff/early-tile

early-top: $(TOP_PLACED_DEF)
	signoff run signoff/nse_top_150.toml --early $(TOP_PLACED_DEF) --out $(BUILD_DIR)/signoff/early-top

early-top-wide:
	test -f $(BUILD_DIR)/nse_top_wide/place.def || { echo "early-top-wide: place the derivative first (make top-wide-place)"; exit 1; }
	signoff run signoff/nse_top_wide_150.toml --early $(BUILD_DIR)/nse_top_wide/place.def \
		--out $(BUILD_DIR)/signoff/early-top-wide

early-top-wb512:
	test -f $(BUILD_DIR)/nse_top_wb512/place.def || { echo "early-top-wb512: place the derivative first (make top-wb512-place)"; exit 1; }
	signoff run signoff/nse_top_wb512.toml --early $(BUILD_DIR)/nse_top_wb512/place.def \
		--out $(BUILD_DIR)/signoff/early-top-wb512

# CI
# The top's synthesis reads the tile's routed views and GDS, so CI takes the
# tile to GDS (about two minutes) before it places the top. The compact
# derivative is placed on the same netlist, and the memory derivative from
# its own synthesis, each with its floorplan check and the memory
# derivative with its equivalence check.
ci: cases-check model bench mutants tile-ci tile-final tile-views-final top-ci top-wide-ci top-wb512-ci early

# SIGN-OFF
# The tile and the three tops from their sources to GDS, then the whole
# runs: the tile at the 150 MHz grade, then both layouts of nse_top at that
# grade side by side with the tile at 7.5 ns, then both at 7.5 ns side by
# side with our own checks, then the memory derivative; the release checks,
# the abstract checks and the views of release 1.8, and last the release
# runs of all seven configurations, two at a time. The flow's stages run
# one at a time (make without -j), since the stage targets of one level
# share their work folders.
signoff: signoff-tile-150 signoff-grade-150 signoff-grade-133 release-checks release-checks-wide release-checks-wb512 \
	abstract-check abstract-check-wide abstract-check-wb512 views-release-1.8 views-check-release-1.8 signoff-release

# $(call signoff_beside,CONFIGS,COMMAND) runs a whole sign-off of each
# configuration with --record, each beside the others with its output in
# build/signoff/CONFIG.log, and COMMAND meanwhile; then prints each verdict.
signoff_beside = mkdir -p $(SIGNOFF_DIR); pids=""; \
	for config in $(1); do \
		signoff run signoff/$$config.toml --record > $(SIGNOFF_DIR)/$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; $(2) || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(1); do tail -1 $(SIGNOFF_DIR)/$$config.log; done; \
	exit $$status

# Each derivative's flow runs in a make of its own, on the main build's
# platform and tile.
signoff-grade-150: signoff-tile-150 top-final top-views top-final-timing
	$(SELF_MAKE) TOP_LAYOUT=nse_top_wide top-final top-views top-final-timing
	$(SELF_MAKE) TOP_LAYOUT=nse_top_wb512 top-final top-views top-final-timing
	$(call signoff_beside,nse_top_150 nse_top_wide_150 nse_tile,true)

# The memory derivative runs after the other two: three tops side by side,
# with their DRC and LVS jobs, left 0.6 GB of 47 GB free in release 1.6's
# run. Its own checks read its whole run's netlist and parasitics, so they
# follow that run.
signoff-grade-133: signoff-grade-150
	$(call signoff_beside,nse_top nse_top_wide,$(SELF_MAKE) own-checks own-checks-wide)
	$(call signoff_beside,nse_top_wb512,true)
	$(SELF_MAKE) own-checks-wb512

signoff-tile-150: tile-final tile-views-final tile-final-timing
	signoff run signoff/nse_tile_150.toml --record

signoff-top-150: signoff-tile-150 top-final top-views top-final-timing
	signoff run signoff/nse_top_150.toml --record

signoff-tile: signoff-tile-150
	signoff run signoff/nse_tile.toml --record

signoff-top: signoff-tile signoff-top-150
	signoff run signoff/nse_top.toml --record

# One configuration at a time.
signoff-top-wide-150: signoff-tile-150 top-synth $(FLOW_PLATFORM)/setRC.tcl
	$(SELF_MAKE) TOP_LAYOUT=nse_top_wide top-final top-views top-final-timing
	signoff run signoff/nse_top_wide_150.toml --record

signoff-top-wide: signoff-tile signoff-top-wide-150
	signoff run signoff/nse_top_wide.toml --record

signoff-top-wb512: signoff-tile top-synth $(FLOW_PLATFORM)/setRC.tcl
	$(SELF_MAKE) TOP_LAYOUT=nse_top_wb512 top-final top-views top-final-timing
	signoff run signoff/nse_top_wb512.toml --record

signoff-release:
	status=0; \
	for pair in nse_tile_150:nse_tile nse_top_150:nse_top nse_top_wide_150:nse_top_wide nse_top_wb512; do \
		pids=""; \
		for config in $${pair/:/ }; do \
			signoff run signoff/$$config.toml --release --out $(BUILD_DIR)/signoff/release-$$config \
				> $(BUILD_DIR)/signoff/release-$$config.log 2>&1 & pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || status=1; done; \
		for config in $${pair/:/ }; do tail -1 $(BUILD_DIR)/signoff/release-$$config.log; done; \
	done; \
	exit $$status

# RELEASE CHECKS
# The flow's final timing against sign-off's at 6.667 ns on the same
# layouts, the spare clusters, and the area and power by cell class with
# the 150 MHz grade's workload power.
LEFS_KIT := $(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef
SIGNOFF_DIR := $(BUILD_DIR)/signoff

release-checks:
	$(PYTHON) scripts/correlation.py $(TILE_FINAL_TIMING)/summary.txt $(SIGNOFF_DIR)/nse_tile_150/report.json
	$(PYTHON) scripts/correlation.py $(TOP_FINAL_TIMING)/summary.txt $(SIGNOFF_DIR)/nse_top_150/report.json
	$(PYTHON) scripts/spare_distance.py $(TILE_RESULTS)/6_final.def $(addprefix --lef ,$(LEFS_KIT)) \
		--min-cells 150 --min-clusters 10 --max-distance-um 400 --cluster-cells 15 17
	$(PYTHON) scripts/spare_distance.py $(TOP_FINAL)/nse_top.def $(addprefix --lef ,$(TOP_LEFS)) \
		--min-cells 400 --min-clusters 28 --max-distance-um 400 --cluster-cells 15 17
	$(PYTHON) scripts/cell_classes.py $(TILE_RESULTS)/6_final.def $(addprefix --lef ,$(LEFS_KIT)) \
		--power $(SIGNOFF_DIR)/nse_tile_150/power/instances.tsv --csv $(BUILD_DIR)/cell_classes.csv
	$(PYTHON) scripts/cell_classes.py $(TOP_FINAL)/nse_top.def $(addprefix --lef ,$(TOP_LEFS)) \
		--power $(SIGNOFF_DIR)/nse_top_150/power/instances.tsv \
		--block-report nse_tile=$(SIGNOFF_DIR)/nse_tile_150/report.json --csv $(BUILD_DIR)/cell_classes.csv --append

# The same on the derivative, whose tiles are the main build's.
WIDE_WORK := $(BUILD_DIR)/nse_top_wide

release-checks-wide:
	$(PYTHON) scripts/correlation.py $(WIDE_WORK)/final_timing/summary.txt $(SIGNOFF_DIR)/nse_top_wide_150/report.json
	$(PYTHON) scripts/spare_distance.py $(WIDE_WORK)/final/nse_top.def $(addprefix --lef ,$(TOP_LEFS)) \
		--min-cells 400 --min-clusters 28 --max-distance-um 400 --cluster-cells 15 17
	$(PYTHON) scripts/cell_classes.py $(WIDE_WORK)/final/nse_top.def $(addprefix --lef ,$(TOP_LEFS)) \
		--power $(SIGNOFF_DIR)/nse_top_wide_150/power/instances.tsv \
		--block-report nse_tile=$(SIGNOFF_DIR)/nse_tile_150/report.json --csv $(BUILD_DIR)/cell_classes_wide.csv

# The same on the memory derivative, with its own tiles' copies of the
# main build's.
WB512_WORK := $(BUILD_DIR)/nse_top_wb512
WB512_LEFS = $(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(KIT_DIR)/lef/$(sram).lef) \
	$(TOP_TILE_COPY)/nse_tile.lef

release-checks-wb512:
	$(PYTHON) scripts/correlation.py $(WB512_WORK)/final_timing/summary.txt $(SIGNOFF_DIR)/nse_top_wb512/report.json
	$(PYTHON) scripts/spare_distance.py $(WB512_WORK)/final/nse_top_wb512.def $(addprefix --lef ,$(WB512_LEFS)) \
		--min-cells 400 --min-clusters 28 --max-distance-um 400 --cluster-cells 15 17
	$(PYTHON) scripts/cell_classes.py $(WB512_WORK)/final/nse_top_wb512.def $(addprefix --lef ,$(WB512_LEFS)) \
		--power $(SIGNOFF_DIR)/nse_top_wb512/power/instances.tsv \
		--block-report nse_tile=$(SIGNOFF_DIR)/nse_tile/report.json --csv $(BUILD_DIR)/cell_classes_wb512.csv

# ABSTRACTS
# Each level's LEF against release 1.2's pins (flow/pins), pin by pin: the
# order, direction, use and shapes. The derivative's against the same pins by
# direction, use and edge, since its positions follow its own placement.
abstract-check-wide:
	$(PYTHON) scripts/lef_compare.py --edges flow/pins/nse_top.lef $(WIDE_WORK)/views/nse_top.lef

# The memory derivative by edge as well, under its own cell name.
abstract-check-wb512:
	$(PYTHON) scripts/lef_compare.py --edges --name nse_top_wb512 flow/pins/nse_top.lef $(WB512_WORK)/views/nse_top_wb512.lef

abstract-check: $(TILE_FINAL_VIEWS)/nse_tile.lef $(TOP_VIEWS)/nse_top.lef
	$(PYTHON) scripts/lef_compare.py --pins flow/pins/nse_tile.lef $(TILE_FINAL_VIEWS)/nse_tile.lef
	$(PYTHON) scripts/lef_compare.py --pins flow/pins/nse_top.lef $(TOP_VIEWS)/nse_top.lef

# OWN CHECKS
# On both levels as sign-off read them: the reset check on the RTL and the
# final netlists, the top bench's windows run in four states on the RTL and
# the final netlist, the shift through every chain, and flat timing with the
# loop of each tile at both periods.
own-checks:
	$(MAKE) reset-check
	$(MAKE) reset-check-netlist RESET_TILE_NETLIST=$(SIGNOFF_DIR)/nse_tile_150/layout/final.v \
		RESET_TOP_NETLIST=$(SIGNOFF_DIR)/nse_top_150/layout/final.v
	$(MAKE) windows-check
	$(MAKE) windows-check-netlist WINDOWS_TILE_NETLIST=$(SIGNOFF_DIR)/nse_tile_150/layout/final.v \
		WINDOWS_TOP_NETLIST=$(SIGNOFF_DIR)/nse_top_150/layout/final.v
	$(MAKE) scan-check LEVEL=nse_tile $(OWN_CHECK_LAYOUT)
	$(MAKE) scan-check LEVEL=nse_top $(OWN_CHECK_LAYOUT)
	$(MAKE) flat-timing $(OWN_CHECK_LAYOUT) CORE_PERIOD_NS=6.667 FLAT_DIR=$(CHECKS_DIR)/flat_6.667
	$(MAKE) flat-timing $(OWN_CHECK_LAYOUT) CORE_PERIOD_NS=7.5 FLAT_DIR=$(CHECKS_DIR)/flat_7.5
	$(MAKE) flat-timing-probe $(OWN_CHECK_LAYOUT)

# FLAT TIMING PROBE
# The flat-timing check on inputs made to fail (tests/flat_timing), on the
# layouts that it is given, at 6.667 ns: setup below 0 at the slow corner
# with the tiles' loops met, hold below 0 at both corners, and no clock. Each
# probe passes only if the check fails with exactly that probe's verdicts.
flat-timing-probe:
	FLAT_PROBE_DIR=$(CHECKS_DIR)/flat_probe MAKE="$(MAKE)" scripts/flat_probe.sh

OWN_CHECK_LAYOUT = CHECK_LAYOUT=signoff \
	TILE_CHECK_NETLIST=$(SIGNOFF_DIR)/nse_tile_150/layout/final.v TOP_CHECK_NETLIST=$(SIGNOFF_DIR)/nse_top_150/layout/final.v \
	TILE_SPEF_slow=$(SIGNOFF_DIR)/nse_tile_150/parasitics/slow_1p08V_125C.spef \
	TILE_SPEF_fast=$(SIGNOFF_DIR)/nse_tile_150/parasitics/fast_1p32V_m40C.spef \
	TOP_SPEF_slow=$(SIGNOFF_DIR)/nse_top_150/parasitics/slow_1p08V_125C.spef \
	TOP_SPEF_fast=$(SIGNOFF_DIR)/nse_top_150/parasitics/fast_1p32V_m40C.spef

# The derivative's reset check and windows run on its routed netlist, its
# chains, and flat timing at both periods on sign-off's netlists and
# parasitics.
OWN_CHECK_WIDE = CHECK_LAYOUT=signoff \
	TILE_CHECK_NETLIST=$(SIGNOFF_DIR)/nse_tile_150/layout/final.v TOP_CHECK_NETLIST=$(SIGNOFF_DIR)/nse_top_wide_150/layout/final.v \
	TILE_SPEF_slow=$(SIGNOFF_DIR)/nse_tile_150/parasitics/slow_1p08V_125C.spef \
	TILE_SPEF_fast=$(SIGNOFF_DIR)/nse_tile_150/parasitics/fast_1p32V_m40C.spef \
	TOP_SPEF_slow=$(SIGNOFF_DIR)/nse_top_wide_150/parasitics/slow_1p08V_125C.spef \
	TOP_SPEF_fast=$(SIGNOFF_DIR)/nse_top_wide_150/parasitics/fast_1p32V_m40C.spef \
	SCAN_TOP_LOG=$(BUILD_DIR)/top_wide_flow/logs/ihp-sg13g2/nse_top/base/3_5_place_dp.log

own-checks-wide:
	$(MAKE) reset-check-netlist RESET_TILE_NETLIST=$(SIGNOFF_DIR)/nse_tile_150/layout/final.v \
		RESET_TOP_NETLIST=$(SIGNOFF_DIR)/nse_top_wide_150/layout/final.v
	$(MAKE) windows-check-netlist WINDOWS_NAME=nse_top_wide WINDOWS_DESIGN=designs/nse_top_wide.json \
		WINDOWS_TILE_NETLIST=$(SIGNOFF_DIR)/nse_tile_150/layout/final.v \
		WINDOWS_TOP_NETLIST=$(SIGNOFF_DIR)/nse_top_wide_150/layout/final.v
	$(MAKE) scan-check LEVEL=nse_top $(OWN_CHECK_WIDE)
	$(MAKE) flat-timing $(OWN_CHECK_WIDE) CORE_PERIOD_NS=6.667 FLAT_DIR=$(CHECKS_DIR)/wide_flat_6.667
	$(MAKE) flat-timing $(OWN_CHECK_WIDE) CORE_PERIOD_NS=7.5 FLAT_DIR=$(CHECKS_DIR)/wide_flat_7.5

# The memory derivative's reset check and windows run on its RTL and routed
# netlist, its chains, and flat timing on sign-off's netlists and parasitics
# at 7.5 ns, its only grade. Its tiles are the same layout as the other tops'.
OWN_CHECK_WB512 = CHECK_LAYOUT=signoff \
	TILE_CHECK_NETLIST=$(SIGNOFF_DIR)/nse_tile_150/layout/final.v TOP_CHECK_NETLIST=$(SIGNOFF_DIR)/nse_top_wb512/layout/final.v \
	TILE_SPEF_slow=$(SIGNOFF_DIR)/nse_tile_150/parasitics/slow_1p08V_125C.spef \
	TILE_SPEF_fast=$(SIGNOFF_DIR)/nse_tile_150/parasitics/fast_1p32V_m40C.spef \
	TOP_SPEF_slow=$(SIGNOFF_DIR)/nse_top_wb512/parasitics/slow_1p08V_125C.spef \
	TOP_SPEF_fast=$(SIGNOFF_DIR)/nse_top_wb512/parasitics/fast_1p32V_m40C.spef \
	SCAN_TOP_LOG=$(BUILD_DIR)/top_wb512_flow/logs/ihp-sg13g2/nse_top_wb512/base/3_5_place_dp.log \
	FLAT_TOP=nse_top_wb512

own-checks-wb512:
	$(MAKE) reset-check RESET_TOP=nse_top_wb512
	$(MAKE) reset-check-netlist RESET_TOP=nse_top_wb512 RESET_TILE_NETLIST=$(SIGNOFF_DIR)/nse_tile_150/layout/final.v \
		RESET_TOP_NETLIST=$(SIGNOFF_DIR)/nse_top_wb512/layout/final.v
	$(MAKE) windows-check WINDOWS_NAME=nse_top_wb512 WINDOWS_DESIGN=designs/nse_top_wb512.json
	$(MAKE) windows-check-netlist WINDOWS_NAME=nse_top_wb512 WINDOWS_DESIGN=designs/nse_top_wb512.json \
		WINDOWS_TILE_NETLIST=$(SIGNOFF_DIR)/nse_tile_150/layout/final.v \
		WINDOWS_TOP_NETLIST=$(SIGNOFF_DIR)/nse_top_wb512/layout/final.v
	$(MAKE) scan-check LEVEL=nse_top_wb512 $(OWN_CHECK_WB512)
	$(MAKE) flat-timing $(OWN_CHECK_WB512) CORE_PERIOD_NS=7.5 FLAT_DIR=$(CHECKS_DIR)/wb512_flat_7.5

# RELEASE 1.5 VIEWS
# Release 1.4's levels in build/handoff/release_1.5, and the derivative with
# the same tile in build/handoff/release_1.5_wide, each with SDC by mode for
# each grade. The derivative's top cell is nse_top as well.
RELEASE_1.5_HANDOFF := $(BUILD_DIR)/handoff/release_1.5
RELEASE_1.5_WIDE_HANDOFF := $(BUILD_DIR)/handoff/release_1.5_wide

views-release-1.5:
	$(MAKE) views-tile views-top HANDOFF_DIR=$(RELEASE_1.5_HANDOFF)
	$(MAKE) TOP_LAYOUT=nse_top_wide views-tile views-top HANDOFF_DIR=$(RELEASE_1.5_WIDE_HANDOFF)

views-check-release-1.5:
	$(MAKE) views-check HANDOFF_DIR=$(RELEASE_1.5_HANDOFF)
	$(MAKE) TOP_LAYOUT=nse_top_wide views-check HANDOFF_DIR=$(RELEASE_1.5_WIDE_HANDOFF)

# RELEASE 1.8 VIEWS
# The tile with the main top in build/handoff/release_1.8 and with the
# compact derivative in build/handoff/release_1.8_wide, each with SDCs of both
# grades, and with the memory derivative in build/handoff/release_1.8_wb512.
# The memory derivative's top cell is nse_top_wb512, and its folder holds
# SDCs of the 133.33 MHz grade only.
RELEASE_1.8_HANDOFF := $(BUILD_DIR)/handoff/release_1.8
RELEASE_1.8_WIDE_HANDOFF := $(BUILD_DIR)/handoff/release_1.8_wide
RELEASE_1.8_WB512_HANDOFF := $(BUILD_DIR)/handoff/release_1.8_wb512

views-release-1.8:
	$(MAKE) views-tile views-top HANDOFF_DIR=$(RELEASE_1.8_HANDOFF)
	$(MAKE) TOP_LAYOUT=nse_top_wide views-tile views-top HANDOFF_DIR=$(RELEASE_1.8_WIDE_HANDOFF)
	$(MAKE) TOP_LAYOUT=nse_top_wb512 views-tile views-top HANDOFF_DIR=$(RELEASE_1.8_WB512_HANDOFF)

views-check-release-1.8:
	$(MAKE) views-check HANDOFF_DIR=$(RELEASE_1.8_HANDOFF)
	$(MAKE) TOP_LAYOUT=nse_top_wide views-check HANDOFF_DIR=$(RELEASE_1.8_WIDE_HANDOFF)
	$(MAKE) TOP_LAYOUT=nse_top_wb512 views-check HANDOFF_DIR=$(RELEASE_1.8_WB512_HANDOFF)

# EARLIER RELEASES
# Each release is built and signed off by its own Makefile, in a git work tree
# of its commit. A work tree that is already there is reused only if it is
# checked out at that commit, and it is not cleaned, so make redoes there only
# what is out of date. RELEASE_TARGET names another target of that Makefile.
# The sign-off finds no lock beside a work tree under build/releases, so its
# lock check is N/A there. We leave it so on purpose, because today's lock
# holds limits files that releases 1.0 to 1.4 never had.
RELEASES_DIR := $(BUILD_DIR)/releases
RELEASE_COMMIT_1.0 := 8f88d0a
RELEASE_COMMIT_1.1 := e331c40
RELEASE_COMMIT_1.2 := eebd9f0
RELEASE_COMMIT_1.3 := d205ee6
RELEASE_COMMIT_1.4 := edab3a4
RELEASE_TARGET ?= signoff

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4

release-1.0 release-1.1 release-1.2 release-1.3 release-1.4: release-%:
	@commit=$$(git rev-parse --verify --quiet $(RELEASE_COMMIT_$*)^{commit}) \
		|| { echo "release-$*: commit $(RELEASE_COMMIT_$*) is not in this repository"; exit 1; }; \
	tree=$(RELEASES_DIR)/$*; \
	if [ ! -e $$tree ]; then \
		echo "git worktree add --detach $$tree $(RELEASE_COMMIT_$*)"; \
		git worktree add --detach $$tree $$commit || exit 1; \
	else \
		top=$$(git -C $$tree rev-parse --show-toplevel 2>/dev/null); \
		head=$$(git -C $$tree rev-parse --verify --quiet HEAD 2>/dev/null); \
		if [ "$$top" != "$$(cd $$tree && pwd -P)" ]; then \
			echo "release-$*: $$tree exists and is not a git work tree; move it aside"; exit 1; \
		elif [ "$$head" != "$$commit" ]; then \
			echo "release-$*: $$tree is a work tree at $$(git rev-parse --short $$head), not at $(RELEASE_COMMIT_$*); move it aside"; exit 1; \
		fi; \
		echo "release-$*: reusing the work tree $$tree at $(RELEASE_COMMIT_$*)"; \
	fi
	env -u CORE_PERIOD_NS $(MAKE) -C $(RELEASES_DIR)/$* $(RELEASE_TARGET) THREADS=$(THREADS)
