# hand-off views
# Each corner and mode is written in a session of its own, the functional
# mode first since it extracts the corner's SPEF. VIEW_OUT, VIEW_ODB,
# VIEW_GDS, VIEW_CHAINS and VIEW_VARS may name another database. Everything
# in VIEW_OUT is handed over, so the model sessions' constraints and the logs
# go to VIEW_WORK.
VIEW_OUT ?= $(CURDIR)/build/views
VIEW_WORK ?= $(CURDIR)/build/views_work
VIEW_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEW_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEW_CHAINS ?= $(FLOW_RESULTS)/scan_chains.json
VIEW_VARS ?= $(FLOW_RESULTS)/vars.tcl
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift capture

# The die's lower-left corner sits this far west and south of a VDD bump
# centre, as flow/power.tcl lays the straps.
BUMP_PHASE := 20.424 11.160

.PHONY: views-write views-sdc views-readback

views-write:
	mkdir -p $(VIEW_OUT) $(VIEW_WORK)
	rm -f $(VIEW_OUT)/glenboro_tex_model_*.sdc $(VIEW_OUT)/views_*.log
	for mode in $(VIEW_MODES); do grep -hv '^set_driving_cell' constraints/$$mode.sdc constraints/glenboro_tex.sdc > $(VIEW_WORK)/glenboro_tex_model_$$mode.sdc; done
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  FLOW_VARS=$(VIEW_VARS) VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEWS=$(VIEW_OUT) VIEW_ODB=$(VIEW_ODB) BUMP_PHASE="$(BUMP_PHASE)" \
	  VIEW_SDC=$(VIEW_WORK)/glenboro_tex_model_$$mode.sdc \
	  $(OPENROAD_CHECK) flow/views.tcl > $(VIEW_WORK)/views_$${corner}_$$mode.log 2>&1 || { tail -20 $(VIEW_WORK)/views_$${corner}_$$mode.log; exit 1; }; \
	done; done
	$(MAKE) --no-print-directory views-sdc
	cp $(VIEW_GDS) $(VIEW_OUT)/glenboro_tex.gds
	cp $(VIEW_CHAINS) $(VIEW_OUT)/glenboro_tex_scan_chains.json

# The hand-off constraints name each clock's reference register as the
# sign-off's helper finds it on the final database and its SPEF, so that the
# chip team's tools read them without the helper.
views-sdc:
	mkdir -p $(VIEW_WORK)
	for mode in func shift capture bist; do \
	  FLOW_VARS=$(VIEW_VARS) VIEW_MODE=$$mode VIEWS=$(VIEW_OUT) VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_OUT)/glenboro_tex_slow.spef \
	  $(OPENROAD_CHECK) flow/handoff_sdc.tcl > $(VIEW_WORK)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(VIEW_WORK)/handoff_sdc_$$mode.log; exit 1; }; \
	  grep '^handoff_sdc:' $(VIEW_WORK)/handoff_sdc_$$mode.log; \
	done

# the views read back as the chip team reads them, each corner in a session
# of its own
READBACK_VIEWS ?= $(CURDIR)/build/views
READBACK_WORK ?= $(CURDIR)/build/views_readback

views-readback:
	mkdir -p $(READBACK_WORK)
	@failed=0; \
	for corner in slow typical fast; do \
	  READBACK_VIEWS=$(READBACK_VIEWS) READBACK_WORK=$(READBACK_WORK) READBACK_CORNER=$$corner BUMP_PHASE="$(BUMP_PHASE)" \
	  $(OPENROAD_CHECK) scripts/views_readback.tcl > $(READBACK_WORK)/$$corner.log 2>&1 || failed=$$((failed + 1)); \
	  grep -E '^(views_readback|Error)' $(READBACK_WORK)/$$corner.log; \
	done; \
	echo "views_readback: $$((3 - failed)) corners passed, $$failed failed"; \
	test $$failed -eq 0
