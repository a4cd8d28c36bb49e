# hand-off views of a routed database

VIEWS_TOP = kdtree_builder
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEWS_REPORT ?= $(VIEWS_SPEF_DIR)/../report.json
VIEWS_OUT ?= build/views/frozen
VIEWS_CORNERS ?= SS TT FF
VIEWS_MODES ?= func shift
VIEWS_THREADS ?= 2

# databases handed off
VIEWS_FROZEN_RESULTS ?= $(RESULTS)
VIEWS_FROZEN_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEWS_ECO_RESULTS ?= $(if $(ECO_RESULTS),$(ECO_RESULTS),build/flow/p2_eco/results/asap7/$(VIEWS_TOP)/base)
VIEWS_ECO_SPEF_DIR ?= build/signoff/$(VIEWS_TOP)_eco/parasitics

VIEWS_OPENROAD = openroad -exit -no_init -threads $(VIEWS_THREADS)

.PHONY: views views-frozen views-eco views-build

views: views-frozen views-eco

views-frozen:
	$(MAKE) --no-print-directory views-build VIEWS_RESULTS=$(VIEWS_FROZEN_RESULTS) \
		VIEWS_SPEF_DIR=$(VIEWS_FROZEN_SPEF_DIR) VIEWS_OUT=build/views/frozen

views-eco:
	$(MAKE) --no-print-directory views-build VIEWS_RESULTS=$(VIEWS_ECO_RESULTS) \
		VIEWS_SPEF_DIR=$(VIEWS_ECO_SPEF_DIR) VIEWS_OUT=build/views/eco

views-build:
	@test -n "$(VIEWS_OUT)" || { echo "FAIL views: VIEWS_OUT is empty"; exit 1; }
	@for file in $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.gds \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_DIR)/$(corner).spef); do \
		test -s $$file || { echo "FAIL views: no $$file"; exit 1; }; \
	done
	@test -s $(VIEWS_REPORT) || { echo "FAIL views: no sign-off report at $(VIEWS_REPORT)"; exit 1; }

# The views must come from the database and the constraints that were signed off.
	python3 -c 'import hashlib, json, sys; signed = set(json.load(open(sys.argv[1]))["inputs"].values()); \
		other = [name for name in sys.argv[2:] if hashlib.sha256(open(name, "rb").read()).hexdigest() not in signed]; \
		sys.exit("FAIL views: not as signed off in %s: %s" % (sys.argv[1], " ".join(other)) if other else 0)' \
		$(VIEWS_REPORT) $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.gds \
		$(foreach mode,$(VIEWS_MODES),flow/constraints/$(mode).sdc)
	rm -rf $(VIEWS_OUT)/$(VIEWS_TOP)* $(VIEWS_OUT)/logs
	mkdir -p $(VIEWS_OUT)/logs
	sha256sum $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.gds \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_DIR)/$(corner).spef) > $(VIEWS_OUT)/logs/inputs.sha256

# layout, parasitics and constraints as signed off
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_OUT)/$(VIEWS_TOP).gds
	for corner in $(VIEWS_CORNERS); do \
		cp $(VIEWS_SPEF_DIR)/$$corner.spef $(VIEWS_OUT)/$(VIEWS_TOP)_$$corner.spef || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
		cp flow/constraints/$$mode.sdc $(VIEWS_OUT)/$(VIEWS_TOP)_$$mode.sdc || exit 1; \
	done

# abstract, netlist, pin order and scan chains
	set -o pipefail; ODB=$(VIEWS_RESULTS)/6_final.odb OUT=$(VIEWS_OUT) \
		$(VIEWS_OPENROAD) flow/scripts/views_layout.tcl 2>&1 | tee $(VIEWS_OUT)/logs/layout.log

# timing models, one corner a session
	set -o pipefail; for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		ODB=$(VIEWS_RESULTS)/6_final.odb SPEF_DIR=$(VIEWS_SPEF_DIR) MODE=$$mode CORNER=$$corner OUT=$(VIEWS_OUT) \
			$(VIEWS_OPENROAD) flow/scripts/views_model.tcl 2>&1 | tee $(VIEWS_OUT)/logs/model_$${mode}_$$corner.log | \
			grep -E "^(views_model|FAIL|Error)" || exit 1; \
	done; done

# each view read back
	set -o pipefail; LEF=$(VIEWS_OUT)/$(VIEWS_TOP).lef PINS=$(VIEWS_OUT)/$(VIEWS_TOP)_pins.csv \
		$(VIEWS_OPENROAD) flow/scripts/views_check_lef.tcl 2>&1 | tee $(VIEWS_OUT)/logs/check_lef.log
	set -o pipefail; for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		LIBERTY=$(VIEWS_OUT)/$(VIEWS_TOP)_$${mode}_$$corner.lib PINS=$(VIEWS_OUT)/$(VIEWS_TOP)_pins.csv WORK=$(VIEWS_OUT)/logs \
			sta -no_init -exit flow/scripts/views_check_liberty.tcl 2>&1 | tee $(VIEWS_OUT)/logs/check_$${mode}_$$corner.log | \
			grep -E "^(views_check|  inputs|  outputs|FAIL|Error)" || exit 1; \
	done; done
	@echo "views: $(VIEWS_OUT) from $(VIEWS_RESULTS)"

# port arc table of the integration notes
RUN_NAME ?=

.PHONY: port-arcs

port-arcs:
	@test -n "$(RUN_NAME)" || { echo "FAIL port_arcs: give RUN_NAME, the run whose database build/views/frozen was made from"; exit 1; }
	python3 scripts/port_arcs.py build/views/frozen $(RUN_NAME) -o doc/port_arcs.rst
