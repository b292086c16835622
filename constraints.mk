# test-mode constraints

# proof that the shift exceptions match only registers whose capture no chain
# shifts out, from the final netlist and the chain description
SHIFT_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SHIFT_CHAINS ?= $(FLOW_RESULTS)/scan_chains.json
SHIFT_LIBERTY := $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(wildcard $(FLOW_BUILD)/macros/*.lib)

.PHONY: check-shift-exceptions

check-shift-exceptions:
	python3 scripts/check_shift_exceptions.py --sdc constraints/shift.sdc --chains $(SHIFT_CHAINS) \
	  --netlist $(SHIFT_NETLIST) --liberty $(SHIFT_LIBERTY)
