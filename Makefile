# Chakwal-DEA build

FLOW_DIR ?= build/flow
RTL ?= $(wildcard rtl/*.sv)
export FLOW_DIR
export RTL
# abc hangs with a long TMPDIR
export TMPDIR = /tmp

YOSYS = yosys
OPENROAD = openroad -no_init -threads 4 -exit
TIME = /usr/bin/time -f "%e s elapsed"
SETTINGS = flow/settings.tcl

.DELETE_ON_ERROR:

.PHONY: synth floorplan scan place picture flow-ci check-constraints check-floorplan check-floorplan-bad clean-flow

# Flow stages

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/3_scan.odb
place: $(FLOW_DIR)/4_place.odb

$(FLOW_DIR)/1_synth.v: $(RTL) flow/synth.tcl $(SETTINGS)
	mkdir -p $(FLOW_DIR)/logs
	$(TIME) $(YOSYS) -c flow/synth.tcl > $(FLOW_DIR)/logs/1_synth.log 2>&1

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(SETTINGS)
	$(TIME) $(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/logs/2_floorplan.log 2>&1

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/2_floorplan.odb flow/scan.tcl $(SETTINGS)
	$(TIME) $(OPENROAD) flow/scan.tcl > $(FLOW_DIR)/logs/3_scan.log 2>&1

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_scan.odb flow/place.tcl constraints/func.sdc $(SETTINGS)
	$(TIME) $(OPENROAD) flow/place.tcl > $(FLOW_DIR)/logs/4_place.log 2>&1

picture: $(FLOW_DIR)/4_place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# Checks

check-constraints: $(FLOW_DIR)/4_place.odb constraints/func.sdc constraints/shift.sdc
	$(OPENROAD) flow/constraints.tcl > $(FLOW_DIR)/logs/constraints.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/constraints.log; exit 1)

check-floorplan: $(FLOW_DIR)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1 \
	  || (tail -40 $(FLOW_DIR)/logs/check_floorplan.log; exit 1)
	tail -3 $(FLOW_DIR)/logs/check_floorplan.log

# The committed bad case must fail, and for each of its faults.
check-floorplan-bad: $(FLOW_DIR)/4_place.odb
	$(OPENROAD) tests/cases/floorplan_bad.tcl > $(FLOW_DIR)/logs/floorplan_bad.log 2>&1
	! CHECK_DB=$(FLOW_DIR)/tests/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1
	grep -q "FAIL orientation" $(FLOW_DIR)/logs/check_floorplan_bad.log
	grep -q "FAIL pin side" $(FLOW_DIR)/logs/check_floorplan_bad.log
	grep -q "FAIL channel" $(FLOW_DIR)/logs/check_floorplan_bad.log
	@echo "bad floorplan case failed as expected"

flow-ci: place check-constraints check-floorplan check-floorplan-bad

clean-flow:
	rm -rf $(FLOW_DIR)

# Verification, sign-off and continuous integration
include verify.mk
