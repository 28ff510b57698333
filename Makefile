SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth-port

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(PLATFORM)/lib/NLDM
PORT_PLACED ?= $(BUILD)/rtr_port/place.odb
DESIGNS ?= designs
CONSTRAINTS ?= constraints

# technology, cells of every threshold at the slow corner, and the macros
LIBERTY_SS := $(foreach threshold,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(threshold)_SS_nldm_*)))
MACRO_LIBERTY := $(LIBERTY_DIR)/fakeram7_64x256.lib $(LIBERTY_DIR)/fakeram7_64x28.lib
LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

empty :=
space := $(empty) $(empty)
comma := ,

# a stage depends on a stamp that scripts/stamp.sh rewrites only when the content of its inputs changes,
# and no build product is removed as intermediate
.PHONY: FORCE
FORCE:
.SECONDARY:

.PHONY: synth-port synth-slice equiv-port check-port
synth-port: $(BUILD)/rtr_port/synth.v
synth-slice: $(BUILD)/rtr_slice/synth.v

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
-include tools/sim.mk

# checks on the placed partition, each mode in a session of its own
check_modes := func shift
check := $(BUILD)/rtr_port/checks

# the first faults of a log, and its last line, which only a run to the end prints
show = sed -n -e '/^FAULT/p' -e '/^Error/p' $(1) | sed -n 1,40p; grep -h "faults$$" $(1) || echo "$(1) did not finish"

check-port: $(PORT_PLACED)
	@rm -rf $(check)
	@mkdir -p $(check)
	@status=0; \
	for mode in $(check_modes); do \
	  CHECK_DATABASE=$(PORT_PLACED) CHECK_MODE=$$mode CHECK_SDC=$(CONSTRAINTS)/rtr_port.$$mode.sdc CHECK_LIBERTY='$(LIBERTY_SS)' \
	    CHECK_REPORT=$(check)/$$mode.txt $(PNR) scripts/check_constraints.tcl > $(check)/$$mode.log 2>&1 || status=1; \
	  $(call show,$(check)/$$mode.log); \
	done; \
	tclsh scripts/check_modes.tcl $(foreach mode,$(check_modes),$(check)/$(mode).txt) || status=1; \
	CHECK_DATABASE=$(PORT_PLACED) $(PNR) scripts/check_layout.tcl > $(check)/layout.log 2>&1 || status=1; \
	$(call show,$(check)/layout.log); \
	exit $$status

# landing checks, in two chains side by side: the top's design and bench with mutants and coverage, and the partition
# through placement with its checks and equivalence, the top's synthesis and the early sign-off of both levels
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: test test-bench test-flow
test:
	$(MAKE) -j 2 test-bench test-flow

test-bench:
	$(SIGNOFF) run signoff/rtr_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/test_rtr_slice

test-flow:
	$(SIGNOFF) run signoff/rtr_port.toml -j 4 --only lock,design,bench --out $(BUILD)/signoff/test_rtr_port
	$(MAKE) -s place-port
	$(MAKE) -s check-port check-floorplan-port equiv-port
	$(MAKE) -s synth-slice
	$(SIGNOFF) run signoff/rtr_port.toml -j 4 --early $(BUILD)/rtr_port/place.def --out $(BUILD)/signoff/test_rtr_port.early
	$(SIGNOFF) run signoff/rtr_slice.toml -j 4 --early $(BUILD)/rtr_slice/synth.v --out $(BUILD)/signoff/test_rtr_slice.early

# hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC
handoff_files = $(foreach level,rtr_port rtr_slice,$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.v \
  $(BUILD)/$(level)/final.spef $(foreach file,.lef _slow.lib _fast.lib _typical.lib .sdc,$(BUILD)/$(level)/views/$(level)$(file)))

# the top's pin map by edge for the integration notes, generated from its routed DEF
.PHONY: pin-map
pin-map: $(BUILD)/rtr_slice/final.def scripts/pin_map.py
	python3 scripts/pin_map.py $(BUILD)/rtr_slice/final.def doc/pin_map.rst --commit $$(git rev-parse --short HEAD)

.PHONY: handoff signoff
handoff: $(handoff_files)
	@ls -l $(handoff_files)

# every level from the RTL to GDS, the sign-off of each, then the project's own checks; every step runs and the
# target fails at the end if any did. A record run gives SIGNOFF_FLAGS=--record, which writes the figures to
# runs/signoff.csv; a release run, at a commit that holds that record, gives SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
signoff_checks ?= check-reset check-scan check-flat-timing check-ir check-slvt check-utilization check-clocks check-idle-power \
  check-floorplan-port check-floorplan-slice check-crossings-slice
signoff: handoff
	@status=0; \
	$(SIGNOFF) run signoff/rtr_port.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rtr_port || status=1; \
	$(SIGNOFF) run signoff/rtr_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rtr_slice || status=1; \
	for check in $(signoff_checks); do $(MAKE) $$check || status=1; done; \
	exit $$status
