SHELL := /bin/bash
PYTHON ?= python3
BUILD_DIR ?= build
THREADS ?= 4
TOP_DESIGN := design.json

export TMPDIR ?= /tmp

.PHONY: eco-picture all model cases cases-check bench bench-tile bench-top bench-eco eco-source release-checks mutants early early-tile early-top \
        ci signoff signoff-tile signoff-top own-checks help

all: help

help:
	@echo "make model        float check of the reference model, its self-test, schedule estimate"
	@echo "make cases        write the test vectors again from the model"
	@echo "make bench        lock, design and bench checks of both levels"
	@echo "make mutants      coverage and mutants of both levels"
	@echo "make tile-ci      tile flow through global placement, its checks, equivalence"
	@echo "make top-place    top flow through placement"
	@echo "make early        early sign-off of both levels"
	@echo "make ci           everything CI runs"
	@echo "make signoff      both levels from a clean checkout to GDS, their whole sign-off, own checks and views"
	@echo "make release-1.0  release 1.0's own make signoff, in a work tree of 8f88d0a under build/releases"
	@echo "make release-1.1  release 1.1's own make signoff, in a work tree of e331c40 under build/releases"

include tools/flow.mk
include tools/top.mk
-include tools/checks.mk
-include tools/views.mk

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
bench: bench-tile bench-top

bench-tile:
	signoff lock
	signoff run signoff/nse_tile.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench-tile

bench-top:
	signoff run signoff/nse_top.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench-top

# Coverage counts from RTL freeze on.
mutants:
	signoff run signoff/nse_tile.toml --only coverage,mutants --out $(BUILD_DIR)/signoff/mutants-tile
	signoff run signoff/nse_top.toml --only coverage,mutants --out $(BUILD_DIR)/signoff/mutants-top

# ECO SOURCES
# An ECO of the routed top leaves rtl/ and tb/ as released and applies its
# patch (ECO_PATCH, given on the command line) to a copy of them under
# build/eco/src.
ECO_PATCH ?=
ECO_SOURCE := $(BUILD_DIR)/eco/src
STAMP_INPUTS_eco_source = $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/cells/*.v)

eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(STAMP_DIR)/eco_source.sha
	@test -n "$(ECO_PATCH)" || { echo "eco-source: give the ECO's patch as ECO_PATCH"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

bench-eco: $(ECO_SOURCE)/applied
	signoff run signoff/nse_top_eco.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench-eco

-include tools/eco.mk

# The register-file channel of the ECO top, with the cells that the ECO added
# in red (runs/nse_top_eco.png), drawn with KLayout's Python module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_PICTURE := $(ECO_WORK)/nse_top_eco.png

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL)/nse_top.gds scripts/eco_picture.py
	$(KLAYOUT_PYTHON) scripts/eco_picture.py $(ECO_FINAL)/nse_top.def $(ECO_REPORTS)/eco_cells.txt $@ \
		900 1050 1600 2250 $(filter-out %tech.lef,$(TOP_LEFS))

# EARLY SIGN-OFF
early: early-tile early-top

early-tile: $(TILE_RESULTS)/3_3_place_gp.def
	signoff run signoff/nse_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.def --out $(BUILD_DIR)/signoff/early-tile

early-top: $(TOP_PLACED_DEF)
	signoff run signoff/nse_top.toml --early $(TOP_PLACED_DEF) --out $(BUILD_DIR)/signoff/early-top

# CI
# The top's synthesis reads the tile's routed views and GDS, so CI takes the
# tile to GDS (about two minutes) before it places the top.
ci: cases-check model bench mutants tile-ci tile-final tile-views-final top-ci early

# SIGN-OFF
# Both levels from their sources to GDS, the whole sign-off run of each, one
# at a time, then our own checks on the routed layouts and the hand-off
# views. Releases 1.0 and 1.1 are signed off by make release-1.0 and
# release-1.1 (below).
signoff: signoff-tile signoff-top own-checks release-checks views-tile views-top

signoff-tile: tile-final tile-views-final tile-final-timing
	signoff run signoff/nse_tile.toml --record

signoff-top: signoff-tile top-final top-views top-final-timing
	signoff run signoff/nse_top.toml --record

# RELEASE 1.2 CHECKS
# The flow's final timing against sign-off's on the same layouts, the spare
# clusters, and the area and power by cell class, on the layouts and power of
# the whole sign-off runs.
LEFS_KIT := $(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef
SIGNOFF_DIR := $(BUILD_DIR)/signoff

release-checks:
	$(PYTHON) scripts/correlation.py $(TILE_FINAL_TIMING)/summary.txt $(SIGNOFF_DIR)/nse_tile/report.json
	$(PYTHON) scripts/correlation.py $(TOP_FINAL_TIMING)/summary.txt $(SIGNOFF_DIR)/nse_top/report.json
	$(PYTHON) scripts/spare_distance.py $(TILE_RESULTS)/6_final.def $(addprefix --lef ,$(LEFS_KIT)) \
		--min-cells 150 --min-clusters 10 --max-distance-um 400 --cluster-cells 15 17
	$(PYTHON) scripts/spare_distance.py $(TOP_FINAL)/nse_top.def $(addprefix --lef ,$(TOP_LEFS)) \
		--min-cells 400 --min-clusters 28 --max-distance-um 400 --cluster-cells 15 17
	$(PYTHON) scripts/cell_classes.py $(TILE_RESULTS)/6_final.def $(addprefix --lef ,$(LEFS_KIT)) \
		--power $(SIGNOFF_DIR)/nse_tile/power/instances.tsv --csv $(BUILD_DIR)/cell_classes.csv
	$(PYTHON) scripts/cell_classes.py $(TOP_FINAL)/nse_top.def $(addprefix --lef ,$(TOP_LEFS)) \
		--power $(SIGNOFF_DIR)/nse_top/power/instances.tsv \
		--block-report nse_tile=$(SIGNOFF_DIR)/nse_tile/report.json --csv $(BUILD_DIR)/cell_classes.csv --append

own-checks:
	$(MAKE) reset-check
	$(MAKE) reset-check-netlist RESET_TILE_NETLIST=$(BUILD_DIR)/signoff/nse_tile/layout/final.v \
		RESET_TOP_NETLIST=$(BUILD_DIR)/signoff/nse_top/layout/final.v
	$(MAKE) scan-check LEVEL=nse_tile CHECK_LAYOUT=signoff
	$(MAKE) scan-check LEVEL=nse_top CHECK_LAYOUT=signoff
	$(MAKE) flat-timing CHECK_LAYOUT=signoff

# EARLIER RELEASES
# Each release is built and signed off by its own Makefile, in a git work tree
# of its commit. A work tree that is already there is reused only if it is
# checked out at that commit, and it is not cleaned, so make redoes there only
# what is out of date.
RELEASES_DIR := $(BUILD_DIR)/releases
RELEASE_COMMIT_1.0 := 8f88d0a
RELEASE_COMMIT_1.1 := e331c40

.PHONY: release-1.0 release-1.1

release-1.0 release-1.1: release-%:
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
	$(MAKE) -C $(RELEASES_DIR)/$* signoff THREADS=$(THREADS)
