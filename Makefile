SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build/flow
export BUILD_DIR := $(BUILD)
THREADS := 12
export THREADS
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
COMMON := flow/settings.tcl flow/read_design.tcl

.PHONY: all synth floorplan tapcell pdn global_place spares scan place cts global_route route route_rc eco_shift eco eco_route eco_drc finish gds \
	ci-flow ci-checks check-floorplan early clean-flow

all: place

# A stage runs when the hash of its inputs differs from the one stored with its
# checkpoint, so that a touched but unchanged file rebuilds nothing.
# $(1) stage, $(2) inputs, $(3) checkpoint, $(4) command
define stage
	@mkdir -p $(BUILD)
	@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$(cat $(BUILD)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(BUILD)/$(1).hash $(3); \
		echo "$(1): running, log in $(BUILD)/$(1).log"; \
		$(4) > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }; \
		test -s $(3); \
		echo $$hash > $(BUILD)/$(1).hash; \
	fi
endef

# FLOW
synth:
	$(call stage,synth,flow/synth.tcl flow/settings.tcl design.json $(RTL_FILES),$(BUILD)/synth.v,yosys -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,flow/floorplan.tcl $(COMMON) $(BUILD)/synth.v,$(BUILD)/floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

tapcell: floorplan
	$(call stage,tapcell,flow/tapcell.tcl $(COMMON) $(BUILD)/floorplan.odb,$(BUILD)/tapcell.odb,$(OPENROAD) flow/tapcell.tcl)

pdn: tapcell
	$(call stage,pdn,flow/pdn.tcl $(COMMON) $(BUILD)/tapcell.odb,$(BUILD)/pdn.odb,$(OPENROAD) flow/pdn.tcl)

global_place: pdn
	$(call stage,global_place,flow/global_place.tcl $(COMMON) constraints/func.sdc $(BUILD)/pdn.odb,$(BUILD)/global_place.odb,$(OPENROAD) flow/global_place.tcl)

# Spare cells for metal-only ECOs are placed among the globally placed cells,
# before scan, so that legalization and the tree see them.
spares: global_place
	$(call stage,spares,flow/spares.tcl $(COMMON) $(BUILD)/global_place.odb,$(BUILD)/spares.odb,$(OPENROAD) flow/spares.tcl)

scan: spares
	$(call stage,scan,flow/scan.tcl $(COMMON) $(BUILD)/spares.odb,$(BUILD)/scan.odb,$(OPENROAD) flow/scan.tcl)

place: scan
	$(call stage,place,flow/detail_place.tcl $(COMMON) constraints/func.sdc $(BUILD)/scan.odb,$(BUILD)/place.odb,$(OPENROAD) flow/detail_place.tcl)

cts: place
	$(call stage,cts,flow/cts.tcl flow/restitch.tcl $(COMMON) constraints/func.sdc $(BUILD)/place.odb,$(BUILD)/cts.odb,$(OPENROAD) flow/cts.tcl)

global_route: cts
	$(call stage,global_route,flow/global_route.tcl $(COMMON) constraints/func.sdc $(BUILD)/cts.odb,$(BUILD)/global_route.odb,$(OPENROAD) flow/global_route.tcl)

route: global_route
	$(call stage,route,flow/detail_route.tcl $(COMMON) constraints/func.sdc $(BUILD)/global_route.odb,$(BUILD)/route.odb,$(OPENROAD) flow/detail_route.tcl)

# The ECO reads the routed database with its own extraction.
route_rc: route
	$(call stage,route_rc,flow/extract.tcl $(COMMON) $(BUILD)/route.odb,$(BUILD)/route_rc/bojnurd.spef,DATABASE=$(BUILD)/route.odb VIEWS=$(BUILD)/route_rc $(OPENROAD) flow/extract.tcl)

# Hold in shift mode first, then the functional round, then the route in
# sessions of its own.
eco_shift: route_rc
	$(call stage,eco_shift,flow/eco_shift.tcl flow/eco_edit.tcl $(COMMON) constraints/shift.sdc $(BUILD)/route.odb $(BUILD)/route_rc/bojnurd.spef,$(BUILD)/eco_shift.odb,$(OPENROAD) flow/eco_shift.tcl)

eco: eco_shift
	$(call stage,eco,flow/eco.tcl flow/eco_edit.tcl $(COMMON) constraints/func.sdc $(BUILD)/eco_shift.odb $(BUILD)/route_rc/bojnurd.spef,$(BUILD)/eco_place.odb,$(OPENROAD) flow/eco.tcl)

eco_route: eco
	$(call stage,eco_route,flow/eco_route.tcl flow/blocked_pins.tcl flow/route_retry.sh $(COMMON) constraints/func.sdc $(BUILD)/eco_place.odb,$(BUILD)/eco.odb,flow/route_retry.sh flow/eco_route.tcl $(BUILD)/eco_blocked.txt)

# Markers that the ECO's route left are routed again from new guides.
eco_drc: eco_route
	$(call stage,eco_drc,flow/eco_drc.tcl flow/blocked_pins.tcl flow/route_retry.sh $(COMMON) $(BUILD)/eco.odb,$(BUILD)/eco_drc.odb,flow/route_retry.sh flow/eco_drc.tcl $(BUILD)/eco_drc_blocked.txt)

finish: eco_drc
	$(call stage,finish,flow/finish.tcl $(COMMON) $(BUILD)/eco_drc.odb,$(BUILD)/final.odb,$(OPENROAD) flow/finish.tcl)

gds: finish
	$(call stage,gds,flow/stream.sh $(BUILD)/final.def,$(BUILD)/final.gds,flow/stream.sh)

# HAND-OFF VIEWS
# Parasitics, SS and FF timing models, constraints per mode, abstract, pin
# order, netlist and GDS of the final database, in one folder for the top.
VIEWS := $(BUILD)/views
VIEW_ENV := DATABASE=$(BUILD)/final.odb VIEWS=$(VIEWS)
VIEW_TIMING := flow/read_parasitics.tcl $(BUILD)/final.odb $(VIEWS)/bojnurd.spef

spef: finish
	$(call stage,spef,flow/extract.tcl flow/settings.tcl $(BUILD)/final.odb,$(VIEWS)/bojnurd.spef,$(VIEW_ENV) $(OPENROAD) flow/extract.tcl)

MODEL_INPUTS := flow/timing_model.tcl flow/model_constraints.tcl flow/settings.tcl constraints/func.sdc $(VIEW_TIMING)

timing-models: spef
	$(call stage,model_slow,$(MODEL_INPUTS),$(VIEWS)/bojnurd_ss.lib,CORNER=slow $(VIEW_ENV) $(OPENROAD) flow/timing_model.tcl)
	$(call stage,model_fast,$(MODEL_INPUTS),$(VIEWS)/bojnurd_ff.lib,CORNER=fast $(VIEW_ENV) $(OPENROAD) flow/timing_model.tcl)

view-constraints: spef
	$(call stage,sdc_func,flow/constraints.tcl $(COMMON) constraints/func.sdc $(VIEW_TIMING),$(VIEWS)/bojnurd_func.sdc,MODE=func $(VIEW_ENV) $(OPENROAD) flow/constraints.tcl)
	$(call stage,sdc_shift,flow/constraints.tcl $(COMMON) constraints/shift.sdc $(VIEW_TIMING),$(VIEWS)/bojnurd_shift.sdc,MODE=shift $(VIEW_ENV) $(OPENROAD) flow/constraints.tcl)

abstract: finish
	$(call stage,abstract,flow/views.tcl flow/settings.tcl $(BUILD)/final.odb,$(VIEWS)/bojnurd.lef,$(VIEW_ENV) $(OPENROAD) flow/views.tcl)

# Every spare cell with its place and clock region, for planning an ECO.
spares-view: finish
	$(call stage,spares_view,flow/spares_view.tcl flow/settings.tcl $(BUILD)/final.odb,$(VIEWS)/bojnurd_spares.csv,DATABASE=$(BUILD)/final.odb VIEW=$(VIEWS)/bojnurd_spares.csv $(OPENROAD) flow/spares_view.tcl)

views: gds timing-models view-constraints abstract spares-view
	cp $(BUILD)/final.gds $(VIEWS)/bojnurd.gds
	@ls -l $(VIEWS)

# The small views that the top reads are committed in views/, and sign-off
# holds them equal to the ones just built. GDS, netlist and SPEF are not.
COMMITTED_VIEWS := bojnurd.lef bojnurd_ss.lib bojnurd_ff.lib bojnurd_func.sdc bojnurd_shift.sdc bojnurd_pins.csv bojnurd_spares.csv

views-commit:
	@for view in $(COMMITTED_VIEWS); do \
		test -s $(VIEWS)/$$view || { echo "views-commit: no $(VIEWS)/$$view, run make views first"; exit 1; }; \
	done
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

.PHONY: spef timing-models view-constraints abstract spares-view views views-commit

# METAL-ONLY ECO
# Connection edits on the final database from a committed file, routed again
# with every cell in its place, streamed, and the GDS layers that changed
# listed. Its own sign-off configuration holds the base layers to the final
# database.
ECO_EDITS ?= eco/spare_trial.tcl
ECO_BUILD := $(BUILD)/spare_eco

spare-eco: gds
	@mkdir -p $(ECO_BUILD)
	$(call stage,spare_eco_edit,flow/metal_eco.tcl $(COMMON) $(ECO_EDITS) $(BUILD)/final.odb,$(ECO_BUILD)/edit.odb,EDITS=$(ECO_EDITS) $(OPENROAD) flow/metal_eco.tcl)
	$(call stage,spare_eco_route,flow/metal_eco_route.tcl flow/blocked_pins.tcl flow/route_retry.sh $(COMMON) $(ECO_BUILD)/edit.odb,$(ECO_BUILD)/final.odb,flow/route_retry.sh flow/metal_eco_route.tcl $(ECO_BUILD)/blocked.txt)
	$(call stage,spare_eco_gds,flow/stream.sh $(ECO_BUILD)/final.def,$(ECO_BUILD)/final.gds,BUILD_DIR=$(ECO_BUILD) flow/stream.sh)
	$(call stage,spare_eco_layers,scripts/gds_layer_diff.py $(BUILD)/final.gds $(ECO_BUILD)/final.gds,$(ECO_BUILD)/layers.txt,$${PYTHON_EXE:-/opt/eda/bin/python3} scripts/gds_layer_diff.py $(BUILD)/final.gds $(ECO_BUILD)/final.gds bojnurd $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(ECO_BUILD)/layers.txt)
	@grep -v ' 0.0000$$' $(ECO_BUILD)/layers.txt

# The trial's figures go into runs/signoff.csv under its own name, so that the
# next run of the configuration is held to them.
spare-eco-signoff: spare-eco
	signoff run signoff/bojnurd-spare-eco.toml -D layout=spare_eco/final -j $(THREADS) --record --out build/signoff-spare-eco

.PHONY: spare-eco spare-eco-signoff

# CHECKS
# CI runs the flow through global placement and scan stitching, whose scan
# inputs would otherwise read as unconstrained endpoints. It stops on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply, then holds the layout to the floorplan targets.
ci-flow: scan
	$(MAKE) ci-checks DATABASE=$(BUILD)/scan.odb
	$(MAKE) check-floorplan DATABASE=$(BUILD)/scan.odb

DATABASE ?= $(BUILD)/place.odb

ci-checks:
	@for mode in func shift; do \
		log=$(BUILD)/ci_checks_$$mode.log; \
		MODE=$$mode DATABASE=$(DATABASE) $(OPENROAD) scripts/ci_checks.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
		if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects|not allowed)' $$log; then \
			echo "ci-checks: $$mode constraints name objects that do not exist (see $$log)"; exit 1; \
		fi; \
		grep -q '^CI CHECKS PASS' $$log || { tail -30 $$log; exit 1; }; \
		echo "ci-checks: $$mode passed"; \
	done

check-floorplan:
	@DATABASE=$(DATABASE) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log | grep -E '^(FLOORPLAN|  )' ; \
	grep -q '^FLOORPLAN PASS' $(BUILD)/check_floorplan.log

early: place
	signoff run signoff/bojnurd.toml --early $(BUILD)/place.odb -j $(THREADS) --out build/signoff-early

clean-flow:
	rm -rf $(BUILD)

# OWN CHECKS
# What signoff does not measure: the gated share is counted at every synthesis,
# and at sign-off on the final netlist, without and with the spare flops.
GATED_NETLIST ?= $(BUILD)/synth.v
GATED_REPORT ?= build/own/gated_share

gated-share: synth
	@mkdir -p build/own
	NETLIST=$(GATED_NETLIST) SDC=constraints/func.sdc REPORT=$(GATED_REPORT).txt \
		sta -no_init -exit scripts/gated_share.tcl > $(GATED_REPORT).log 2>&1 || { tail -5 $(GATED_REPORT).log; exit 1; }
	@grep '^gated_share' $(GATED_REPORT).log

# Clock-tree targets in both modes at both corners, one session each:
# insertion and skew per region, and in functional mode enable slack per gate
# and clk_fab against clk_core at the crossing registers. The reports also
# give the stages of each region's latest clock path, and in shift mode the
# clk_fab and clk_reg trees against clk_core's. Leave CLOCK_SPEF empty to
# estimate from placement.
CLOCK_DATABASE ?= $(BUILD)/final.odb
CLOCK_SPEF ?= $(BUILD)/views/bojnurd.spef

clock-report:
	@mkdir -p build/clock_report
	@status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			report=build/clock_report/$${mode}_$$corner.txt; \
			rm -f $$report; \
			MODE=$$mode DATABASE=$(CLOCK_DATABASE) SPEF=$(CLOCK_SPEF) CORNER=$$corner REPORT=$$report \
				$(OPENROAD) scripts/clock_report.tcl > build/clock_report/$${mode}_$$corner.log 2>&1 || status=1; \
			grep -E '  limit [<>]=|  no limit$$|^clock report|^CLOCK REPORT' $$report || status=1; \
			grep -q '^CLOCK REPORT PASS' $$report || status=1; \
		done; \
	done; \
	exit $$status

# The SS and FF timing models against the flat timing of the final database
# with the extracted parasitics, each corner in a session of its own.
MODEL_DATABASE ?= $(BUILD)/final.odb
MODEL_VIEWS ?= $(VIEWS)

check-timing-model:
	@mkdir -p build/timing_model
	@status=0; \
	for corner in slow fast; do \
		report=build/timing_model/$$corner.txt; \
		DATABASE=$(MODEL_DATABASE) VIEWS=$(MODEL_VIEWS) CORNER=$$corner REPORT=$$report \
			$(OPENROAD) scripts/check_timing_model.tcl > build/timing_model/$$corner.log 2>&1 || status=1; \
		grep -E '^(timing model|error|TIMING MODEL)|FAIL$$' $$report || status=1; \
	done; \
	exit $$status

# Four-state reset simulation of the synthesized netlist in Icarus.
RESET_NETLIST ?= $(BUILD)/synth.v

reset-sim: synth
	scripts/reset_sim.sh $(RESET_NETLIST)

# Scan shift simulation of the final netlist through every chain.
scan-sim: finish
	scripts/scan_shift_sim.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt

# Utilization of the L and the SLVT share of the finished layout.
check-final:
	@mkdir -p build/own
	@DATABASE=$(BUILD)/final.odb $(OPENROAD) scripts/check_final.tcl > build/own/check_final.log 2>&1; \
	status=$$?; grep '^FINAL\|^  ' build/own/check_final.log; exit $$status

# Cells by unit and by class, of the finished layout or of a netlist (.v).
SIZE_DATABASE ?= $(BUILD)/final.odb

size-breakdown:
	@mkdir -p build/own
	@DATABASE=$(SIZE_DATABASE) $(OPENROAD) scripts/size_breakdown.tcl > build/own/size_breakdown.log 2>&1 || { tail -5 build/own/size_breakdown.log; exit 1; }
	@grep -v '^\[' build/own/size_breakdown.log
	@grep -q '^SIZE PASS' build/own/size_breakdown.log

# The same rows in mW, from sign-off's power of each instance on the workload,
# with the clock and output activity of each register group.
SIGNOFF_OUT ?= build/signoff/bojnurd

power-breakdown:
	@mkdir -p build/own
	@DATABASE=$(SIZE_DATABASE) POWER_TABLE=$(SIGNOFF_OUT)/power/instances.tsv ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl \
		$(OPENROAD) scripts/size_breakdown.tcl > build/own/power_breakdown.log 2>&1 || { tail -5 build/own/power_breakdown.log; exit 1; }
	@grep -v '^\[' build/own/power_breakdown.log
	@grep -q '^SIZE PASS' build/own/power_breakdown.log

.PHONY: size-breakdown power-breakdown

# CONTINUOUS INTEGRATION
# The README's test command: bench, mutants and coverage, the flow through global
# placement and scan, the early sign-off run on that database, the floorplan
# and scan targets, and the gated share.
ci:
	signoff run signoff/bojnurd.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff-ci
	$(MAKE) ci-flow
	$(MAKE) gated-share
	signoff run signoff/bojnurd.toml --early $(BUILD)/scan.odb -j $(THREADS) --out build/signoff-early-ci

# SIGN-OFF
# Rebuilds every stage to GDS and the hand-off views, runs the project's own
# checks on the final layout and netlist beside the whole sign-off, which
# reads the same files and writes only its own folder. Every part runs, and
# the target fails if any of them does. Sign-off records its main figures in
# runs/signoff.csv, which is committed with the run's record.
CHECK_THREADS := 3

signoff: gds views
	@mkdir -p build
	@status=0; \
	signoff run signoff/bojnurd.toml -j $(THREADS) --record > build/signoff.log 2>&1 & run=$$!; \
	$(MAKE) gated-share THREADS=$(CHECK_THREADS) || status=1; \
	$(MAKE) gated-share GATED_NETLIST=$(BUILD)/final.v GATED_REPORT=build/own/gated_share_final THREADS=$(CHECK_THREADS) || status=1; \
	$(MAKE) reset-sim RESET_NETLIST=$(BUILD)/final.v THREADS=$(CHECK_THREADS) || status=1; \
	$(MAKE) scan-sim THREADS=$(CHECK_THREADS) || status=1; \
	$(MAKE) clock-report THREADS=$(CHECK_THREADS) || status=1; \
	$(MAKE) check-timing-model THREADS=$(CHECK_THREADS) || status=1; \
	$(MAKE) check-final THREADS=$(CHECK_THREADS) || status=1; \
	wait $$run || status=1; \
	tail -60 build/signoff.log; \
	exit $$status

.PHONY: gated-share reset-sim clock-report check-timing-model scan-sim check-final ci signoff model

# PROTOCOL MODELS
include model/Makefile.inc

# LAYOUT PICTURE
# Cells coloured by clock region, the SRAMs, the notch and the clk_core trunk
PICTURE_DATABASE ?= $(BUILD)/final.odb

picture: finish
	@mkdir -p build/picture
	DATABASE=$(PICTURE_DATABASE) DUMP=build/picture/layout.txt \
		$(OPENROAD) scripts/layout_picture.tcl > build/picture/layout.log 2>&1 || { tail -5 build/picture/layout.log; exit 1; }
	$${PYTHON_EXE:-/opt/eda/bin/python3} scripts/layout_picture.py build/picture/layout.txt doc/images/layout.png

.PHONY: picture
