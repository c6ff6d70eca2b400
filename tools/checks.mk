# TOOLS
SIM_EXE ?= poppy
STA_EXE ?= sta
OPENROAD_OPEN ?= openroad
THREADS ?= 4
BUILD_DIR ?= build
CHECKS_DIR ?= $(BUILD_DIR)/checks
KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAMS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CHECK_ENV = CHECKS_DIR=$(CHECKS_DIR) THREADS=$(THREADS) SIM_EXE=$(SIM_EXE)

.PHONY: reset-check reset-check-netlist windows-check windows-check-netlist scan-check flat-timing

# RESET
# RESET_CHECK_RTL_DIR may name a changed copy of rtl/. RESET_TOP is nse_top
# or nse_top_wb512, and RESET_TOP_NETLIST must hold that module.
RESET_CHECK_RTL_DIR ?= rtl
RESET_TOP ?= nse_top
RESET_TILE_NETLIST ?= $(BUILD_DIR)/nse_tile/synth/nse_tile.v
RESET_TOP_NETLIST ?= $(BUILD_DIR)/nse_top/synth/nse_top.v

reset-check:
	status=0; \
	for level in nse_tile $(RESET_TOP); do \
		$(CHECK_ENV) RESET_CHECK_RTL_DIR=$(RESET_CHECK_RTL_DIR) tools/reset_check.sh $$level rtl || status=1; \
	done; \
	exit $$status

reset-check-netlist:
	status=0; \
	$(CHECK_ENV) tools/reset_check.sh nse_tile netlist $(RESET_TILE_NETLIST) || status=1; \
	$(CHECK_ENV) tools/reset_check.sh $(RESET_TOP) netlist $(RESET_TOP_NETLIST) $(RESET_TILE_NETLIST) || status=1; \
	exit $$status

# WINDOWS
# The top bench's windows run, four-state, with the plusargs and period that
# WINDOWS_DESIGN gives it. WINDOWS_BENCH may name a changed copy of the
# bench. The netlist run takes one routed top with its tiles; WINDOWS_NAME
# names its work folder.
WINDOWS_DESIGN ?= design.json
WINDOWS_BENCH ?=
WINDOWS_NAME ?= nse_top
WINDOWS_TILE_NETLIST ?= $(BUILD_DIR)/signoff/nse_tile_150/layout/final.v
WINDOWS_TOP_NETLIST ?= $(BUILD_DIR)/signoff/nse_top_150/layout/final.v
WINDOWS_ENV = $(CHECK_ENV) PYTHON=$(PYTHON) WINDOWS_DESIGN=$(WINDOWS_DESIGN) WINDOWS_BENCH="$(WINDOWS_BENCH)"

windows-check:
	$(WINDOWS_ENV) tools/windows_check.sh $(WINDOWS_NAME) rtl

windows-check-netlist:
	$(WINDOWS_ENV) tools/windows_check.sh $(WINDOWS_NAME) netlist $(WINDOWS_TOP_NETLIST) $(WINDOWS_TILE_NETLIST)

# LAYOUTS
# Until the routed layouts exist, the netlists are written from the placed
# DEFs and the parasitics estimated from the placement, one file for both
# corners. CHECK_LAYOUT=signoff takes sign-off's routed netlists and
# extracted parasitics instead.
CHECK_LAYOUT ?= placed
PLACED_DIR := $(CHECKS_DIR)/placed
TILE_CHECK_DEF ?= $(BUILD_DIR)/nse_tile/results/ihp-sg13g2/nse_tile/base/3_place.def
TOP_CHECK_DEF ?= $(BUILD_DIR)/nse_top/place.def
TOP_CHECK_TILE_VIEWS ?= $(BUILD_DIR)/nse_top/tile_views

ifeq ($(CHECK_LAYOUT),signoff)
TILE_CHECK_NETLIST ?= $(BUILD_DIR)/signoff/nse_tile/layout/final.v
TOP_CHECK_NETLIST ?= $(BUILD_DIR)/signoff/nse_top/layout/final.v
TILE_SPEF_slow ?= $(BUILD_DIR)/signoff/nse_tile/parasitics/slow_1p08V_125C.spef
TILE_SPEF_fast ?= $(BUILD_DIR)/signoff/nse_tile/parasitics/fast_1p32V_m40C.spef
TOP_SPEF_slow ?= $(BUILD_DIR)/signoff/nse_top/parasitics/slow_1p08V_125C.spef
TOP_SPEF_fast ?= $(BUILD_DIR)/signoff/nse_top/parasitics/fast_1p32V_m40C.spef
FLAT_PROPAGATED ?= 1
else
TILE_CHECK_NETLIST ?= $(PLACED_DIR)/nse_tile.v
TOP_CHECK_NETLIST ?= $(PLACED_DIR)/nse_top.v
TILE_SPEF_slow ?= $(PLACED_DIR)/nse_tile.spef
TILE_SPEF_fast ?= $(PLACED_DIR)/nse_tile.spef
TOP_SPEF_slow ?= $(PLACED_DIR)/nse_top.spef
TOP_SPEF_fast ?= $(PLACED_DIR)/nse_top.spef
FLAT_PROPAGATED ?= 0
endif

# $(call placed_views,DEF,LEFS,LIBS,LEVEL)
define placed_views
	mkdir -p $(PLACED_DIR)
	VIEW_DEF=$(1) VIEW_LEFS="$(2)" VIEW_LIBS="$(3)" VIEW_NETLIST=$(PLACED_DIR)/$(4).v \
	VIEW_SPEF=$(PLACED_DIR)/$(4).spef VIEW_RC=$(KIT_DIR)/setRC.tcl \
	$(OPENROAD_OPEN) -no_splash -exit -threads $(THREADS) scripts/placed_views.tcl > $(PLACED_DIR)/$(4).log 2>&1 \
	|| { tail -20 $(PLACED_DIR)/$(4).log; rm -f $(PLACED_DIR)/$(4).v $(PLACED_DIR)/$(4).spef; exit 1; }
endef

$(PLACED_DIR)/nse_tile.v $(PLACED_DIR)/nse_tile.spef &: $(TILE_CHECK_DEF)
	$(call placed_views,$<,$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef,\
		$(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib,nse_tile)

$(PLACED_DIR)/nse_top.v $(PLACED_DIR)/nse_top.spef &: $(TOP_CHECK_DEF) $(TOP_CHECK_TILE_VIEWS)/nse_tile.lef
	$(call placed_views,$<,$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach sram,$(CHECK_SRAMS),$(KIT_DIR)/lef/$(sram).lef) $(TOP_CHECK_TILE_VIEWS)/nse_tile.lef,\
		$(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(foreach sram,$(CHECK_SRAMS),$(KIT_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
		$(TOP_CHECK_TILE_VIEWS)/nse_tile_slow.lib,nse_top)

# SCAN
# make scan-check LEVEL=nse_tile, nse_top or nse_top_wb512. The chain lengths
# are read from the logs of the last stitch, on the detailed placement.
LEVEL ?= nse_tile
SCAN_TILE_LOG ?= $(BUILD_DIR)/nse_tile/logs/ihp-sg13g2/nse_tile/base/3_5_place_dp.log
SCAN_TOP_LOG ?= $(BUILD_DIR)/top_flow/logs/ihp-sg13g2/nse_top/base/3_5_place_dp.log
SCAN_NETLISTS_nse_tile = $(TILE_CHECK_NETLIST)
SCAN_NETLISTS_nse_top = $(TOP_CHECK_NETLIST) $(TILE_CHECK_NETLIST)
SCAN_NETLISTS_nse_top_wb512 = $(TOP_CHECK_NETLIST) $(TILE_CHECK_NETLIST)

scan-check: $(SCAN_NETLISTS_$(LEVEL))
	@test -n "$(SCAN_NETLISTS_$(LEVEL))" || { echo "scan-check: LEVEL is nse_tile, nse_top or nse_top_wb512"; exit 1; }
	$(CHECK_ENV) SCAN_TILE_LOG=$(SCAN_TILE_LOG) SCAN_TOP_LOG=$(SCAN_TOP_LOG) \
	tools/scan_check.sh $(LEVEL) $(SCAN_NETLISTS_$(LEVEL))

# FLAT TIMING
# The top's SDC in func mode at the period of CORE_PERIOD_NS, two sessions a
# corner. FLAT_TOP is the linked module, nse_top or nse_top_wb512, and
# selects its SRAMs.
FLAT_SDC ?= flow/constraints/nse_top.sdc
FLAT_DIR ?= $(CHECKS_DIR)/flat
FLAT_TOP ?= nse_top
FLAT_SRAMS_nse_top := $(CHECK_SRAMS)
FLAT_SRAMS_nse_top_wb512 := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
FLAT_LIBS_slow := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(FLAT_SRAMS_$(FLAT_TOP)),$(KIT_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
FLAT_LIBS_fast := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(FLAT_SRAMS_$(FLAT_TOP)),$(KIT_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# $(call flat_timing,CORNER): the reference phase, which finds the top's
# port reference registers, and then the check (scripts/flat_timing.tcl).
FLAT_SDC_EXTRA ?=
flat_env = FLAT_CORNER=$(1) FLAT_TOP=$(FLAT_TOP) FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_SDC=$(FLAT_SDC) \
	FLAT_SDC_EXTRA=$(FLAT_SDC_EXTRA) FLAT_DIR=$(FLAT_DIR) FLAT_REFERENCE=$(FLAT_DIR)/$(1).reference \
	FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_TILE_NETLIST=$(TILE_CHECK_NETLIST) \
	FLAT_TOP_NETLIST=$(TOP_CHECK_NETLIST) FLAT_TILE_SPEF=$(TILE_SPEF_$(1)) FLAT_TOP_SPEF=$(TOP_SPEF_$(1))
flat_timing = rm -f $(FLAT_DIR)/$(1).log $(FLAT_DIR)/$(1)_reference.log $(FLAT_DIR)/$(1).reference; \
	if $(flat_env) FLAT_PHASE=reference timeout 1800 $(STA_EXE) -no_splash -threads $(THREADS) -exit \
			scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_reference.log 2>&1; then \
		grep -h '^FLAT' $(FLAT_DIR)/$(1)_reference.log; \
		$(flat_env) FLAT_PHASE=check timeout 1800 $(STA_EXE) -no_splash -threads $(THREADS) -exit \
			scripts/flat_timing.tcl > $(FLAT_DIR)/$(1).log 2>&1 || status=1; \
		grep -h '^FLAT' $(FLAT_DIR)/$(1).log || tail -20 $(FLAT_DIR)/$(1).log; \
	else \
		status=1; echo "FLAT TIMING FAIL $(1): the reference phase failed"; tail -20 $(FLAT_DIR)/$(1)_reference.log; \
	fi

flat-timing: $(TILE_CHECK_NETLIST) $(TOP_CHECK_NETLIST) $(TILE_SPEF_slow) $(TILE_SPEF_fast) \
		$(TOP_SPEF_slow) $(TOP_SPEF_fast)
	@test -n "$(FLAT_SRAMS_$(FLAT_TOP))" || { echo "flat-timing: FLAT_TOP is nse_top or nse_top_wb512"; exit 1; }
	mkdir -p $(FLAT_DIR)
	echo "flat timing of $(FLAT_TOP) at $$CORE_PERIOD_NS ns"; \
	status=0; \
	$(call flat_timing,slow); \
	$(call flat_timing,fast); \
	exit $$status
