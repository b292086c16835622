# functional ECO bist_backgrounds on the routed database of the release
# The release's RTL, bench and scripts stay as they are. The change is the
# patches in eco/bist_backgrounds, applied to a copy of the sources, and the
# copy is synthesized and brought into the released layout cell by cell.
ECO := bist_backgrounds
ECO_BUILD := $(CURDIR)/build/eco/$(ECO)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/glenboro_tex/base
ECO_CONFIG := signoff/glenboro_tex_$(ECO).toml
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_PREFIX := eco_bb

ECO_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(ECO_FLOW) \
	FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(ECO_FLOW) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

ECO_LIBERTY := $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

.PHONY: eco-source eco-function eco-synth eco-import eco-place eco-route eco-merge eco-slew eco-repair eco-finish eco-views eco-signoff

# the patched copy; its design.json names the copy's files from the
# project's root, as the sign-off reads them
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb models design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	sed -i 's|`include "models/|`include "build/eco/$(ECO)/source/models/|' $(ECO_SOURCE)/models/*.sv
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); prefix = "build/eco/$(ECO)/source/"; \
	  design["files"] = [prefix + path for path in design["files"]]; \
	  design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCE)/design.json $(ECO_BUILD)/design.json

eco-function: eco-source
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

# synthesis of the patched copy with the release's script
ECO_SYNTH_INPUTS = $(wildcard $(ECO_SOURCE)/rtl/*.sv) flow/setup.tcl flow/config.mk flow/synth.mk $(wildcard flow/synth*.tcl) $(FLOW_BUILD)/glenboro_tex.sdc

eco-synth: eco-source $(FLOW_BUILD)/glenboro_tex.sdc
	mkdir -p $(ECO_FLOW)
	tclsh flow/setup.tcl $(ECO_SOURCE) $(ECO_FLOW)
	cp $(FLOW_BUILD)/glenboro_tex.sdc $(ECO_FLOW)/glenboro_tex.sdc
	@key=$$(cat $(ECO_SYNTH_INPUTS) | sha256sum | cut -c1-16); \
	if [ -f $(ECO_RESULTS)/1_2_yosys.v ] && [ "$$key" = "$$(cat $(ECO_FLOW)/synth.key 2>/dev/null)" ]; then \
	  echo "eco-synth: inputs unchanged, 1_2_yosys.v kept"; \
	else \
	  rm -f $(ECO_FLOW)/synth.key $(ECO_RESULTS)/1_*; \
	  $(ECO_ORFS) synth && echo "$$key" > $(ECO_FLOW)/synth.key; \
	fi
	@grep -h "Chip area" $(ECO_FLOW)/reports/asap7/glenboro_tex/base/synth_stat.txt $(FLOW_BUILD)/reports/asap7/glenboro_tex/base/synth_stat.txt || true

# Each step below keeps its database in the ECO's results and runs again when
# the content of its inputs or of the step before it changes.
define eco_stage
	@key=$$(cat $(2) $(if $(3),$(ECO_FLOW)/$(3).key) | sha256sum | cut -c1-16); \
	if [ -f $(ECO_RESULTS)/$(4) ] && [ "$$key" = "$$(cat $(ECO_FLOW)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $(ECO_FLOW)/$(1).key; \
	  echo "$(1): running"; \
	  $(5) && echo "$$key" > $(ECO_FLOW)/$(1).key; \
	fi
endef

ECO_IMPORT_INPUTS = flow/eco_plan.py flow/eco_import.py $(ECO_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v $(SCAN_CHAINS)

ECO_IMPORT = mkdir -p $(ECO_RESULTS) $(ECO_FLOW)/reports $(ECO_FLOW)/logs && \
	python3 flow/eco_plan.py --old $(FLOW_RESULTS)/1_2_yosys.v --new $(ECO_RESULTS)/1_2_yosys.v \
	  --libs $(ECO_LIBERTY) --macro-libs $(wildcard $(FLOW_BUILD)/macros/*.lib) \
	  --layout-netlist $(FLOW_RESULTS)/6_final.v \
	  --out $(ECO_RESULTS)/eco_plan.json --work $(ECO_FLOW)/plan > $(ECO_FLOW)/logs/eco_1_plan.log 2>&1 && \
	grep -v "^eco_plan: changed" $(ECO_FLOW)/logs/eco_1_plan.log && \
	openroad -python -no_splash -exit flow/eco_import.py $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_plan.json \
	  $(SCAN_CHAINS) $(ECO_PREFIX) $(ECO_RESULTS)/eco_1_import.odb $(ECO_RESULTS)/scan_chains.json \
	  $(ECO_RESULTS)/eco_import.json > $(ECO_FLOW)/logs/eco_1_import.log 2>&1; \
	status=$$?; grep "^eco_import" $(ECO_FLOW)/logs/eco_1_import.log | grep -v " on chain "; test $$status -eq 0 && \
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_1_import.sdc

eco-import: eco-synth finish
	$(call eco_stage,eco_import,$(ECO_IMPORT_INPUTS),,eco_1_import.odb,$(ECO_IMPORT))

ECO_PLACE = $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_place.tcl RUN_LOG_NAME_STEM=eco_2_place ECO_ADDED=$(ECO_RESULTS)/eco_import.added && \
	openroad -python -no_splash -exit flow/eco_release.py $(ECO_RESULTS)/eco_2_place.odb $(ECO_RESULTS)/eco_import.added \
	  $(ECO_RESULTS)/eco_2_release.odb $(ECO_RESULTS)/eco_import.nets > $(ECO_FLOW)/logs/eco_2_release.log 2>&1; \
	status=$$?; grep "^eco" $(ECO_FLOW)/logs/eco_2_release.log; test $$status -eq 0 && \
	cp $(ECO_RESULTS)/eco_2_place.sdc $(ECO_RESULTS)/eco_2_release.sdc

eco-place: eco-import
	$(call eco_stage,eco_place,flow/eco_place.tcl flow/eco_release.py,eco_import,eco_2_release.odb,$(ECO_PLACE))

# The wired nets are held as special wiring in a scratch design read from
# DEF, where the router cannot move them. The nets that it routes there are
# spliced back into the ECO's DEF, which is read into the routed database
# with the platform's layer resistances, as every flow session sets them.
ECO_ROUTE = $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_def.tcl RUN_LOG_NAME_STEM=eco_3_def ECO_DEF_ODB=eco_2_release > /dev/null && \
	openroad -python -no_splash -exit flow/eco_hold.py $(ECO_RESULTS)/eco_2_release.odb $(ECO_RESULTS)/eco_2_release.def \
	  $(ECO_RESULTS)/eco_3_held.odb $(ECO_RESULTS)/eco_3_routed.nets > $(ECO_FLOW)/logs/eco_3_hold.log 2>&1 && \
	grep "^eco" $(ECO_FLOW)/logs/eco_3_hold.log && \
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_def.tcl RUN_LOG_NAME_STEM=eco_3_def ECO_DEF_ODB=eco_3_held > /dev/null && \
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_scratch_route.tcl RUN_LOG_NAME_STEM=eco_3_route \
	  ECO_HELD=eco_3_held ECO_ROUTED=eco_3_routed ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)

eco-route: eco-place
	$(call eco_stage,eco_route,flow/eco_hold.py flow/eco_def.tcl flow/eco_scratch_route.tcl,eco_place,eco_3_routed.def,$(ECO_ROUTE))

# Passes of the router on the scratch design; violations that remain are
# next to held wiring that it cannot move.
ECO_ROUTE_ITERATIONS := 16
ECO_ROUNDS := 2 3 4

# Rounds after a scratch route: where the router left violations beside held
# wiring, the nets that its report names (held or new) lose their wires in
# the merged database $(1) and are routed again with every other net held, in
# up to three further rounds ($(3)N); the last must end clean. $(2) is the
# first route's stem.
define eco_rounds
	last=$(2); \
	for round in $(ECO_ROUNDS); do \
	  [ "$$(cat $(ECO_RESULTS)/$$last.violations)" = 0 ] && break; \
	  stem=$(3)$$round; \
	  echo "eco: round $$round after $$(cat $(ECO_RESULTS)/$$last.violations) violations"; \
	  openroad -python -no_splash -exit flow/eco_drc_release.py $(ECO_RESULTS)/$(1).odb \
	    $(ECO_FLOW)/reports/asap7/glenboro_tex/base/$${last}_drc.rpt $(ECO_RESULTS)/$$stem.odb > $(ECO_FLOW)/logs/$$stem.log 2>&1 && \
	  grep "^eco" $(ECO_FLOW)/logs/$$stem.log && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_def.tcl RUN_LOG_NAME_STEM=$${stem}_def ECO_DEF_ODB=$$stem > /dev/null && \
	  openroad -python -no_splash -exit flow/eco_hold.py $(ECO_RESULTS)/$$stem.odb $(ECO_RESULTS)/$$stem.def \
	    $(ECO_RESULTS)/$${stem}_held.odb $(ECO_RESULTS)/$${stem}_routed.nets > $(ECO_FLOW)/logs/$${stem}_hold.log 2>&1 && \
	  grep "^eco" $(ECO_FLOW)/logs/$${stem}_hold.log && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_def.tcl RUN_LOG_NAME_STEM=$${stem}_def ECO_DEF_ODB=$${stem}_held > /dev/null && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_scratch_route.tcl RUN_LOG_NAME_STEM=$${stem}_route \
	    ECO_HELD=$${stem}_held ECO_ROUTED=$${stem}_routed ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) && \
	  python3 flow/eco_splice.py $(ECO_RESULTS)/$$stem.def $(ECO_RESULTS)/$${stem}_routed.def \
	    $(ECO_RESULTS)/$${stem}_routed.nets $(ECO_RESULTS)/$${stem}_spliced.def && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route_merge.tcl RUN_LOG_NAME_STEM=$${stem}_merge \
	    ECO_SPLICED=$${stem}_spliced ECO_MERGED=$(1) || exit 1; \
	  last=$${stem}_routed; \
	done; \
	violations=$$(cat $(ECO_RESULTS)/$$last.violations); \
	echo "eco: routing ends with $$violations violations"; \
	test "$$violations" = 0
endef

ECO_ROUND_SCRIPTS := flow/eco_splice.py flow/eco_route_merge.tcl flow/eco_drc_release.py flow/eco_hold.py flow/eco_def.tcl flow/eco_scratch_route.tcl

# The routed nets are spliced into the ECO's database, and rounds follow
# where violations remain.
ECO_MERGE = python3 flow/eco_splice.py $(ECO_RESULTS)/eco_2_release.def $(ECO_RESULTS)/eco_3_routed.def \
	  $(ECO_RESULTS)/eco_3_routed.nets $(ECO_RESULTS)/eco_3_spliced.def && \
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route_merge.tcl RUN_LOG_NAME_STEM=eco_3_merge \
	  ECO_SPLICED=eco_3_spliced ECO_MERGED=eco_3_route && \
	{ $(call eco_rounds,eco_3_route,eco_3_routed,eco_3_round); } && \
	cp $(FLOW_BUILD)/glenboro_tex.sdc $(ECO_RESULTS)/eco_3_route.sdc

eco-merge: eco-route
	$(call eco_stage,eco_merge,$(ECO_ROUND_SCRIPTS),eco_route,eco_3_route.odb,$(ECO_MERGE))

# Slew by sizing and buffering on the routed ECO (flow/eco_slew.tcl); the
# nets on the changed cells and those whose wires cross them are routed again
# as above, with guides from that session's global route. With nothing to
# repair the routed database passes through.
ECO_SLEW = $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_slew.tcl RUN_LOG_NAME_STEM=eco_5_slew && \
	if [ ! -s $(ECO_RESULTS)/eco_5_slew.added ] || [ "$$(wc -w < $(ECO_RESULTS)/eco_5_slew.added)" = 0 ]; then \
	  cp $(ECO_RESULTS)/eco_3_route.odb $(ECO_RESULTS)/eco_5_route.odb; \
	else \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_def.tcl RUN_LOG_NAME_STEM=eco_5_def ECO_DEF_ODB=eco_5_slew > /dev/null && \
	  openroad -python -no_splash -exit flow/eco_hold.py $(ECO_RESULTS)/eco_5_slew.odb $(ECO_RESULTS)/eco_5_slew.def \
	    $(ECO_RESULTS)/eco_5_held.odb $(ECO_RESULTS)/eco_5_routed.nets > $(ECO_FLOW)/logs/eco_5_hold.log 2>&1 && \
	  grep "^eco" $(ECO_FLOW)/logs/eco_5_hold.log && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_def.tcl RUN_LOG_NAME_STEM=eco_5_def ECO_DEF_ODB=eco_5_held > /dev/null && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_scratch_route.tcl RUN_LOG_NAME_STEM=eco_5_route \
	    ECO_HELD=eco_5_held ECO_ROUTED=eco_5_routed ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) && \
	  python3 flow/eco_splice.py $(ECO_RESULTS)/eco_5_slew.def $(ECO_RESULTS)/eco_5_routed.def \
	    $(ECO_RESULTS)/eco_5_routed.nets $(ECO_RESULTS)/eco_5_spliced.def && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route_merge.tcl RUN_LOG_NAME_STEM=eco_5_merge \
	    ECO_SPLICED=eco_5_spliced ECO_MERGED=eco_5_route && \
	  { $(call eco_rounds,eco_5_route,eco_5_routed,eco_5_round); }; \
	fi && cp $(FLOW_BUILD)/glenboro_tex.sdc $(ECO_RESULTS)/eco_5_route.sdc

eco-slew: eco-merge
	$(call eco_stage,eco_slew,flow/eco_slew.tcl $(ECO_ROUND_SCRIPTS),eco_merge,eco_5_route.odb,$(ECO_SLEW))

# setup and slew of the routed ECO by threshold flavor (flow/eco_timing.tcl),
# then the release's post-route repair of hold (flow/eco.tcl) with the
# constraints that it reads in the release flow
ECO_REPAIR = $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_timing.tcl RUN_LOG_NAME_STEM=eco_4_timing && \
	cp $(ECO_RESULTS)/eco_4_timing.odb $(ECO_RESULTS)/5_3_fillcell.odb && \
	cp $(FLOW_BUILD)/glenboro_tex.sdc $(ECO_RESULTS)/5_4_eco.sdc && \
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb && \
	cp $(ECO_RESULTS)/5_4_eco.sdc $(ECO_RESULTS)/5_route.sdc

eco-repair: eco-slew
	$(call eco_stage,eco_repair,flow/eco_timing.tcl flow/eco.tcl $(FLOW_BUILD)/glenboro_tex.sdc,eco_slew,5_route.odb,$(ECO_REPAIR))

eco-finish: eco-repair
	$(call eco_stage,eco_finish,$(FINISH_INPUTS),eco_repair,6_final.gds,$(ECO_ORFS) do-finish do-gds)

# the ECO's hand-off views, read back as the release's are
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_FLAGS := VIEW_OUT=$(ECO_VIEWS) VIEW_WORK=$(ECO_BUILD)/views_work VIEW_ODB=$(ECO_RESULTS)/6_final.odb \
	VIEW_GDS=$(ECO_RESULTS)/6_final.gds VIEW_CHAINS=$(ECO_RESULTS)/scan_chains.json VIEW_VARS=$(FLOW_RESULTS)/vars.tcl

eco-views: eco-finish $(FLOW_RESULTS)/vars.tcl
	$(MAKE) --no-print-directory views-write $(ECO_VIEW_FLAGS)

eco-views-readback:
	$(MAKE) --no-print-directory views-readback READBACK_VIEWS=$(ECO_VIEWS) READBACK_WORK=$(ECO_BUILD)/views_readback

# the top keeps the release's placement only if the abstract's outline and
# pins are the release's (both views built before)
eco-lef-compare:
	python3 scripts/lef_compare.py $(VIEWS)/glenboro_tex.lef $(ECO_VIEWS)/glenboro_tex.lef

eco-check-final: eco-views
	FLOW_VARS=$(FLOW_RESULTS)/vars.tcl CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_SDC=$(ECO_RESULTS)/6_final.sdc \
	SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.json REPORT=$(ECO_FLOW)/reports/layout_report.txt \
	SLOW_SPEF=$(ECO_VIEWS)/glenboro_tex_slow.spef FAST_SPEF=$(ECO_VIEWS)/glenboro_tex_fast.spef \
	$(OPENROAD_CHECK) scripts/layout_report.tcl

eco-check-shift-exceptions: eco-finish
	$(MAKE) --no-print-directory check-shift-exceptions SHIFT_NETLIST=$(ECO_RESULTS)/6_final.v SHIFT_CHAINS=$(ECO_RESULTS)/scan_chains.json

eco-scan-sim-final: eco-finish
	python3 scripts/scan_shift.py --chains $(ECO_RESULTS)/scan_chains.json --odb $(ECO_RESULTS)/6_final.odb --work $(ECO_BUILD)/scan_shift

eco-four-state:
	python3 scripts/four_state.py --work $(ECO_BUILD)/four_state --design $(ECO_BUILD)/design.json

# the whole BIST fault campaign on the patched copy (made by eco-source)
eco-bist-faults:
	$(MAKE) --no-print-directory bist-faults BIST_FAULTS_BUILD=$(ECO_BUILD)/bist_faults BIST_FAULTS_DESIGN=$(ECO_BUILD)/design.json BIST_FAULTS_MODELS=build/eco/$(ECO)/source/models BIST_FAULTS_PARTS=$(SIGNOFF_THREADS)

# the ECO's own checks and its sign-off, after the release's
eco-signoff: eco-finish
	@passed=0; failed=0; \
	for target in eco-frozen eco-check-final eco-views-readback eco-lef-compare eco-check-shift-exceptions eco-scan-sim-final eco-four-state eco-bist-faults; do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "eco-signoff: $$target failed"; fi; \
	done; \
	if signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "eco-signoff: signoff run failed"; fi; \
	echo "eco-signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The frozen table names what the ECO plans to add and remove and what its
# slew repair changes. The committed file must equal the one written from
# this run's reports.
ECO_FROZEN := signoff/glenboro_tex_$(ECO).frozen.toml

eco-frozen: eco-slew
	python3 flow/eco_frozen.py $(ECO_RESULTS)/eco_import.json $(ECO_PREFIX) $(ECO_BUILD)/frozen.toml $(ECO_RESULTS)/eco_5_slew.added
	diff -q $(ECO_FROZEN) $(ECO_BUILD)/frozen.toml
