# floorplan, placement and views of both levels
PLACE_THREADS ?= 8
OPENROAD ?= openroad
PYTHON3 ?= /usr/bin/python3

port_dir := $(BUILD)/rtr_port
slice_dir := $(BUILD)/rtr_slice
flow_common := flow/common.tcl flow/scan.tcl
port_views := $(port_dir)/views/rtr_port.lef $(port_dir)/views/rtr_port_slow.lib $(port_dir)/views/rtr_port_fast.lib \
  $(port_dir)/views/rtr_port_typical.lib

stage_env = RESULTS_DIR=$(abspath $(1)) NUM_CORES=$(PLACE_THREADS) FLOW_HOME=$(FLOW_HOME)

.PHONY: floorplan-port place-port cts-port route-port eco-port final-port gds-port views-port floorplan-slice place-slice cts-slice route-slice eco-slice final-slice gds-slice views-slice picture picture-final check-floorplan-port check-floorplan-slice \
  congestion-port congestion-slice
floorplan-port: $(port_dir)/floorplan.odb
place-port: $(port_dir)/place.odb
cts-port: $(port_dir)/cts.odb
route-port: $(port_dir)/route.odb
eco-port: $(port_dir)/eco.odb
final-port: $(port_dir)/final.odb
gds-port: $(port_dir)/final.gds
views-port: $(port_views)
views-slice: $(foreach file,.lef _slow.lib _fast.lib _typical.lib .sdc,$(slice_dir)/views/rtr_slice$(file))
floorplan-slice: $(slice_dir)/floorplan.odb
place-slice: $(slice_dir)/place.odb
cts-slice: $(slice_dir)/cts.odb
route-slice: $(slice_dir)/route.odb
eco-slice: $(slice_dir)/eco.odb
final-slice: $(slice_dir)/final.odb
gds-slice: $(slice_dir)/final.gds
picture: $(port_dir)/place.png $(slice_dir)/place.png
picture-final: $(port_dir)/final.png $(slice_dir)/final.png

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

# clock trees, routing and the final database
# Each stage starts from the database of the one before and reruns only when
# the content of its inputs changes. From the clock tree on, both modes are
# timed at the slow and the fast corner.
scene_env = CORNERS='SS FF' SHIFT_SDC_FILE=constraints/$(1).shift.sdc SDC_FILE=constraints/$(1).func.sdc DESIGN_NAME=$(1)
level_env_rtr_port :=
level_env_rtr_slice = PARTITION_VIEWS=$(abspath $(port_dir))/views PARTITION_LATENCY=$(abspath $(port_dir))/final.latency \
  ROUTE_ALLOW_CONGESTION=1 ROUTE_TIME_LIMIT=3600
# The top has an ECO script of its own (flow/rtr_slice/eco.tcl says why), and
# tools.mk may name a hook for it.
eco_script_rtr_port := flow/eco.tcl
eco_script_rtr_slice := flow/rtr_slice/eco.tcl
level_inputs_rtr_port :=
level_inputs_rtr_slice = $(port_views) $(port_dir)/final.latency

define late_stages
$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/place.odb $(level_inputs_$(1)) FORCE
	@scripts/stamp.sh $$@ '$(PNR) $(PLACE_THREADS)$(if $(level_env_$(1)), $(level_env_$(1)))' $(flow_common) flow/clock.tcl flow/$(1)/setup.tcl flow/$(1)/cts.tcl \
	  $(BUILD)/$(1)/place.odb $(level_inputs_$(1)) constraints/$(1).func.sdc constraints/$(1).shift.sdc

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	$(call stage_env,$(BUILD)/$(1)) $(call scene_env,$(1)) $(level_env_$(1)) \
	  $(PNR) flow/$(1)/cts.tcl > $(BUILD)/$(1)/cts.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/cts.log; exit 1; }
	@cat $(BUILD)/$(1)/cts.figures

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/cts.odb FORCE
	@scripts/stamp.sh $$@ '$(PNR) $(PLACE_THREADS)$(if $(level_env_$(1)), $(level_env_$(1)))' $(flow_common) flow/$(1)/setup.tcl flow/route.tcl \
	  $(BUILD)/$(1)/cts.odb $(level_inputs_$(1)) constraints/$(1).func.sdc constraints/$(1).shift.sdc

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.stamp
	$(call stage_env,$(BUILD)/$(1)) $(call scene_env,$(1)) $(level_env_$(1)) \
	  $(PNR) flow/route.tcl > $(BUILD)/$(1)/route.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/route.log; exit 1; }
	@cat $(BUILD)/$(1)/global_route.figures

$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/route.odb FORCE
	@scripts/stamp.sh $$@ '$(PNR) $(PLACE_THREADS)$(if $(level_env_$(1)), $(level_env_$(1)))' $(flow_common) flow/$(1)/setup.tcl $(eco_script_$(1)) $(eco_hook_$(1)) \
	  $(BUILD)/$(1)/route.odb $(level_inputs_$(1)) constraints/$(1).func.sdc constraints/$(1).shift.sdc

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.stamp
	$(call stage_env,$(BUILD)/$(1)) $(call scene_env,$(1)) $(level_env_$(1)) \
	  $(if $(eco_hook_$(1)),ECO_REPAIR_HOOK=$(abspath $(eco_hook_$(1)))) $(PNR) $(eco_script_$(1)) > $(BUILD)/$(1)/eco.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/eco.log; exit 1; }
	@cat $(BUILD)/$(1)/eco.figures

$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/eco.odb FORCE
	@scripts/stamp.sh $$@ '$(PNR) $(PLACE_THREADS)$(if $(level_env_$(1)), $(level_env_$(1)))' $(flow_common) flow/clock.tcl flow/$(1)/setup.tcl flow/final.tcl \
	  $(BUILD)/$(1)/eco.odb $(level_inputs_$(1)) constraints/$(1).func.sdc

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final.latency &: $(BUILD)/$(1)/final.stamp
	$(call stage_env,$(BUILD)/$(1)) DESIGN_NAME=$(1) SDC_FILE=constraints/$(1).func.sdc $(level_env_$(1)) \
	  $(PNR) flow/final.tcl > $(BUILD)/$(1)/final.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/final.log; exit 1; }
	@cat $(BUILD)/$(1)/final.figures
endef

$(eval $(call late_stages,rtr_port))
$(eval $(call late_stages,rtr_slice))

# The timing views come from an SDC without driving cells, one corner and one
# mode a session: each corner's functional view takes its scan ports' arcs from
# the shift view (scripts/scan_view_arcs.py).
define views
$(BUILD)/$(1)/views.sdc: constraints/$(1).func.sdc
	grep -v set_driving_cell $$< > $$@

$(BUILD)/$(1)/views_shift.sdc: constraints/$(1).shift.sdc
	grep -v set_driving_cell $$< > $$@

$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/views.sdc $(BUILD)/$(1)/views_shift.sdc FORCE
	@scripts/stamp.sh $$@ '$(PNR) $(PLACE_THREADS)$(if $(level_env_$(1)), $(level_env_$(1)))' $(flow_common) flow/$(1)/setup.tcl flow/views.tcl \
	  scripts/scan_view_arcs.py $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/views.sdc $(BUILD)/$(1)/views_shift.sdc \
	  $(level_inputs_$(1))

$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_slow.lib $(BUILD)/$(1)/views/$(1).sdc &: $(BUILD)/$(1)/views.stamp
	$(call view_corner,$(1),SS,slow)

$(BUILD)/$(1)/views/$(1)_fast.lib: $(BUILD)/$(1)/views.stamp
	$(call view_corner,$(1),FF,fast)

$(BUILD)/$(1)/views/$(1)_typical.lib: $(BUILD)/$(1)/views.stamp
	$(call view_corner,$(1),TT,typical)
endef

# level, corner, corner's name in the views
define view_corner
$(call stage_env,$(BUILD)/$(1)) DESIGN_NAME=$(1) SDC_FILE=$(BUILD)/$(1)/views.sdc CORNER=$(2) VIEW_MODE=func $(level_env_$(1)) \
	  $(PNR) flow/views.tcl > $(BUILD)/$(1)/views_$(2).log 2>&1 || { tail -n 20 $(BUILD)/$(1)/views_$(2).log; exit 1; }
	$(call stage_env,$(BUILD)/$(1)) DESIGN_NAME=$(1) SDC_FILE=$(BUILD)/$(1)/views_shift.sdc CORNER=$(2) VIEW_MODE=shift $(level_env_$(1)) \
	  $(PNR) flow/views.tcl > $(BUILD)/$(1)/views_$(2)_shift.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/views_$(2)_shift.log; exit 1; }
	$(PYTHON3) scripts/scan_view_arcs.py $(BUILD)/$(1)/views_raw/$(1)_$(3)_func.lib $(BUILD)/$(1)/views_raw/$(1)_$(3)_shift.lib \
	  $(BUILD)/$(1)/views/$(1)_$(3).lib
endef

$(eval $(call views,rtr_port))
$(eval $(call views,rtr_slice))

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

# GDS
# The open layout viewer streams the final DEF with the kit's cell layouts,
# and at the top with the partition's own GDS. The SRAM models have no
# layout in the kit, so their cells stay empty.
KLAYOUT ?= klayout
kit_lefs := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
kit_gds := $(foreach flavor,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
gds_lefs_rtr_port := $(kit_lefs)
gds_lefs_rtr_slice = $(kit_lefs) $(sram_lefs) $(abspath $(port_dir))/views/rtr_port.lef
gds_cells_rtr_port := $(kit_gds)
gds_cells_rtr_slice = $(kit_gds) $(port_dir)/final.gds
gds_empty_rtr_port :=
gds_empty_rtr_slice := fakeram7_.*

$(port_dir)/final.gds: $(port_dir)/final.def scripts/merge_gds.py
$(slice_dir)/final.gds: $(slice_dir)/final.def $(port_dir)/final.gds scripts/merge_gds.py

$(BUILD)/%/final.gds:
	$(KLAYOUT) -zz -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd def=$(BUILD)/$*/final.def -rd lefs='$(gds_lefs_$*)' \
	  -rd gds='$(gds_cells_$*)' -rd top=$* -rd empty='$(gds_empty_$*)' -rd out=$@ -r scripts/merge_gds.py \
	  > $(BUILD)/$*/gds.log 2>&1 || { tail -n 20 $(BUILD)/$*/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(BUILD)/$*/gds.log

# pictures
# The open tool draws the placed DEF large enough to show the cells, and the
# picture is then shrunk to half its width for the documents.
sram_lefs := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef
picture_lefs_rtr_port :=
picture_lefs_rtr_slice = $(sram_lefs) $(port_dir)/views/rtr_port.lef
picture_width_rtr_port := 1600
picture_width_rtr_slice := 2800

define draw
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(picture_lefs_$(1))' PICTURE_DEF=$(BUILD)/$(1)/$(2).def \
	  PICTURE_PNG=$(BUILD)/$(1)/$(2)_full.png PICTURE_WIDTH=$(picture_width_$(1)) \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/picture.log; exit 1; }
	$(PYTHON3) scripts/shrink_png.py $(BUILD)/$(1)/$(2)_full.png $(BUILD)/$(1)/$(2).png 2
endef

$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/picture.tcl scripts/shrink_png.py
	$(call draw,$*,place)

$(BUILD)/%/final.png: $(BUILD)/%/final.odb flow/picture.tcl scripts/shrink_png.py
	$(call draw,$*,final)

# global route of a placed level, for the overflow of the run table
congestion-port: $(port_dir)/place.odb
	$(call stage_env,$(port_dir)) DESIGN_NAME=rtr_port SDC_FILE=constraints/rtr_port.func.sdc \
	  $(PNR) flow/congestion.tcl > $(port_dir)/congestion.log 2>&1 || { tail -n 20 $(port_dir)/congestion.log; exit 1; }
	@grep -h "^Total" $(port_dir)/congestion.log

congestion-slice: $(slice_dir)/place.odb
	$(call stage_env,$(slice_dir)) DESIGN_NAME=rtr_slice PARTITION_VIEWS=$(abspath $(port_dir))/views SDC_FILE=constraints/rtr_slice.func.sdc \
	  $(PNR) flow/congestion.tcl > $(slice_dir)/congestion.log 2>&1 || { tail -n 20 $(slice_dir)/congestion.log; exit 1; }
	@grep -h "^Total" $(slice_dir)/congestion.log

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
