# Chakwal-DEA build

FLOW_DIR ?= build/flow
RTL ?= $(wildcard rtl/*.sv)
export FLOW_DIR
export RTL
# abc hangs with a long TMPDIR
export TMPDIR = /tmp

YOSYS = yosys
OPENROAD = openroad -no_init -threads 4 -exit
OPENROAD_ROUTE = openroad -no_init -threads 8 -exit
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TIME = /usr/bin/time -f "%e s elapsed"
SETTINGS = flow/settings.tcl

.DELETE_ON_ERROR:

.PHONY: synth floorplan scan place cts groute droute route-repair final gds layout picture flow-ci check-constraints check-floorplan check-floorplan-bad clean-flow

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

cts: $(FLOW_DIR)/6_cts.odb
groute: $(FLOW_DIR)/7_groute.odb
droute: $(FLOW_DIR)/8_droute.odb
route-repair: $(FLOW_DIR)/8_repair.odb
final: $(FLOW_DIR)/9_final.odb
gds: $(FLOW_DIR)/9_final.gds
layout: gds

$(FLOW_DIR)/6_tree.odb: $(FLOW_DIR)/5_stitch.odb flow/cts.tcl constraints/func.sdc $(SETTINGS)
	$(TIME) $(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/logs/6_tree.log 2>&1

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/6_tree.odb flow/cts_repair.tcl constraints/func.sdc $(SETTINGS)
	$(TIME) $(OPENROAD) flow/cts_repair.tcl > $(FLOW_DIR)/logs/6_cts.log 2>&1

$(FLOW_DIR)/7_groute.odb: $(FLOW_DIR)/6_cts.odb flow/groute.tcl $(SETTINGS)
	$(TIME) $(OPENROAD) flow/groute.tcl > $(FLOW_DIR)/logs/7_groute.log 2>&1

$(FLOW_DIR)/8_droute.odb: $(FLOW_DIR)/7_groute.odb flow/droute.tcl $(SETTINGS)
	$(TIME) $(OPENROAD_ROUTE) flow/droute.tcl > $(FLOW_DIR)/logs/8_droute.log 2>&1

$(FLOW_DIR)/8_repair.odb: $(FLOW_DIR)/8_droute.odb flow/route_repair.tcl $(SETTINGS)
	$(TIME) $(OPENROAD_ROUTE) flow/route_repair.tcl > $(FLOW_DIR)/logs/8_repair.log 2>&1

# The route repair stage (make route-repair) has not yet finished on this
# block: its detailed route outgrew the machine's 47 GB. The finished
# database is therefore taken from the detailed route unless
# FINAL_SOURCE=8_repair is given.
FINAL_SOURCE ?= 8_droute
export FINAL_SOURCE
$(FLOW_DIR)/9_final.odb: $(FLOW_DIR)/$(FINAL_SOURCE).odb flow/finish.tcl $(SETTINGS)
	$(TIME) $(OPENROAD) flow/finish.tcl > $(FLOW_DIR)/logs/9_final.log 2>&1

# The fakeram and fakeregfile macros have no layout, so their cells stay
# empty in the stream.
$(FLOW_DIR)/9_final.gds: $(FLOW_DIR)/9_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --reference-dir $(FLOW_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
	GDS_ALLOW_EMPTY='fake.*' $(TIME) klayout -zz -rd design_name=chakwal_dea -rd in_def=$(FLOW_DIR)/9_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/9_gds.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/9_gds.log; exit 1)

picture:
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# Checks

check-constraints: $(FLOW_DIR)/4_place.odb constraints/func.sdc constraints/shift.sdc
	$(OPENROAD) flow/constraints.tcl > $(FLOW_DIR)/logs/constraints.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/constraints.log; exit 1)

check-floorplan: $(FLOW_DIR)/5_stitch.odb
	CHECK_DB=$(FLOW_DIR)/5_stitch.odb CHECK_CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1 \
	  || (tail -40 $(FLOW_DIR)/logs/check_floorplan.log; exit 1)
	tail -9 $(FLOW_DIR)/logs/check_floorplan.log

# The committed bad case must fail, and for each of its faults.
check-floorplan-bad: $(FLOW_DIR)/5_stitch.odb
	$(OPENROAD) tests/cases/floorplan_bad.tcl > $(FLOW_DIR)/logs/floorplan_bad.log 2>&1
	! CHECK_DB=$(FLOW_DIR)/tests/floorplan_bad.odb CHECK_CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1
	grep -q "FAIL orientation" $(FLOW_DIR)/logs/check_floorplan_bad.log
	grep -q "FAIL pin side" $(FLOW_DIR)/logs/check_floorplan_bad.log
	grep -q "FAIL channel" $(FLOW_DIR)/logs/check_floorplan_bad.log
	grep -qF "chain 0 ends on scan_out[14]" $(FLOW_DIR)/logs/check_floorplan_bad.log
	grep -qF "scan_out[15] on tie cell" $(FLOW_DIR)/logs/check_floorplan_bad.log
	grep -q "FAIL chain clock" $(FLOW_DIR)/logs/check_floorplan_bad.log
	@echo "bad floorplan case failed as expected"

flow-ci: stitch check-constraints check-floorplan check-floorplan-bad

clean-flow:
	rm -rf $(FLOW_DIR)

# Verification, sign-off and continuous integration
include verify.mk

# Hand-off views and own layout checks
include views.mk

# Scan chains and their shift simulation
include scan.mk
