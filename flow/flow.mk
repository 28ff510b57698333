# floorplan, placement and views of both levels
PLACE_THREADS ?= 8
OPENROAD ?= openroad
PYTHON3 ?= /usr/bin/python3

port_dir := $(BUILD)/rtr_port
slice_dir := $(BUILD)/rtr_slice
flow_common := flow/common.tcl flow/scan.tcl
port_views := $(port_dir)/views/rtr_port.lef $(port_dir)/views/rtr_port_slow.lib

stage_env = RESULTS_DIR=$(abspath $(1)) NUM_CORES=$(PLACE_THREADS) FLOW_HOME=$(FLOW_HOME)

.PHONY: floorplan-port place-port views-port floorplan-slice place-slice picture check-floorplan-port check-floorplan-slice \
  congestion-port congestion-slice
floorplan-port: $(port_dir)/floorplan.odb
place-port: $(port_dir)/place.odb
views-port: $(port_views) $(port_dir)/views/rtr_port_fast.lib $(port_dir)/views/rtr_port_typical.lib
floorplan-slice: $(slice_dir)/floorplan.odb
place-slice: $(slice_dir)/place.odb
picture: $(port_dir)/place.png $(slice_dir)/place.png

# partition
$(port_dir)/floorplan.stamp: $(port_dir)/synth.v FORCE
	@scripts/stamp.sh $@ '$(PNR) $(PLACE_THREADS)' $(flow_common) flow/rtr_port/setup.tcl flow/rtr_port/floorplan.tcl \
	  flow/rtr_port/pdn.tcl $(port_dir)/synth.v constraints/rtr_port.func.sdc

$(port_dir)/floorplan.odb: $(port_dir)/floorplan.stamp
	$(call stage_env,$(port_dir)) NETLIST=$(port_dir)/synth.v SDC_FILE=constraints/rtr_port.func.sdc \
	  $(PNR) flow/rtr_port/floorplan.tcl > $(port_dir)/floorplan.log 2>&1 || { tail -n 20 $(port_dir)/floorplan.log; exit 1; }
	@cat $(port_dir)/floorplan.figures

$(port_dir)/place.stamp: $(port_dir)/floorplan.odb FORCE
	@scripts/stamp.sh $@ '$(PNR) $(PLACE_THREADS)' $(flow_common) flow/rtr_port/setup.tcl flow/rtr_port/place.tcl \
	  $(port_dir)/floorplan.odb constraints/rtr_port.func.sdc

$(port_dir)/place.odb: $(port_dir)/place.stamp
	$(call stage_env,$(port_dir)) SDC_FILE=constraints/rtr_port.func.sdc \
	  $(PNR) flow/rtr_port/place.tcl > $(port_dir)/place.log 2>&1 || { tail -n 20 $(port_dir)/place.log; exit 1; }
	@cat $(port_dir)/place.figures

# The timing views come from an SDC without driving cells, one corner a session.
$(port_dir)/views.sdc: constraints/rtr_port.func.sdc
	grep -v set_driving_cell $< > $@

$(port_dir)/views.stamp: $(port_dir)/place.odb $(port_dir)/views.sdc FORCE
	@scripts/stamp.sh $@ '$(PNR) $(PLACE_THREADS)' $(flow_common) flow/rtr_port/setup.tcl flow/rtr_port/views.tcl \
	  $(port_dir)/place.odb $(port_dir)/views.sdc

$(port_dir)/views/rtr_port.lef $(port_dir)/views/rtr_port_slow.lib &: $(port_dir)/views.stamp
	$(call stage_env,$(port_dir)) SDC_FILE=$(port_dir)/views.sdc CORNER=SS \
	  $(PNR) flow/rtr_port/views.tcl > $(port_dir)/views_SS.log 2>&1 || { tail -n 20 $(port_dir)/views_SS.log; exit 1; }

$(port_dir)/views/rtr_port_fast.lib: $(port_dir)/views.stamp
	$(call stage_env,$(port_dir)) SDC_FILE=$(port_dir)/views.sdc CORNER=FF \
	  $(PNR) flow/rtr_port/views.tcl > $(port_dir)/views_FF.log 2>&1 || { tail -n 20 $(port_dir)/views_FF.log; exit 1; }

$(port_dir)/views/rtr_port_typical.lib: $(port_dir)/views.stamp
	$(call stage_env,$(port_dir)) SDC_FILE=$(port_dir)/views.sdc CORNER=TT \
	  $(PNR) flow/rtr_port/views.tcl > $(port_dir)/views_TT.log 2>&1 || { tail -n 20 $(port_dir)/views_TT.log; exit 1; }

# top
$(slice_dir)/floorplan.stamp: $(slice_dir)/synth.v $(port_views) FORCE
	@scripts/stamp.sh $@ '$(PNR) $(PLACE_THREADS)' $(flow_common) flow/rtr_slice/setup.tcl flow/rtr_slice/floorplan.tcl \
	  flow/rtr_slice/pdn.tcl $(slice_dir)/synth.v $(port_views) constraints/rtr_slice.func.sdc

$(slice_dir)/floorplan.odb: $(slice_dir)/floorplan.stamp
	$(call stage_env,$(slice_dir)) PARTITION_VIEWS=$(abspath $(port_dir))/views NETLIST=$(slice_dir)/synth.v SDC_FILE=constraints/rtr_slice.func.sdc \
	  $(PNR) flow/rtr_slice/floorplan.tcl > $(slice_dir)/floorplan.log 2>&1 || { tail -n 20 $(slice_dir)/floorplan.log; exit 1; }
	@cat $(slice_dir)/floorplan.figures

$(slice_dir)/place.stamp: $(slice_dir)/floorplan.odb $(port_views) FORCE
	@scripts/stamp.sh $@ '$(PNR) $(PLACE_THREADS)' $(flow_common) flow/rtr_slice/setup.tcl flow/rtr_slice/place.tcl \
	  $(slice_dir)/floorplan.odb $(port_views) constraints/rtr_slice.func.sdc

$(slice_dir)/place.odb: $(slice_dir)/place.stamp
	$(call stage_env,$(slice_dir)) PARTITION_VIEWS=$(abspath $(port_dir))/views SDC_FILE=constraints/rtr_slice.func.sdc \
	  $(PNR) flow/rtr_slice/place.tcl > $(slice_dir)/place.log 2>&1 || { tail -n 20 $(slice_dir)/place.log; exit 1; }
	@cat $(slice_dir)/place.figures

# pictures
# The open tool draws the placed DEF large enough to show the cells, and the
# picture is then shrunk to half its width for the documents.
sram_lefs := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef
picture_lefs_rtr_port :=
picture_lefs_rtr_slice = $(sram_lefs) $(port_dir)/views/rtr_port.lef
picture_width_rtr_port := 1600
picture_width_rtr_slice := 2800

$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/picture.tcl scripts/shrink_png.py
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(picture_lefs_$*)' PICTURE_DEF=$(BUILD)/$*/place.def \
	  PICTURE_PNG=$(BUILD)/$*/place_full.png PICTURE_WIDTH=$(picture_width_$*) \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || { tail -n 20 $(BUILD)/$*/picture.log; exit 1; }
	$(PYTHON3) scripts/shrink_png.py $(BUILD)/$*/place_full.png $@ 2

# global route of a placed level, for the overflow of the run table
congestion-port: $(port_dir)/place.odb
	$(call stage_env,$(port_dir)) DESIGN_NAME=rtr_port SDC_FILE=constraints/rtr_port.func.sdc \
	  $(PNR) flow/congestion.tcl > $(port_dir)/congestion.log 2>&1 || { tail -n 20 $(port_dir)/congestion.log; exit 1; }
	@grep -h "^Total\|GRT-9012" $(port_dir)/congestion.log

congestion-slice: $(slice_dir)/place.odb
	$(call stage_env,$(slice_dir)) DESIGN_NAME=rtr_slice PARTITION_VIEWS=$(abspath $(port_dir))/views SDC_FILE=constraints/rtr_slice.func.sdc \
	  $(PNR) flow/congestion.tcl > $(slice_dir)/congestion.log 2>&1 || { tail -n 20 $(slice_dir)/congestion.log; exit 1; }
	@grep -h "^Total\|GRT-9012" $(slice_dir)/congestion.log

# floorplan and scan targets, held at the floorplan and after placement
check_floorplan = for stage in floorplan place; do \
	  CHECK_LEVEL=$(1) CHECK_STAGE=$$stage CHECK_DATABASE=$(BUILD)/$(1)/$$stage.odb \
	    $(PNR) scripts/check_floorplan.tcl > $(BUILD)/$(1)/check_$$stage.log 2>&1 \
	    || { grep -h "^FAULT\|^Error" $(BUILD)/$(1)/check_$$stage.log; exit 1; }; \
	  tail -n 1 $(BUILD)/$(1)/check_$$stage.log; \
	done

check-floorplan-port: $(port_dir)/place.odb
	@$(call check_floorplan,rtr_port)

check-floorplan-slice: $(slice_dir)/place.odb
	@$(call check_floorplan,rtr_slice)
