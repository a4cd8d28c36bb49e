# updated technology of the kit update, and the ECO's own checks

FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= build/kit
KIT_THREADS ?= 3
# The frozen database is the one that make builds (RUN, build/flow by default), and
# the ECO's run is eco beside it (build/flow/eco), or NAME_eco for RUN=NAME.
FROZEN_RUN ?= $(RUN)
ECO_RUN ?= $(if $(FROZEN_RUN),$(FROZEN_RUN)_eco,eco)
FROZEN_RESULTS ?= build/flow/$(if $(FROZEN_RUN),$(FROZEN_RUN)/)results/asap7/kdtree_builder/base
ECO_RESULTS ?= build/flow/$(ECO_RUN)/results/asap7/kdtree_builder/base
FROZEN_ODB ?= $(FROZEN_RESULTS)/6_final.odb
FROZEN_NETLIST ?= $(FROZEN_RESULTS)/6_final.v
ECO_NETLIST ?= $(ECO_RESULTS)/6_final.v
ECO_LIMIT_PCT ?= 6

# The kit's via resistances, which sign-off also sets on the cut layers before extraction.
KIT_CUT_OHMS ?= V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

KIT_OPENROAD = openroad -exit -no_init -threads $(KIT_THREADS)
KIT_MARGIN = $(KIT_DIR)/margin

.PHONY: kit kit-eco kit-swap kit-checks kit-banned kit-count kit-margin

kit: $(KIT_DIR)/kit_swaps.tcl

$(KIT_DIR)/kit_swaps.tcl: scripts/kit_update.py scripts/banned_cells.py
	mkdir -p $(KIT_DIR)
	python3 scripts/kit_update.py $(FLOW_HOME)/platforms/asap7 $(KIT_DIR) 2>&1 | tee $(KIT_DIR)/kit_update.log

# the swaps alone on the frozen database, for a look before the routed repair
kit-swap: kit
	mkdir -p $(KIT_DIR)/swap
	ODB=$(FROZEN_ODB) KIT_DIR=$(KIT_DIR) SWAP_LOG=$(KIT_DIR)/swap/kit_swap.tsv \
		OUT_ODB=$(KIT_DIR)/swap/swapped.odb OUT_VERILOG=$(KIT_DIR)/swap/swapped.v \
		$(KIT_OPENROAD) flow/scripts/kit_swap.tcl 2>&1 | tee $(KIT_DIR)/swap/kit_swap.log

# the kit update's ECO: a copy of the frozen run's results, the swaps and the repair at
# the updated capacitance by the routed repair stage, which routes only the nets it
# touched, then fill and GDS as in the final stage. Data pins over the slew target on
# the extracted wires get buffers as in the frozen run's repair, and a round that leaves
# a miss (eco_state.py) is followed by another from its own result, up to REPAIR_ROUNDS
# rounds; a later round finds nothing left to swap, and each keeps its own swap log.
ECO_WORK = build/flow/$(ECO_RUN)
KIT_ECO_LOG = $(ECO_WORK)/logs/asap7/kdtree_builder/base/5_4_eco.log
KIT_ECO_REPORTS = $(ECO_WORK)/reports/asap7/kdtree_builder/base

kit-eco: kit
	test -s $(FROZEN_RESULTS)/5_route.odb -a -s $(FROZEN_RESULTS)/5_route.sdc
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)/results/asap7/kdtree_builder
	mkdir -p $(ECO_RESULTS)
# every result but the final stage's, which make signoff may be writing beside this
	for file in $(FROZEN_RESULTS)/*; do \
		case $${file##*/} in 6_*) ;; *) cp -a $$file $(ECO_RESULTS)/ || exit 1;; esac; \
	done
	for round in $$(seq 1 $(REPAIR_ROUNDS)); do \
		if [ $$round -gt 1 ]; then \
			status=0; python3 flow/scripts/eco_state.py $(KIT_ECO_LOG) || status=$$?; \
			if [ $$status -eq 0 ]; then break; fi; \
			if [ $$status -ne 1 ]; then exit 1; fi; \
		fi; \
		$(MAKE) --no-print-directory eco RUN=$(ECO_RUN) \
			ECO_ARGS="ECO_EDIT=$(CURDIR)/flow/scripts/kit_swap.tcl KIT_DIR=$(CURDIR)/$(KIT_DIR) \
			SWAP_LOG=$(CURDIR)/$(ECO_WORK)/kit_swap_round_$$round.tsv ECO_SET_RC=$(CURDIR)/$(KIT_DIR)/setRC.tcl \
			RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns.rules \
			ECO_INSERT=$(CURDIR)/flow/scripts/slew_leaves_edit.tcl SLEW_TARGET_PS=$(SLEW_TARGET_PS)"; \
		mkdir -p $(ECO_WORK)/repair_round_$$round; \
		cp $(KIT_ECO_LOG) $(KIT_ECO_REPORTS)/5_4_eco_* $(ECO_WORK)/repair_round_$$round/; \
	done
	python3 flow/scripts/eco_state.py $(KIT_ECO_LOG) || true
	$(MAKE) --no-print-directory final RUN=$(ECO_RUN)

# own checks of the ECO database
kit-checks: kit-banned kit-count

kit-banned: kit
	python3 scripts/banned_cells.py check $(ECO_NETLIST) $(KIT_DIR)/cells.json

kit-count: kit
	python3 scripts/eco_count.py $(FROZEN_NETLIST) $(ECO_NETLIST) $(KIT_DIR)/cells.json $(ECO_LIMIT_PCT)

# frozen database extracted with the installed and the updated rules, then timed in
# func at SS and FF, one corner in each session
# The two extractions run side by side on one thread each, since extraction uses only one.
# The insertion delay is a figure here, so its own limit does not stop the target.
kit-margin: kit
	for rules in installed updated; do \
		mkdir -p $(KIT_MARGIN)/$$rules; \
		file=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules; \
		if [ $$rules = updated ]; then file=$(KIT_DIR)/rcx_patterns.rules; fi; \
		printf '%s\n' "read_db $(FROZEN_ODB)" \
			"dict for {layer ohms} {$(KIT_CUT_OHMS)} { [[ord::get_db_tech] findLayer \$$layer] setResistance \$$ohms }" \
			"define_process_corner -ext_model_index 0 X" \
			"extract_parasitics -ext_model_file $$file" \
			"write_spef $(KIT_MARGIN)/$$rules/extracted.spef" \
			| openroad -exit -no_init -threads 1 > $(KIT_MARGIN)/$$rules/extract.log 2>&1 & \
	done; wait
	for rules in installed updated; do \
		grep -q "RCX-0443" $(KIT_MARGIN)/$$rules/extract.log || { echo "extraction failed: $(KIT_MARGIN)/$$rules/extract.log"; exit 1; }; \
		ln -sf extracted.spef $(KIT_MARGIN)/$$rules/SS.spef; \
		ln -sf extracted.spef $(KIT_MARGIN)/$$rules/FF.spef; \
	done
	for rules in installed updated; do for corner in SS FF; do \
		printf '%s\n' "set check kit_margin" "source scripts/load_layout.tcl" \
			"puts \"kit_margin $$rules $$corner setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps\"" \
			"puts \"kit_margin $$rules $$corner hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps\"" \
			"puts \"kit_margin $$rules $$corner slew_violations [sta::max_slew_violation_count]\"" \
			"report_check_types -max_slew -violators > $(KIT_MARGIN)/$$rules/slew_$$corner.rpt" \
			| ODB=$(FROZEN_ODB) SPEF_DIR=$(KIT_MARGIN)/$$rules CORNERS=$$corner MODE=func \
			$(KIT_OPENROAD) > $(KIT_MARGIN)/$$rules/timing_$$corner.log 2>&1; \
	done; done
	for rules in installed updated; do \
		ODB=$(FROZEN_ODB) SPEF_DIR=$(KIT_MARGIN)/$$rules MODE=func CORNER=SS \
			$(KIT_OPENROAD) scripts/insertion_delay.tcl > $(KIT_MARGIN)/$$rules/insertion_delay.log 2>&1 || true; \
	done
	grep -h "^kit_margin" $(KIT_MARGIN)/*/timing_*.log | tee $(KIT_MARGIN)/figures.txt
	for rules in installed updated; do \
		grep "^insertion_delay func" $(KIT_MARGIN)/$$rules/insertion_delay.log | sed "s/^/kit_margin $$rules /"; \
	done | tee -a $(KIT_MARGIN)/figures.txt
	test $$(grep -c "^kit_margin" $(KIT_MARGIN)/figures.txt) -eq 14
