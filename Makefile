SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
RUN ?=

export TMPDIR ?= /tmp

DESIGN = kdtree_builder
WORK = build/flow$(if $(RUN),/$(RUN))
RESULTS = $(WORK)/results/asap7/$(DESIGN)/base
REPORTS = $(WORK)/reports/asap7/$(DESIGN)/base

# The platform overwrites DONT_USE_CELLS, so the whole list is passed here. DFFHQx4 has
# no scan twin, and the four-input AOI and OAI cells have no one-for-one replacement
# in the kit update.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
	AOI22x1_ASAP7* AOI211x1_ASAP7* OAI22x1_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts route route-repair route-repair-round eco vt-eco final ci-flow check-floorplan picture flow-clean feed-points

# stages; each starts from the database that the one before saved
synth:
	$(ORFS) synth
	@grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt | tail -2

floorplan:
	$(ORFS) do-floorplan

place:
	$(ORFS) do-place

cts:
	$(ORFS) do-cts

route:
	$(ORFS) do-route

# last repairs on the routed database, on extracted wires; only the nets that the
# repair changed are routed again, and the final stage starts from the result.
# make route-repair and make kit-eco run it. On a copy of run p2 its detailed route
# stalled at 58 markers and its later passes took 38 GB, on a database whose patches
# its own extraction had taken off (extraction now runs on a copy).
# ECO_HOLD_NETS=1 hands every net that keeps its wires and has no non-default rule to
# the router as special wiring (flow/scripts/eco.tcl, held nets). Off by default: on
# run p12's first repair round its router stalled at 74 markers against the held wires.
ECO_HOLD_NETS ?= 0

eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		SETUP_SLACK_MARGIN=15 HOLD_SLACK_MARGIN=8 CUT_OHMS="$(KIT_CUT_OHMS)" \
		ECO_HOLD_NETS=$(ECO_HOLD_NETS) $(ECO_ARGS)
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc

# routed repair of the frozen run, from the route stage's database each time: clock pins
# over the slew target at TT get leaf buffers of their own, data pins over SLEW_TARGET_PS
# on extracted wires get buffers, then slew, capacitance, setup and hold are repaired on
# extracted wires, and only the nets that changed are routed again. A round that leaves
# a slack below 0 or a slew or capacitance miss (eco_state.py) is followed by another
# from its own result, up to REPAIR_ROUNDS rounds in all.
CLOCK_SLEW_TARGET_PS ?= 50
SLEW_TARGET_PS ?= 300
REPAIR_ROUNDS ?= 3
ECO_LOG = $(WORK)/logs/asap7/$(DESIGN)/base/5_4_eco.log
REPAIR_EDITS = $(CURDIR)/flow/scripts/clock_leaves_edit.tcl $(CURDIR)/flow/scripts/slew_leaves_edit.tcl

route-repair:
	test -s $(RESULTS)/5_3_fillcell.odb -a -s $(RESULTS)/5_1_grt.sdc
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory route-repair-round ROUND=1
	for round in $$(seq 2 $(REPAIR_ROUNDS)); do \
		status=0; python3 flow/scripts/eco_state.py $(ECO_LOG) || status=$$?; \
		if [ $$status -eq 0 ]; then break; fi; \
		if [ $$status -ne 1 ]; then exit 1; fi; \
		$(MAKE) --no-print-directory route-repair-round ROUND=$$round; \
	done
	python3 flow/scripts/eco_state.py $(ECO_LOG) || true

# one round of the routed repair from the current 5_route.odb; its log and reports are
# kept under the round's number
route-repair-round:
	test -n "$(ROUND)" -a -s $(RESULTS)/5_route.odb -a -s $(RESULTS)/5_route.sdc
	ODB=$(RESULTS)/5_route.odb OUT=$(WORK)/clock_leaves.txt LIMIT_PS=$(CLOCK_SLEW_TARGET_PS) CUT_OHMS="$(KIT_CUT_OHMS)" \
		openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/clock_leaves.tcl 2>&1 | tee $(WORK)/clock_leaves.log
	grep -q "^clock_leaves: " $(WORK)/clock_leaves.log
	$(MAKE) --no-print-directory eco ECO_ARGS="ECO_INSERT='$(REPAIR_EDITS)' \
		CLOCK_LEAVES=$(CURDIR)/$(WORK)/clock_leaves.txt SLEW_TARGET_PS=$(SLEW_TARGET_PS)"
	mkdir -p $(WORK)/repair_round_$(ROUND)
	cp $(WORK)/clock_leaves.log $(WORK)/clock_leaves.txt $(ECO_LOG) $(REPORTS)/5_4_eco_* $(WORK)/repair_round_$(ROUND)/

# setup repair on the routed database by threshold swaps alone, which keep every
# footprint and pin, so no wire is routed again and the sign-off parasitics of the
# database still hold; make final then streams the GDS again
vt-eco:
	test -s $(SIGNOFF_OUT)/parasitics/SS.spef -a -s $(SIGNOFF_OUT)/parasitics/FF.spef
	test -s $(RESULTS)/5_route_before_vt.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_before_vt.odb
	set -o pipefail; ODB=$(RESULTS)/5_route_before_vt.odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics OUT=$(RESULTS)/5_route.odb \
		openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/vt_eco.tcl 2>&1 | tee $(WORK)/vt_eco.log

final:
	$(ORFS) do-finish
	$(ORFS) do-gds

# sign-off power sources where the bumps land on the M9 straps (a generated file, committed)
feed-points:
	ODB=$(RESULTS)/2_floorplan.odb OUT=signoff/$(DESIGN).power.toml \
		openroad -exit -no_init scripts/feed_points.tcl 2>&1 | tee $(WORK)/feed_points.log
	git diff --exit-code signoff/$(DESIGN).power.toml

# flow through placement, held to its constraints, floorplan and sign-off's early checks
PLACED = $(RESULTS)/3_place.odb

ci-flow:
	$(ORFS) place
	for mode in func shift; do \
		ODB=$(PLACED) MODE=$$mode UNCONSTRAINED=$(WORK)/unconstrained_$$mode.txt \
			openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/ci_checks.tcl \
			2>&1 | tee $(WORK)/ci_checks_$$mode.log; \
	done
	LC_ALL=C comm -12 $(WORK)/unconstrained_func.txt $(WORK)/unconstrained_shift.txt > $(WORK)/unconstrained.txt
	@if [ -s $(WORK)/unconstrained.txt ]; then \
		echo "endpoints untimed in every mode:"; head -20 $(WORK)/unconstrained.txt; exit 1; \
	fi
	$(MAKE) --no-print-directory check-floorplan
	signoff run signoff/$(DESIGN).toml --early $(PLACED)

check-floorplan:
	ODB=$(PLACED) CONFIG=flow/config.mk openroad -exit -no_init flow/check_floorplan.tcl \
		2>&1 | tee $(WORK)/check_floorplan.log

# layout picture of the placed design
picture:
	ODB=$(PLACED) DEF=$(WORK)/placed.def openroad -exit -no_init flow/scripts/picture.tcl > $(WORK)/picture.log
	python3 flow/scripts/picture.py $(WORK)/placed.def $(WORK)/placed.png >> $(WORK)/picture.log 2>&1

flow-clean:
	rm -rf $(WORK)

# project checks beyond the sign-off command
include scripts/own.mk

# hand-off views, and the kit update's technology and own checks
include scripts/views.mk
include scripts/kit.mk

.PHONY: ci signoff model-test

model-test:
	python3 model/kdt_model.py
	python3 model/test_model.py

# every landing: the function checks on the RTL, then the flow through placement
ci: model-test
	signoff lock
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
		--out build/signoff/ci
	$(MAKE) --no-print-directory own-bound OWN=build/ci
	$(MAKE) --no-print-directory ci-flow

# the whole level from a clean checkout: the frozen database to GDS with its sign-off,
# own checks and views, then the kit update's ECO on a copy of it with its own
# sign-off configuration, own checks and views
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
# make signoff starts the kit update's ECO (make kit-eco) as soon as the frozen routed
# repair has written its database, and closes the frozen database (final stage,
# sign-off, own checks, views) beside it, with its output in
# build/signoff_frozen_close.log. The two share the cores: the close gets CLOSE_CORES
# and the ECO the rest, so that neither waits on the other for a thread. In run p12
# the close took 70 min on 4 threads and left them idle for two hours beside the ECO's
# route, so it now gets 2. The close runs no router, which holds up to 28 GB. The
# ECO's own sign-off waits for both. make signoff-frozen and make signoff-eco run the two halves
# one after the other.
.PHONY: signoff-frozen signoff-eco signoff-frozen-db signoff-frozen-close signoff-eco-close
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_eco
SIGNOFF_ARGS ?=
FROZEN_CLOSE_LOG = build/signoff_frozen_close.log
CLOSE_CORES ?= 2
ECO_CORES = $(shell cores=$$(( $(NUM_CORES) - $(CLOSE_CORES) )); [ $$cores -gt 0 ] || cores=1; echo $$cores)
# After sign-off, the own checks and the views read its outputs side by side, as jobs
# of two threads each.
CLOSE_JOBS = $(shell jobs=$$(( $(NUM_CORES) / 2 )); [ $$jobs -gt 0 ] || jobs=1; echo $$jobs)

signoff:
	$(MAKE) --no-print-directory signoff-frozen-db
	mkdir -p build
	frozen=0; eco=0; \
	{ $(MAKE) --no-print-directory signoff-frozen-close NUM_CORES=$(CLOSE_CORES) > $(FROZEN_CLOSE_LOG) 2>&1; } & pid=$$!; \
	$(MAKE) --no-print-directory kit-eco NUM_CORES=$(ECO_CORES) || eco=$$?; \
	wait $$pid || frozen=$$?; \
	cat $(FROZEN_CLOSE_LOG); \
	echo "make signoff: frozen close exit $$frozen, kit-eco exit $$eco"; \
	if [ $$eco -eq 0 ] && [ -s $(FROZEN_ODB) ]; then \
		$(MAKE) --no-print-directory signoff-eco-close || eco=$$?; \
	fi; \
	echo "make signoff: frozen half exit $$frozen, ECO half exit $$eco"; \
	test $$frozen -eq 0 -a $$eco -eq 0

signoff-frozen: signoff-frozen-db
	$(MAKE) --no-print-directory signoff-frozen-close

signoff-frozen-db:
	$(MAKE) --no-print-directory synth floorplan feed-points place cts route route-repair

signoff-frozen-close:
	$(MAKE) --no-print-directory final
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) $(if $(RUN),-D run=$(RUN)) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory --output-sync=target -j $(CLOSE_JOBS) own-checks views-frozen

signoff-eco:
	$(MAKE) --no-print-directory kit-eco
	$(MAKE) --no-print-directory signoff-eco-close

signoff-eco-close:
	signoff run signoff/$(DESIGN)_eco.toml -j $(NUM_CORES) \
		-D frozen=$(if $(FROZEN_RUN),$(FROZEN_RUN),.) -D run_eco=$(ECO_RUN) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory --output-sync=target -j $(CLOSE_JOBS) kit-checks own-checks-eco views-eco

# the own checks on the ECO database, at the updated capacitance of its sign-off
# The port-register check is left out. It reads the tree stage's database, which the
# ECO copies unchanged from the frozen run, so it would repeat the frozen figure; the
# ECO's port skew is the one that its sign-off reports.
.PHONY: own-checks-eco
own-checks-eco:
	$(MAKE) --no-print-directory own-bound own-xcheck own-scan own-slvt own-insertion own-idle \
		OWN=build/own_eco FLOW_RESULTS=$(ECO_RESULTS) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
