FLOW_DIR := $(CURDIR)/flow
FLOW_BUILD := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/glenboro_tex/base
FLOW_THREADS := 8

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# to it. DFFHQx4 has no scan twin, so the flops map to DFFHQN and become SDFH.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

OPENROAD_CHECK := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: synth floorplan place cts grt route eco finish scan scan-sim scan-sim-final check-final views layout-report picture four-state check-flow check-floorplan early flow-clean

$(FLOW_BUILD)/setup.mk: flow/setup.tcl $(wildcard design.json)
	tclsh flow/setup.tcl . $(FLOW_BUILD)

$(FLOW_BUILD)/glenboro_tex.sdc: constraints/flow.sdc constraints/glenboro_tex.sdc
	mkdir -p $(FLOW_BUILD)
	cat $^ > $@

# A stage runs again only when the content of its inputs, or the key of the
# stage before it, changes. The key is written once the stage has passed.
define run_stage
	@key=$$(cat $(2) $(if $(3),$(FLOW_BUILD)/$(3).key) | sha256sum | cut -c1-16); \
	if [ -f $(FLOW_RESULTS)/$(4) ] && [ "$$key" = "$$(cat $(FLOW_BUILD)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $(FLOW_BUILD)/$(1).key; \
	  echo "$(1): running"; \
	  $(5) && echo "$$key" > $(FLOW_BUILD)/$(1).key; \
	fi
endef

SYNTH_INPUTS := $(wildcard rtl/*.sv) flow/setup.tcl flow/config.mk flow/synth.mk $(wildcard flow/synth*.tcl) $(FLOW_BUILD)/glenboro_tex.sdc $(FLOW_BUILD)/setup.mk
FLOORPLAN_INPUTS := flow/floorplan.mk flow/pins.tcl flow/macros.tcl flow/power.tcl flow/scan_replace.tcl
PLACE_INPUTS := flow/place.mk flow/place_report.tcl flow/scan_stitch.tcl flow/detail_place.tcl
CTS_INPUTS := flow/cts.mk flow/cts_prepare.tcl flow/cts_finish.tcl
ROUTE_INPUTS := flow/route.mk flow/grt_flops.tcl
ECO_INPUTS := flow/eco.tcl $(FLOW_BUILD)/glenboro_tex.sdc
FINISH_INPUTS := flow/finish.mk flow/finish.tcl

synth: $(FLOW_BUILD)/setup.mk $(FLOW_BUILD)/glenboro_tex.sdc
	$(call run_stage,synth,$(SYNTH_INPUTS),,1_synth.odb,rm -f $(FLOW_RESULTS)/1_* && $(ORFS) synth)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),synth,2_floorplan.odb,$(ORFS) do-floorplan)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),floorplan,3_place.odb,$(ORFS) do-place)
	$(MAKE) --no-print-directory check-flow

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),place,4_cts.odb,$(ORFS) do-cts)

grt: cts
	$(call run_stage,grt,$(ROUTE_INPUTS),cts,5_1_grt.odb,$(ORFS) do-grt)

route: grt
	$(call run_stage,route,$(ROUTE_INPUTS),grt,5_route.odb,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

finish: eco
	$(call run_stage,finish,$(FINISH_INPUTS),eco,6_final.gds,$(ORFS) do-finish do-gds)

# The repair after routing (flow/eco.tcl) starts from the router's own
# 5_3_fillcell.odb and mends the last hold misses by threshold flavor alone,
# which keeps every wire. Its result replaces 5_route.odb, which finish reads.
eco: route
	$(call run_stage,eco,$(ECO_INPUTS),route,5_4_eco.odb,$(ECO_COMMAND))

# A failed repair says so and leaves the router's database, copied to
# 5_4_eco.odb, for finish. The stage then counts as run, since every later
# target that needs finish would otherwise start it again; it runs again
# when its inputs change.
ECO_COMMAND = cp $(FLOW_BUILD)/glenboro_tex.sdc $(FLOW_RESULTS)/5_4_eco.sdc && \
	if $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco; then \
	  cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb && \
	  cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc; \
	else \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_eco.odb; \
	  echo "eco: FAILED, finish reads the routed database without the repair"; \
	fi

# The chains are stitched in the placement step that resizes (PRE_RESIZE_TCL).
SCAN_CHAINS := $(FLOW_RESULTS)/scan_chains.json

scan: place
	test -f $(SCAN_CHAINS)
	grep -h '^scan_stitch: [0-9c]' $(FLOW_BUILD)/logs/asap7/glenboro_tex/base/3_4_place_resized.log

SCAN_SIM_ODB ?= $(FLOW_RESULTS)/3_place.odb

scan-sim: scan
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --odb $(SCAN_SIM_ODB) --work $(FLOW_BUILD)/scan_shift

scan-sim-final: finish
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_ODB=$(FLOW_RESULTS)/6_final.odb

# the project's layout figures; CHECK_FINAL_ODB and the SPEFs may name others
LAYOUT_REPORT_ODB ?= $(FLOW_RESULTS)/6_final.odb

layout-report: $(FLOW_RESULTS)/vars.tcl
	FLOW_VARS=$(FLOW_RESULTS)/vars.tcl CHECK_ODB=$(LAYOUT_REPORT_ODB) CHECK_SDC=$(basename $(LAYOUT_REPORT_ODB)).sdc \
	SCAN_CHAINS=$(SCAN_CHAINS) REPORT=$(FLOW_BUILD)/reports/asap7/glenboro_tex/base/layout_report.txt \
	$(if $(SLOW_SPEF),SLOW_SPEF=$(SLOW_SPEF)) $(if $(FAST_SPEF),FAST_SPEF=$(FAST_SPEF)) $(if $(DAMAGE),DAMAGE=$(DAMAGE)) \
	$(OPENROAD_CHECK) scripts/layout_report.tcl

check-final: views
	$(MAKE) --no-print-directory layout-report SLOW_SPEF=$(VIEWS)/glenboro_tex_slow.spef FAST_SPEF=$(VIEWS)/glenboro_tex_fast.spef

# hand-off views: GDS, LEF, netlist, SPEF and timing model at each corner, the
# constraints of each mode and the scan chain description
VIEWS := $(CURDIR)/build/views

views: finish $(FLOW_RESULTS)/vars.tcl
	$(MAKE) --no-print-directory views-write

# the picture of the final layout in the README: placed cells, macros, the
# M9 mesh and the bumps
picture: finish $(FLOW_RESULTS)/vars.tcl
	lefs=$$(echo 'source $(FLOW_RESULTS)/vars.tcl; puts "$$env(TECH_LEF) $$env(SC_LEF) $$env(ADDITIONAL_LEFS)"' | tclsh); \
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_RESULTS)/6_final.def doc/layout.png $$lefs > $(FLOW_BUILD)/picture.log 2>&1

# FOUR_STATE_PATCH applies a patch to a copy of the RTL first
four-state:
	python3 scripts/four_state.py --work $(FLOW_BUILD)/four_state $(if $(FOUR_STATE_PATCH),--patch $(FOUR_STATE_PATCH))

$(FLOW_RESULTS)/vars.tcl: $(FLOW_BUILD)/setup.mk $(wildcard flow/*.mk)
	$(ORFS) vars >/dev/null
	cp $(FLOW_BUILD)/objects/asap7/glenboro_tex/base/vars.tcl $@

FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
FLOW_CHECK_SDC ?= $(FLOW_BUILD)/glenboro_tex.sdc

check-flow: $(FLOW_RESULTS)/vars.tcl $(FLOW_BUILD)/glenboro_tex.sdc
	FLOW_VARS=$(FLOW_RESULTS)/vars.tcl CHECK_ODB=$(FLOW_CHECK_ODB) CHECK_SDC=$(FLOW_CHECK_SDC) \
	$(OPENROAD_CHECK) scripts/check_flow.tcl

check-floorplan: $(FLOW_RESULTS)/vars.tcl
	FLOW_VARS=$(FLOW_RESULTS)/vars.tcl CHECK_ODB=$(FLOW_CHECK_ODB) \
	$(OPENROAD_CHECK) scripts/check_floorplan.tcl

early: place
	signoff run signoff/glenboro_tex.toml -j $(FLOW_THREADS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/glenboro_tex.early

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports

# hand-off views read back, and the checks of the test-mode constraints
include handoff.mk
include constraints.mk
