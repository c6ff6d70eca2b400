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
	@echo "make signoff      the tile, release 1.2's top and the ECO top from a clean checkout to GDS, the tile's and"
	@echo "                  the ECO top's whole sign-off, own checks and views"
	@echo "make eco-top      release 1.3: the spare-cell ECO of release 1.2's routed top, to GDS"
	@echo "make bench-eco    lock, design, bench and mutants of the ECO's patched copy"
	@echo "make release-1.0  release 1.0's own make signoff, in a work tree of 8f88d0a under build/releases"
	@echo "make release-1.1  release 1.1's own make signoff, in a work tree of e331c40 under build/releases"
	@echo "make release-1.2  release 1.2's own make signoff, in a work tree of eebd9f0 under build/releases"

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
# patch to a copy of them under build/eco/src.
ECO_PATCH ?= eco/release_1.3.patch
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
	signoff run signoff/nse_top_eco.toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/bench-eco

-include tools/eco.mk

# The ECO top between the register files and the scheduler, with the spare
# cells that the ECO used in red and its new wiring in orange
# (runs/release_1.3_eco.png), drawn with KLayout's Python module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_PICTURE := $(ECO_WORK)/nse_top_eco.png

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL)/nse_top.gds scripts/eco_picture.py
	$(KLAYOUT_PYTHON) scripts/eco_picture.py $(ECO_FINAL)/nse_top.def $(ECO_CONNECT)/spares_used.txt $@ \
		760 1560 1520 2260 $(filter-out %tech.lef,$(TOP_LEFS)) --wires $(ECO_ROUTE)/new_wiring.def

# EARLY SIGN-OFF
early: early-tile early-top

early-tile: $(TILE_RESULTS)/3_3_place_gp.def
	signoff run signoff/nse_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.def --out $(BUILD_DIR)/signoff/early-tile

early-top: $(TOP_PLACED_DEF)
	signoff run signoff/nse_top.toml --early $(TOP_PLACED_DEF) --out $(BUILD_DIR)/signoff/early-top

# CI
# The top's synthesis reads the tile's routed views and GDS, so CI takes the
# tile to GDS (about two minutes) before it places the top.
ci: cases-check model bench mutants bench-eco tile-ci tile-final tile-views-final top-ci early

# SIGN-OFF
# The tile, release 1.2's top and the ECO top from their sources to GDS, the
# whole sign-off runs of the tile and the ECO top, one at a time, then our
# own checks on the routed layouts and the hand-off views of release 1.3.
# Release 1.2's top is signed off by make release-1.2, and the earlier
# releases by their own targets (below).
signoff: signoff-tile signoff-eco own-checks release-checks eco-checks views-release-1.3 views-check-release-1.3

signoff-tile: tile-final tile-views-final tile-final-timing
	signoff run signoff/nse_tile.toml --record

signoff-top: signoff-tile top-final top-views top-final-timing
	signoff run signoff/nse_top.toml --record

signoff-eco: signoff-tile eco-synth eco-top eco-views eco-final-timing
	signoff run signoff/nse_top_eco.toml --record

# RELEASE CHECKS
# The flow's final timing against sign-off's on the same layouts, the spare
# clusters (after the ECO, the spares used and left, and the distance to a
# cluster that still holds a full set), and the area and power by cell
# class, on the layouts and power of the whole sign-off runs.
LEFS_KIT := $(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef
SIGNOFF_DIR := $(BUILD_DIR)/signoff

release-checks:
	$(PYTHON) scripts/correlation.py $(TILE_FINAL_TIMING)/summary.txt $(SIGNOFF_DIR)/nse_tile/report.json
	$(PYTHON) scripts/correlation.py $(ECO_FINAL_TIMING)/summary.txt $(SIGNOFF_DIR)/nse_top_eco/report.json
	$(PYTHON) scripts/spare_distance.py $(TILE_RESULTS)/6_final.def $(addprefix --lef ,$(LEFS_KIT)) \
		--min-cells 150 --min-clusters 10 --max-distance-um 400 --cluster-cells 15 17
	$(PYTHON) scripts/spare_distance.py $(ECO_FINAL)/nse_top.def $(addprefix --lef ,$(TOP_LEFS)) \
		--min-cells 400 --min-clusters 28 --max-distance-um 400 --cluster-cells 15 17 \
		--used $(ECO_CONNECT)/spares_used.txt --table $(BUILD_DIR)/spares_release_1.3.txt
	$(PYTHON) scripts/cell_classes.py $(TILE_RESULTS)/6_final.def $(addprefix --lef ,$(LEFS_KIT)) \
		--power $(SIGNOFF_DIR)/nse_tile/power/instances.tsv --csv $(BUILD_DIR)/cell_classes.csv
	$(PYTHON) scripts/cell_classes.py $(ECO_FINAL)/nse_top.def $(addprefix --lef ,$(TOP_LEFS)) \
		--power $(SIGNOFF_DIR)/nse_top_eco/power/instances.tsv \
		--block-report nse_tile=$(SIGNOFF_DIR)/nse_tile/report.json --csv $(BUILD_DIR)/cell_classes.csv --append

# ECO CHECKS
# The masks that the ECO revised, from a layer-by-layer comparison of its GDS
# with release 1.2's (only Metal1 to Metal4 and Via1 to Via3 may differ), and
# its abstract against release 1.2's, pin by pin.
eco-checks: $(ECO_FINAL)/nse_top.gds $(TOP_VIEWS)/nse_top.lef $(ECO_VIEWS)/nse_top.lef
	$(KLAYOUT_PYTHON) scripts/mask_compare.py $(TOP_FINAL)/nse_top.gds $(ECO_FINAL)/nse_top.gds \
		--map $(KIT_DIR)/sg13g2.map --revisable Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 \
		--out $(ECO_WORK)/masks.txt
	$(PYTHON) scripts/lef_compare.py $(TOP_VIEWS)/nse_top.lef $(ECO_VIEWS)/nse_top.lef

# OWN CHECKS
# On the tile and the ECO top as sign-off read them: the reset check on the
# patched RTL and the final netlists, the shift through every chain (the top's
# lengths from the ECO's chain log), and flat timing with the loop of each
# tile.
ECO_SIGNOFF := $(SIGNOFF_DIR)/nse_top_eco
ECO_CHECK_LAYOUT := CHECK_LAYOUT=signoff TOP_CHECK_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
	TOP_SPEF_slow=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef TOP_SPEF_fast=$(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

own-checks: $(ECO_SOURCE)/applied
	$(MAKE) reset-check RESET_CHECK_RTL_DIR=$(ECO_SOURCE)/rtl
	$(MAKE) reset-check-netlist RESET_TILE_NETLIST=$(SIGNOFF_DIR)/nse_tile/layout/final.v \
		RESET_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v
	$(MAKE) scan-check LEVEL=nse_tile CHECK_LAYOUT=signoff
	$(MAKE) scan-check LEVEL=nse_top $(ECO_CHECK_LAYOUT) SCAN_TOP_LOG=$(ECO_CONNECT)/scan_chains.log
	$(MAKE) flat-timing $(ECO_CHECK_LAYOUT)

# RELEASE 1.3 VIEWS
# The tile's views (release 1.2's) and the ECO top's, in build/handoff/release_1.3.
RELEASE_1.3_HANDOFF := $(BUILD_DIR)/handoff/release_1.3

views-release-1.3: views-eco
	$(MAKE) views-tile HANDOFF_DIR=$(RELEASE_1.3_HANDOFF)

views-check-release-1.3:
	$(MAKE) views-check HANDOFF_DIR=$(RELEASE_1.3_HANDOFF)

# EARLIER RELEASES
# Each release is built and signed off by its own Makefile, in a git work tree
# of its commit. A work tree that is already there is reused only if it is
# checked out at that commit, and it is not cleaned, so make redoes there only
# what is out of date.
RELEASES_DIR := $(BUILD_DIR)/releases
RELEASE_COMMIT_1.0 := 8f88d0a
RELEASE_COMMIT_1.1 := e331c40
RELEASE_COMMIT_1.2 := eebd9f0

.PHONY: release-1.0 release-1.1 release-1.2 views-release-1.3 views-check-release-1.3 signoff-eco eco-checks

release-1.0 release-1.1 release-1.2: release-%:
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
