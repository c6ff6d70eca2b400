# ECO OF THE ROUTED TOP
# The patched RTL is synthesized as the top was, and its new and changed
# registers' cones are joined to the top's routed database on the router.
# Release 1.1 was made so (commit e331c40); the next ECO is to use the
# spare cells.
# The ECO works in the flow variant eco of the top's flow folder, so that the
# stock final stages write its report and GDS.
ECO_WORK := $(BUILD_DIR)/eco
ECO_DESIGN := designs/nse_top_eco.json
ECO_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) 2>/dev/null)
ECO_SYNTH := $(ECO_WORK)/synth
ECO_NETLIST := $(ECO_SYNTH)/nse_top.v

.PHONY: eco-synth

# SYNTHESIS
# The same script and constraints as the top, on the tile views that the
# routed top was built on.
eco-synth: $(ECO_NETLIST)

ECO_SYNTH_SDC := $(TOP_SDC)

$(ECO_NETLIST): $(ECO_SOURCE)/applied $(TOP_SDC) $(ECO_SYNTH_SDC) tools/synth.tcl $(TOP_NETLIST)
	$(call synthesize,nse_top,$(ECO_RTL),$(ECO_SYNTH_SDC),nse_tile,$(TOP_MACRO_LIBS),core_rst_n apb_rst_n,$(ECO_SYNTH))
	cat $(ECO_SYNTH)/synth_results.txt

# NETLISTS
# The routed database's connectivity and the new netlist's, as text, and the
# new netlist without the scan outputs for the equivalence checker.
ECO_PATCH_WORK := $(ECO_WORK)/patch
ECO_BASE_DB := $(TOP_RESULTS)/5_route.odb
ECO_LEFS := $(TOP_LEFS)
ECO_LIBS := $(STDCELL_SLOW_LIB) $(TOP_MACRO_LIBS)

$(ECO_PATCH_WORK)/old.txt: $(TOP_WORK)/route.odb scripts/eco_dump.tcl
	mkdir -p $(ECO_PATCH_WORK)
	ECO_DUMP_DB=$(ECO_BASE_DB) ECO_DUMP_OUT=$(abspath $@) \
	$(PNR_EXE) -exit -no_splash -no_init scripts/eco_dump.tcl > $(ECO_PATCH_WORK)/dump_old.log 2>&1 \
	|| { tail -20 $(ECO_PATCH_WORK)/dump_old.log; exit 1; }

$(ECO_PATCH_WORK)/new.txt: $(ECO_NETLIST) scripts/eco_dump.tcl
	mkdir -p $(ECO_PATCH_WORK)
	ECO_DUMP_LEFS="$(ECO_LEFS)" ECO_DUMP_LIBS="$(ECO_LIBS)" ECO_DUMP_NETLIST=$(abspath $(ECO_NETLIST)) \
	ECO_DUMP_OUT=$(abspath $@) ECO_DUMP_VERILOG=$(abspath $(ECO_PATCH_WORK))/new_noscan.v \
	$(PNR_EXE) -exit -no_splash -no_init scripts/eco_dump.tcl > $(ECO_PATCH_WORK)/dump_new.log 2>&1 \
	|| { tail -20 $(ECO_PATCH_WORK)/dump_new.log; exit 1; }

# DIFFERENCES
# The equivalence checker pairs the registers of the routed netlist and the
# new one by name and lists the points whose functions differ. Its verdict is
# not a pass here: the new registers have no partner.
ECO_DIFF := $(ECO_WORK)/differences
eco_equivalence = THREADS=$(THREADS) EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) EQCHECK_EXE=$(EQCHECK_EXE) \
	tools/eco_equivalence.sh $(1) $(2) $(3) $(ECO_LIBS)

$(ECO_DIFF)/report.json: $(ECO_PATCH_WORK)/new.txt $(ECO_PATCH_WORK)/old.txt
	EQCHECK_DESIGN=$(abspath $(ECO_BASE_DB)) EQCHECK_NETLIST=$(abspath $(ECO_PATCH_WORK))/old_noscan.v \
	$(PNR_EXE) -exit -no_init tools/eqcheck_netlist.tcl > $(ECO_PATCH_WORK)/old_noscan.log 2>&1 \
	|| { tail -20 $(ECO_PATCH_WORK)/old_noscan.log; exit 1; }
	$(call eco_equivalence,$(ECO_DIFF),$(ECO_PATCH_WORK)/new_noscan.v,$(ECO_PATCH_WORK)/old_noscan.v); \
	test $$? -le 2 && test -f $@

# The flow's environment in its variant eco, whose results start empty.
ECO_RESULTS := $(abspath $(TOP_FLOW_WORK))/results/ihp-sg13g2/nse_top/eco
ECO_REPORTS := $(abspath $(TOP_FLOW_WORK))/reports/ihp-sg13g2/nse_top/eco
ECO_MAKE = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(TOP_MAKE))
eco_script = env SIGNOFF_MODE=func ECO_BASE_DB=$(ECO_BASE_DB) ECO_PATCH_TCL=$(abspath $(3)) $(1) \
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/nse_top/eco.tcl) RUN_LOG_NAME_STEM=$(2) > $(ECO_WORK)/$(2).log 2>&1 \
	|| { tail -40 $(ECO_WORK)/$(2).log; exit 1; }

# PATCH
# The cones to add and the routed gates to remove, as calls of the edit
# commands in flow/nse_top/eco.tcl. Each round applies the patch to the
# routed connectivity, with no placement, and proves it equal to the new
# netlist. A point that differs was matched by a signature that random values
# could not tell apart, so the next round rebuilds it by structure alone.
ECO_GROUPS := flow/nse_top/eco_groups.toml
ECO_CONNECT := $(ECO_WORK)/connect
ECO_ROUNDS ?= 6

$(ECO_PATCH_WORK)/patch.tcl: $(ECO_DIFF)/report.json scripts/eco_patch.py $(ECO_GROUPS) flow/nse_top/eco.tcl
	rm -f $(ECO_PATCH_WORK)/strict_*.json $@
	strict=""; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		$(PYTHON) scripts/eco_patch.py --old $(ECO_PATCH_WORK)/old.txt --new $(ECO_PATCH_WORK)/new.txt \
			--liberty $(STDCELL_SLOW_LIB) --settings $(ECO_GROUPS) --differences $(ECO_DIFF)/report.json \
			--strict $$strict --tcl $@.round --summary $(ECO_PATCH_WORK)/summary.txt \
			--chains $(ECO_PATCH_WORK)/chains.txt || exit 1; \
		mkdir -p $(ECO_CONNECT); \
		$(call eco_script,ECO_NETLIST_ONLY=$(abspath $(ECO_CONNECT))/patched.v,eco_connect,$@.round); \
		grep '^ECO' $(ECO_WORK)/eco_connect.log; \
		$(call eco_equivalence,$(ECO_CONNECT)/check,$(ECO_PATCH_WORK)/new_noscan.v,$(ECO_CONNECT)/patched.v); \
		if grep -q '^exit 0' $(ECO_CONNECT)/check/run.log; then \
			echo "eco patch: round $$round proved equal"; mv $@.round $@; exit 0; \
		fi; \
		$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])).get("diagnosis") or {}; \
			sys.exit(0 if d.get("failing") and not d.get("undecided") and not d.get("open") else 1)' \
			$(ECO_CONNECT)/check/report.json || { echo "eco patch: round $$round left points undecided"; exit 1; }; \
		cp $(ECO_CONNECT)/check/report.json $(ECO_PATCH_WORK)/strict_$$round.json; \
		strict="$$strict $(ECO_PATCH_WORK)/strict_$$round.json"; \
	done; \
	echo "eco patch: not equal after $(ECO_ROUNDS) rounds"; exit 1

eco-patch: $(ECO_PATCH_WORK)/patch.tcl

# ECO ROUND
# The patch on the routed database, legalization of the added cells, repair
# of the ECO's own cells and nets, incremental global and detailed routing,
# antenna repair and fill (flow/nse_top/eco.tcl).
ECO_FINAL := $(ECO_WORK)/final

eco-route: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_PATCH_WORK)/patch.tcl flow/nse_top/eco.tcl
	mkdir -p $(ECO_RESULTS)
	$(STEP_START); \
	$(call eco_script,,eco_route,$(ECO_PATCH_WORK)/patch.tcl); \
	grep -h '^ECO\|^worst slack\|^tns\|Number of violations\|ANT-0002' $(ECO_WORK)/eco_route.log | tail -20; \
	$(STEP_END)

# FINAL
# The stock final stages in the variant eco, then the final DEF, netlist and
# GDS beside release 1.0's.
eco-final: $(ECO_FINAL)/nse_top.gds

$(ECO_FINAL)/nse_top.gds: $(ECO_RESULTS)/5_route.odb
	$(STEP_START); \
	env SIGNOFF_MODE=func $(ECO_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
		> $(ECO_WORK)/final.log 2>&1 || { tail -40 $(ECO_WORK)/final.log; exit 1; }; \
	$(STEP_END)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/nse_top.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/nse_top.v
	cp $(ECO_RESULTS)/6_final.gds $@

.PHONY: eco-patch eco-route eco-final

# VIEWS
# LEF and a Liberty timing model a corner of the ECO top, each corner in a
# session of its own, as top-views writes release 1.0's. views-eco then
# fills build/handoff/release_1.1/nse_top as views-top fills release 1.0's
# folder.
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
	$(SELF_MAKE) views-top HANDOFF_DIR=$(BUILD_DIR)/handoff/release_1.1 TOP_FINAL=$(abspath $(ECO_FINAL)) \
		TOP_VIEWS=$(abspath $(ECO_VIEWS))

.PHONY: eco-views views-eco
