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
        early-top ci signoff signoff-tile signoff-top signoff-tile-150 signoff-top-150 signoff-release own-checks \
        release-checks abstract-check views-release-1.4 views-check-release-1.4 help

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
	@echo "make signoff      both levels from a clean checkout to GDS, whole sign-off of both levels at the"
	@echo "                  150 MHz grade and at 7.5 ns, own checks, release checks, views, then --release runs"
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
bench: bench-tile bench-top bench-tile-150 bench-top-150

bench-tile:
	signoff lock
	signoff run signoff/nse_tile.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench-tile

bench-top:
	signoff run signoff/nse_top.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench-top

bench-tile-150:
	signoff run signoff/nse_tile_150.toml --only design,bench --out $(BUILD_DIR)/signoff/bench-tile-150

bench-top-150:
	signoff run signoff/nse_top_150.toml --only design,bench --out $(BUILD_DIR)/signoff/bench-top-150

# Coverage counts from RTL freeze on.
mutants:
	signoff run signoff/nse_tile.toml --only coverage,mutants --out $(BUILD_DIR)/signoff/mutants-tile
	signoff run signoff/nse_top.toml --only coverage,mutants --out $(BUILD_DIR)/signoff/mutants-top

# EARLY SIGN-OFF
early: early-tile early-top

early-tile: $(TILE_RESULTS)/3_3_place_gp.def
	signoff run signoff/nse_tile_150.toml --early $(TILE_RESULTS)/3_3_place_gp.def --out $(BUILD_DIR)/signoff/early-tile

early-top: $(TOP_PLACED_DEF)
	signoff run signoff/nse_top_150.toml --early $(TOP_PLACED_DEF) --out $(BUILD_DIR)/signoff/early-top

# CI
# The top's synthesis reads the tile's routed views and GDS, so CI takes the
# tile to GDS (about two minutes) before it places the top.
ci: cases-check model bench mutants tile-ci tile-final tile-views-final top-ci early

# SIGN-OFF
# Both levels from their sources to GDS, then one whole run at a time: the
# 150 MHz grade's configurations, the specification's on the same layouts,
# our own checks, the release checks and the views of release 1.4, and
# last the release runs of all four configurations.
signoff: signoff-tile-150 signoff-top-150 signoff-tile signoff-top own-checks release-checks abstract-check \
	views-release-1.4 views-check-release-1.4 signoff-release

signoff-tile-150: tile-final tile-views-final tile-final-timing
	signoff run signoff/nse_tile_150.toml --record

signoff-top-150: signoff-tile-150 top-final top-views top-final-timing
	signoff run signoff/nse_top_150.toml --record

signoff-tile: signoff-tile-150
	signoff run signoff/nse_tile.toml --record

signoff-top: signoff-tile signoff-top-150
	signoff run signoff/nse_top.toml --record

signoff-release: signoff-tile-150 signoff-top-150 signoff-tile signoff-top
	status=0; \
	for config in nse_tile_150 nse_top_150 nse_tile nse_top; do \
		signoff run signoff/$$config.toml --release --out $(BUILD_DIR)/signoff/release-$$config || status=1; \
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

# ABSTRACTS
# Each level's LEF against release 1.2's pins (flow/pins), pin by pin: the
# order, direction, use and shapes.
abstract-check: $(TILE_FINAL_VIEWS)/nse_tile.lef $(TOP_VIEWS)/nse_top.lef
	$(PYTHON) scripts/lef_compare.py --pins flow/pins/nse_tile.lef $(TILE_FINAL_VIEWS)/nse_tile.lef
	$(PYTHON) scripts/lef_compare.py --pins flow/pins/nse_top.lef $(TOP_VIEWS)/nse_top.lef

# OWN CHECKS
# On both levels as sign-off read them: the reset check on the RTL and the
# final netlists, the shift through every chain, and flat timing with the
# loop of each tile at both periods.
own-checks:
	$(MAKE) reset-check
	$(MAKE) reset-check-netlist RESET_TILE_NETLIST=$(SIGNOFF_DIR)/nse_tile_150/layout/final.v \
		RESET_TOP_NETLIST=$(SIGNOFF_DIR)/nse_top_150/layout/final.v
	$(MAKE) scan-check LEVEL=nse_tile $(OWN_CHECK_LAYOUT)
	$(MAKE) scan-check LEVEL=nse_top $(OWN_CHECK_LAYOUT)
	$(MAKE) flat-timing $(OWN_CHECK_LAYOUT) CORE_PERIOD_NS=6.667 FLAT_DIR=$(CHECKS_DIR)/flat_6.667
	$(MAKE) flat-timing $(OWN_CHECK_LAYOUT) CORE_PERIOD_NS=7.5 FLAT_DIR=$(CHECKS_DIR)/flat_7.5

OWN_CHECK_LAYOUT = CHECK_LAYOUT=signoff \
	TILE_CHECK_NETLIST=$(SIGNOFF_DIR)/nse_tile_150/layout/final.v TOP_CHECK_NETLIST=$(SIGNOFF_DIR)/nse_top_150/layout/final.v \
	TILE_SPEF_slow=$(SIGNOFF_DIR)/nse_tile_150/parasitics/slow_1p08V_125C.spef \
	TILE_SPEF_fast=$(SIGNOFF_DIR)/nse_tile_150/parasitics/fast_1p32V_m40C.spef \
	TOP_SPEF_slow=$(SIGNOFF_DIR)/nse_top_150/parasitics/slow_1p08V_125C.spef \
	TOP_SPEF_fast=$(SIGNOFF_DIR)/nse_top_150/parasitics/fast_1p32V_m40C.spef

# RELEASE 1.4 VIEWS
# Both levels in build/handoff/release_1.4, with SDC by mode for each grade.
RELEASE_1.4_HANDOFF := $(BUILD_DIR)/handoff/release_1.4

views-release-1.4:
	$(MAKE) views-tile views-top HANDOFF_DIR=$(RELEASE_1.4_HANDOFF)

views-check-release-1.4:
	$(MAKE) views-check HANDOFF_DIR=$(RELEASE_1.4_HANDOFF)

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
