# checks of the finished layouts of both levels
# Every input is a variable, so that a check can also run on an earlier
# stage. A parasitics variable names a SPEF file, or "placement" for the
# router's estimate from the placement. A missing input fails the check.
STA ?= sta
PORT_LAYOUT ?= $(BUILD)/rtr_port/final.odb
SLICE_LAYOUT ?= $(BUILD)/rtr_slice/final.odb
PORT_NETLIST ?= $(BUILD)/rtr_port/final.v
SLICE_NETLIST ?= $(BUILD)/rtr_slice/final.v
PORT_PARASITICS ?= $(BUILD)/rtr_port/final.spef
SLICE_PARASITICS ?= $(BUILD)/rtr_slice/final.spef
PORT_VIEWS ?= $(BUILD)/rtr_port/views
SLICE_PLACED ?= $(BUILD)/rtr_slice/place.odb

SLVT_PCT ?= 32
UTILIZATION_PCT ?= 52
IR_CORNER ?= TT
IR_PORT_PCT ?= 1
IR_SLICE_PCT ?= 2
IR_TOTAL_PCT ?= 3
IR_MACRO_MW ?= fakeram7_64x256 4.0 fakeram7_64x28 1.0
BUMP_UM ?= 1.6
CLOCK_TARGETS ?= CHECK_CORE_INSERTION_PS=595 CHECK_CORE_SKEW_PS=100 CHECK_REGION_SKEW_PS=80 CHECK_LINK_INSERTION_PS=350 \
  CHECK_LINK_SKEW_PS=80

checks_dir := $(BUILD)/checks
check_env = RESULTS_DIR=$(abspath $(1)) NUM_CORES=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME)
layout_rtr_port = $(PORT_LAYOUT)
layout_rtr_slice = $(SLICE_LAYOUT)

# verdict lines of a log, or its last lines where it has none
verdict = grep -h "^pass:\|^FAULT:\|^result:\|^Error" $(1) || tail -n 5 $(1)

.PHONY: check-slvt check-utilization check-ir check-flat-timing check-clocks check-crossings-slice

check-slvt check-utilization: check-%:
	@rm -rf $(checks_dir)/$*
	@mkdir -p $(checks_dir)/$*
	@status=0; \
	$(foreach level,rtr_port rtr_slice, \
	  CHECK_LEVEL=$(level) CHECK_DATABASE=$(layout_$(level)) CHECK_SLVT_PCT=$(SLVT_PCT) CHECK_UTILIZATION_PCT=$(UTILIZATION_PCT) \
	    $(PNR) scripts/check_$*.tcl > $(checks_dir)/$*/$(level).log 2>&1 || status=1; \
	  $(call verdict,$(checks_dir)/$*/$(level).log);) \
	exit $$status

# static drop, the partition first, since the top takes its power and drop
ir_dir := $(checks_dir)/ir
ir_env = $(call check_env,$(ir_dir)) CHECK_OUT=$(ir_dir) CHECK_CORNER=$(IR_CORNER) CHECK_MACRO_MW='$(IR_MACRO_MW)'

check-ir:
	@rm -rf $(ir_dir)
	@mkdir -p $(ir_dir)
	@status=0; \
	$(ir_env) CHECK_LEVEL=rtr_port CHECK_DATABASE=$(PORT_LAYOUT) CHECK_SPEF=$(PORT_PARASITICS) \
	  CHECK_SDC=$(CONSTRAINTS)/rtr_port.func.sdc CHECK_LIMIT_PCT=$(IR_PORT_PCT) \
	  $(PNR) scripts/check_ir.tcl > $(ir_dir)/rtr_port.log 2>&1 || status=1; \
	$(call verdict,$(ir_dir)/rtr_port.log); \
	$(ir_env) CHECK_LEVEL=rtr_slice CHECK_DATABASE=$(SLICE_LAYOUT) CHECK_SPEF=$(SLICE_PARASITICS) \
	  CHECK_SDC=$(CONSTRAINTS)/rtr_slice.func.sdc CHECK_LIMIT_PCT=$(IR_SLICE_PCT) CHECK_TOTAL_PCT=$(IR_TOTAL_PCT) \
	  CHECK_PARTITION_VIEWS=$(PORT_VIEWS) CHECK_PARTITION_FIGURES=$(ir_dir)/rtr_port.figures CHECK_BUMP_UM=$(BUMP_UM) \
	  $(PNR) scripts/check_ir.tcl > $(ir_dir)/rtr_slice.log 2>&1 || status=1; \
	$(call verdict,$(ir_dir)/rtr_slice.log); \
	test ! -f $(ir_dir)/bumps.toml || echo "bump sources for sign-off: $(ir_dir)/bumps.toml"; \
	exit $$status

# flat timing of the slice in both modes, the two corners of a mode side by side
# A % in a parasitics path stands for the corner's name (slow or fast), as in
# the SPEF files that sign-off writes for each corner.
flat_dir := $(checks_dir)/flat

check-flat-timing:
	@rm -rf $(flat_dir)
	@mkdir -p $(flat_dir)
	@status=0; \
	for mode in func shift; do \
	  jobs=; \
	  for corner in SS FF; do \
	    name=$$([ $$corner = SS ] && echo slow || echo fast); \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(flat_dir)/$$mode-$$corner.txt FLAT_PLATFORM=$(PLATFORM) \
	      FLAT_SDC=$(CONSTRAINTS)/rtr_slice.$$mode.sdc FLAT_CROSSINGS_SDC=$(CONSTRAINTS)/rtr_slice.flat_$$mode.sdc FLAT_TOP_NETLIST=$(SLICE_NETLIST) FLAT_PORT_NETLIST=$(PORT_NETLIST) \
	      FLAT_TOP_SPEF=$(subst %,$$name,$(SLICE_PARASITICS)) FLAT_PORT_SPEF=$(subst %,$$name,$(PORT_PARASITICS)) \
	      $(STA) -no_splash -exit scripts/flat_timing.tcl > $(flat_dir)/$$mode-$$corner.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || status=1; done; \
	  for corner in SS FF; do $(call verdict,$(flat_dir)/$$mode-$$corner.log); done; \
	done; \
	exit $$status

# clock trees at the slow corner, the partition first, since the top adds
# its trunk to the partition's own latencies; a run of each level at the fast
# corner before gives the note its gates' enable slacks there. The note names
# the layout by LAYOUT_SOURCE.
clock_dir := $(checks_dir)/clocks
LAYOUT_SOURCE ?= the layout in build/ at commit $(shell git rev-parse --short HEAD)

check-clocks:
	@rm -rf $(clock_dir)
	@mkdir -p $(clock_dir)
	@status=0; \
	for corner in FF SS; do \
	  suffix=; if [ $$corner = FF ]; then suffix=.fast; fi; \
	  $(call check_env,$(clock_dir)) CHECK_OUT=$(clock_dir) $(CLOCK_TARGETS) CHECK_LEVEL=rtr_port CHECK_CORNER=$$corner \
	    CHECK_SOURCE='$(LAYOUT_SOURCE)' CHECK_FAST_TAPS=$(clock_dir)/rtr_port.fast.taps \
	    CHECK_DATABASE=$(PORT_LAYOUT) CHECK_SPEF=$(PORT_PARASITICS) CHECK_SDC=$(CONSTRAINTS)/rtr_port.func.sdc \
	    $(PNR) scripts/clock_report.tcl > $(clock_dir)/rtr_port$$suffix.log 2>&1 || status=1; \
	  $(call verdict,$(clock_dir)/rtr_port$$suffix.log); \
	  $(call check_env,$(clock_dir)) CHECK_OUT=$(clock_dir) $(CLOCK_TARGETS) CHECK_LEVEL=rtr_slice CHECK_CORNER=$$corner \
	    CHECK_SOURCE='$(LAYOUT_SOURCE)' CHECK_FAST_TAPS=$(clock_dir)/rtr_slice.fast.taps \
	    CHECK_DATABASE=$(SLICE_LAYOUT) CHECK_SPEF=$(SLICE_PARASITICS) CHECK_SDC=$(CONSTRAINTS)/rtr_slice.func.sdc \
	    CHECK_PARTITION_VIEWS=$(PORT_VIEWS) CHECK_PARTITION_FIGURES=$(clock_dir)/rtr_port$$suffix.figures \
	    $(PNR) scripts/clock_report.tcl > $(clock_dir)/rtr_slice$$suffix.log 2>&1 || status=1; \
	  $(call verdict,$(clock_dir)/rtr_slice$$suffix.log); \
	done; \
	ls $(clock_dir)/*.taps.rst 2>/dev/null | sed 's/^/tap note: /'; \
	exit $$status

# horizontal wires across the centre of the placed top, one line of the table a cut
# The table is read back, so that a run that wrote no cut or an unreadable line fails.
crossings_dir := $(checks_dir)/crossings

check-crossings-slice:
	@rm -rf $(crossings_dir)
	@mkdir -p $(crossings_dir)
	@test -f $(SLICE_PLACED) || { echo "FAULT: no placed top at $(SLICE_PLACED)"; exit 1; }
	@status=0; \
	CHECK_DATABASE=$(SLICE_PLACED) CHECK_TABLE=$(crossings_dir)/rtr_slice.txt \
	  $(PNR) scripts/check_crossings.tcl > $(crossings_dir)/rtr_slice.log 2>&1 || status=1; \
	$(call verdict,$(crossings_dir)/rtr_slice.log); \
	awk 'NR == 1 {next} NF != 7 || $$7 !~ /^[0-9]+[.][0-9]+$$/ {bad = 1; exit} {rows++} END {exit bad || rows == 0}' \
	  $(crossings_dir)/rtr_slice.txt 2>/dev/null \
	  || { echo "FAULT: $(crossings_dir)/rtr_slice.txt holds no readable table of cuts"; status=1; }; \
	test ! -s $(crossings_dir)/rtr_slice.txt || echo "table: $(crossings_dir)/rtr_slice.txt"; \
	exit $$status
