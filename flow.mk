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

.PHONY: synth floorplan place scan scan-sim four-state check-flow check-floorplan early flow-clean

$(FLOW_BUILD)/setup.mk: flow/setup.tcl $(wildcard design.json)
	tclsh flow/setup.tcl . $(FLOW_BUILD)

$(FLOW_BUILD)/glenboro_tex.sdc: constraints/flow.sdc constraints/glenboro_tex.sdc
	mkdir -p $(FLOW_BUILD)
	cat $^ > $@

synth: $(FLOW_BUILD)/setup.mk $(FLOW_BUILD)/glenboro_tex.sdc
	$(ORFS) synth

# ORFS does not rebuild a stage when its settings or hooks change, so any
# change there drops the floorplan and placement results.
$(FLOW_BUILD)/floorplan.stamp: flow/config.mk $(wildcard flow/*.tcl)
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(SCAN_CHAINS)
	touch $@

floorplan: synth $(FLOW_BUILD)/floorplan.stamp
	$(ORFS) floorplan

# The chains are stitched in the placement step that resizes (PRE_RESIZE_TCL),
# so a missing chain description reruns that step.
SCAN_CHAINS := $(FLOW_RESULTS)/scan_chains.json

place: floorplan
	test -f $(SCAN_CHAINS) || rm -f $(FLOW_RESULTS)/3_4_place_resized.odb
	$(ORFS) place
	$(MAKE) --no-print-directory check-flow

scan: place
	test -f $(SCAN_CHAINS)
	grep -h '^scan_stitch: [0-9c]' $(FLOW_BUILD)/logs/asap7/glenboro_tex/base/3_4_place_resized.log

SCAN_SIM_ODB ?= $(FLOW_RESULTS)/3_place.odb

scan-sim: scan
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --odb $(SCAN_SIM_ODB) --work $(FLOW_BUILD)/scan_shift

# FOUR_STATE_PATCH applies a patch to a copy of the RTL first
four-state:
	python3 scripts/four_state.py --work $(FLOW_BUILD)/four_state $(if $(FOUR_STATE_PATCH),--patch $(FOUR_STATE_PATCH))

$(FLOW_RESULTS)/vars.tcl: $(FLOW_BUILD)/setup.mk flow/config.mk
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
