# commands
SYNTH_THREADS ?= 8
PNR_THREADS ?= 4
SYNTH = gatesyn
PNR = laypnr -no_splash -threads $(PNR_THREADS) -exit
SIM = poppy sim
EQUIV = eqcheck
EQUIV_WALL_S ?= 1800

# the router's repair of a routed design, for the top's ECO stage
eco_hook_rtr_slice := tools/eco_repair.tcl

# synthesis, with the partition as a black box at the top
synth_blackbox_rtr_port :=
synth_blackbox_rtr_slice := rtr_port

$(BUILD)/%/synth.stamp: FORCE
	@mkdir -p $(@D)
	@scripts/design_files.py $(DESIGNS)/$*.json > $(@D)/files.txt
	@scripts/stamp.sh $@ '$(shell $(SYNTH) --version) $(synth_blackbox_$*)' tools/synth.tcl $(DESIGNS)/$*.json \
	  $(CONSTRAINTS)/$*.func.sdc /opt/signoff/sdc.tcl $(LIBERTY_SS) $(MACRO_LIBERTY) $$(cat $(@D)/files.txt)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@echo "synthesis of $*"
	@rm -rf $(@D)/stages
	@SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_FILES=$(@D)/files.txt SYNTH_SDC=$(CONSTRAINTS)/$*.func.sdc \
	SYNTH_LIBERTY='$(LIBERTY_SS)' SYNTH_MACRO_LIBERTY='$(MACRO_LIBERTY)' SYNTH_BLACKBOX='$(synth_blackbox_$*)' \
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(@D)/synth.log
	@head -n 6 $(@D)/cells.txt

# equivalence of the placed partition, or of another of its netlists, with its RTL, scan outputs left out
proof := $(BUILD)/rtr_port/equiv
PORT_PROOF ?= $(PORT_PLACED)

.PHONY: eqcheck-port
eqcheck-port: equiv-port

equiv-port: $(PORT_PROOF) $(BUILD)/rtr_port/synth.v
	@echo "equivalence of $(PORT_PROOF) with the RTL"
	@rm -rf $(proof)
	@mkdir -p $(proof)/in
	@cp -r $(BUILD)/rtr_port/stages $(proof)/in/stages
	@$(SYNTH) ref --top rtr_port $(addprefix --lib ,$(LIBERTY_SS)) --remove-port scan_out \
	  --findings $(proof)/in/reference.found -o $(proof)/in/reference.v $$(cat $(BUILD)/rtr_port/files.txt) > $(proof)/reference.log 2>&1 \
	  || { tail -n 20 $(proof)/reference.log; exit 1; }
	@PROOF_DESIGN=$(PORT_PROOF) PROOF_TOP=rtr_port PROOF_LEF='$(LEF)' PROOF_NETLIST=$(proof)/in/netlist.v PROOF_REMOVE='scan_out*' \
	  $(PNR) scripts/proof_netlist.tcl > $(proof)/netlist.log 2>&1 || { tail -n 20 $(proof)/netlist.log; exit 1; }
	@sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(LIBERTY_SS)))|" -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	  tools/eqcheck/rtr_port.yaml > $(proof)/job.yaml
	@cd $$(realpath $(proof)) && $(EQUIV) --config job.yaml > proof.log 2>&1 || { tail -n 20 proof.log; exit 1; }
	@grep -h "Verdict" $(proof)/proof.log
