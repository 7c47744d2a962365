SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

BUILD ?= build
FLOW_BUILD ?= $(BUILD)/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FUNC ?= constraints/func.sdc
FLOW_SETTINGS := flow/settings.tcl flow/kit.tcl

# synthesis
SYNTH_NETLIST := $(FLOW_BUILD)/synth/drava.v
SYNTH_COMMAND = $(SYNTH) tools/synth.tcl $(FLOW_BUILD)/synth $(SDC_FUNC) $(RTL_FILES)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(FLOW_BUILD)/synth $(FLOW_BUILD)/logs
	$(SYNTH_COMMAND) > $(FLOW_BUILD)/logs/0_synth.log 2>&1

# layout, one stage a script, each from the database of the one before
PNR_COMMAND = $(PNR) -exit -log $(FLOW_BUILD)/logs/$(notdir $(basename $@)).log

$(FLOW_BUILD)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS)
	mkdir -p $(FLOW_BUILD)/logs
	$(PNR_COMMAND) flow/floorplan.tcl

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/1_floorplan.odb flow/pdn.tcl
	$(PNR_COMMAND) flow/pdn.tcl

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_pdn.odb flow/scan.tcl
	$(PNR_COMMAND) flow/scan.tcl

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/3_scan.odb flow/place.tcl $(SDC_FUNC)
	$(PNR_COMMAND) flow/place.tcl

$(FLOW_BUILD)/4_place.def $(FLOW_BUILD)/4_place.v: $(FLOW_BUILD)/4_place.odb ;

$(FLOW_BUILD)/reports/summary.txt: $(FLOW_BUILD)/4_place.odb flow/report.tcl $(SDC_FUNC)
	mkdir -p $(FLOW_BUILD)/reports
	$(PNR) -exit -log $(FLOW_BUILD)/logs/5_report.log flow/report.tcl

.PHONY: synth floorplan pdn scan place flow-reports
synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
scan: $(FLOW_BUILD)/3_scan.odb
place: $(FLOW_BUILD)/4_place.odb
flow-reports: $(FLOW_BUILD)/reports/summary.txt

# simulation, four-state, of the testbench on the rtl
SIM_TOP ?= drava_tb
SIM_RUN = $(SIM) sim $(MODEL_FILES) $(RTL_FILES) $(TB_FILES) --top $(SIM_TOP)

# equivalence of the placed netlist with the rtl
.PHONY: equivalence
equivalence: $(FLOW_BUILD)/4_place.odb
	sh tools/eqcheck/prove.sh $(FLOW_BUILD) $(RTL_FILES)
