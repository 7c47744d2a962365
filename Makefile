# the tools and their command lines
include tools/tools.mk

SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG := signoff/drava.toml
TESTS := workload random backpressure conflicts outoftile frac40 tables core_reset fabric_reset
TB_FILES := tb/drava_tb.sv
MODEL_FILES := $(wildcard tb/models/*.v)

.PHONY: all test cases check-model check-cases sim bench ci-signoff flow-ci check-floorplan early signoff clean
all: flow-reports

# reference model and the cases it writes
cases:
	$(PYTHON) model/make_cases.py

check-model:
	$(PYTHON) model/check_model.py --cases tests/cases

check-cases:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases
	diff -r --exclude=.gitkeep tests/cases $(BUILD)/cases

# four-state simulation of every testbench run
sim: $(addprefix $(BUILD)/sim/,$(addsuffix .log,$(TESTS)))

$(BUILD)/sim/%.log: $(RTL_FILES) $(TB_FILES) $(MODEL_FILES)
	mkdir -p $(BUILD)/sim
	$(SIM_RUN) +test=$* > $@ 2>&1 || (tail -20 $@; false)
	tail -1 $@ | grep -qx 'BENCH PASS'

# sign-off checks on the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci

# flow through global placement, and its checks
flow-ci: flow-reports check-floorplan equivalence early

check-floorplan: $(FLOW_BUILD)/4_place.odb
	DEF=$(FLOW_BUILD)/4_place.def openroad -no_init -exit scripts/check_floorplan.tcl
	sh tests/cases/turned_macro.sh $(FLOW_BUILD)/4_place.def $(FLOW_BUILD)/tests

early: $(FLOW_BUILD)/4_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/4_place.def --out $(BUILD)/signoff/early

# what continuous integration runs
test: check-model check-cases sim ci-signoff flow-ci

clean:
	rm -rf $(BUILD)/*
