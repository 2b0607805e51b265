# Clip-drop revision (chakwal_dea_eco), included by the Makefile

ECO_DIR ?= build/eco
ECO_RTL_DIR ?= $(ECO_DIR)/rtl
ECO_FLOW_DIR ?= $(ECO_DIR)/flow
ECO_PATCHES ?= eco/clip_drop.patch
ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(wildcard rtl/*.sv))

# The base's build folder, whose routed block the ECO starts from
ECO_BASE_DIR ?= $(FLOW_DIR)

# Chain order with the new flop. eco_clip.tcl writes it as scan_chains.txt,
# which the Makefile's stitch stage claims in any folder, so the placement
# stage keeps it under this name instead.
ECO_CHAINS = $(ECO_FLOW_DIR)/scan_chains_eco.txt

# The ECO's stages run in a make of their own whose FLOW_DIR is the ECO's
# folder, so that the Makefile's stamps and the views and scan rules serve
# them unchanged. Each target that starts that make runs eco-rtl first,
# since the synthesis key hashes the patched sources.
ECO_MAKE_VARIABLES = FLOW_DIR=$(ECO_FLOW_DIR) RTL="$(ECO_RTL)" ECO_BASE_DIR=$(ECO_BASE_DIR) \
  FINAL_STAGE=9_eco SCAN_DB=$(ECO_FLOW_DIR)/9_eco.odb SCAN_CHAINS=$(ECO_CHAINS)

.PHONY: eco-rtl eco-synth eco-place eco-route eco-timing eco-gds views-eco views-check-eco scan-shift-eco xcheck-eco \
  clock-tree-eco vt-share-eco bench-eco early-eco eco-dead-gate eco-dead-gate-bad signoff-run-eco

# Patched copy of the frozen RTL
# The patches are written against the repository root (a/rtl/...), hence -p2
# inside the copy. A hunk that does not match exactly fails the target. The
# copy is patched in a scratch folder of its own, so that a failed patch
# never leaves a half-patched ECO_RTL_DIR behind, and it replaces
# ECO_RTL_DIR only when its contents differ, so that parts of the sign-off
# that run side by side never see the folder vanish under them.
eco-rtl:
	@scratch=$(ECO_RTL_DIR).new.$$$$; \
	rm -rf $$scratch; mkdir -p $(dir $(ECO_RTL_DIR)); cp -r rtl $$scratch; \
	for patch_file in $(ECO_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p2 -d $$scratch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch_file \
	    || { echo "$$patch_file does not apply to rtl/"; rm -rf $$scratch; exit 1; }; \
	done; \
	if [ -d $(ECO_RTL_DIR) ] && diff -r -q $$scratch $(ECO_RTL_DIR) > /dev/null; then \
	  rm -rf $$scratch; echo "$(ECO_RTL_DIR) unchanged"; \
	else \
	  rm -rf $(ECO_RTL_DIR); mv $$scratch $(ECO_RTL_DIR); echo "$(ECO_RTL_DIR) written"; \
	fi

# Synthesis of the copy with the base flow script and settings
eco-synth: eco-rtl
	$(MAKE) --no-print-directory $(ECO_MAKE_VARIABLES) synth

# Layout of the ECO on the base's routed block
eco-place: eco-rtl
	$(MAKE) --no-print-directory $(ECO_MAKE_VARIABLES) $(ECO_FLOW_DIR)/8_eco_placed.odb

eco-route: eco-rtl
	$(MAKE) --no-print-directory $(ECO_MAKE_VARIABLES) $(ECO_FLOW_DIR)/9_eco.odb

eco-timing: eco-rtl
	$(MAKE) --no-print-directory $(ECO_MAKE_VARIABLES) $(ECO_FLOW_DIR)/reports/eco_clip_timing.txt

eco-gds: eco-rtl
	$(MAKE) --no-print-directory $(ECO_MAKE_VARIABLES) $(ECO_FLOW_DIR)/9_eco.gds

# Hand-off views, as the base's, in $(ECO_FLOW_DIR)/views
views-eco: eco-rtl
	$(MAKE) --no-print-directory $(ECO_MAKE_VARIABLES) views

views-check-eco: eco-rtl
	$(MAKE) --no-print-directory $(ECO_MAKE_VARIABLES) views-check

# Own checks on the ECO's database and RTL
scan-shift-eco: eco-rtl
	$(MAKE) --no-print-directory $(ECO_MAKE_VARIABLES) scan-shift

clock-tree-eco: eco-rtl
	$(MAKE) --no-print-directory $(ECO_MAKE_VARIABLES) clock-tree

vt-share-eco: eco-rtl
	$(MAKE) --no-print-directory $(ECO_MAKE_VARIABLES) vt-share

xcheck-eco: eco-rtl
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(ECO_DIR)/xcheck XCHECK_RTL="$(ECO_RTL)"

# Sign-off of the revision
ECO_SIGNOFF_CONFIG = signoff/chakwal_dea_eco.toml
ECO_SIGNOFF_DIR ?= build/signoff
ECO_SIGNOFF = signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D base=$(ECO_BASE_DIR) -D eco=$(ECO_FLOW_DIR)

# design_eco.json reads the patched sources from build/eco/rtl, whatever
# ECO_DIR says. A run from another ECO_DIR goes ahead only when that folder
# holds the same sources as its own copy.
ECO_DESIGN_RTL_DIR = build/eco/rtl
eco_design_rtl = @diff -rq $(ECO_RTL_DIR) $(ECO_DESIGN_RTL_DIR) > /dev/null \
  || { echo "design_eco.json reads $(ECO_DESIGN_RTL_DIR), which differs from $(ECO_RTL_DIR)"; exit 1; }

bench-eco: eco-rtl
	$(eco_design_rtl)
	$(ECO_SIGNOFF) --only lock,design,bench --out $(ECO_SIGNOFF_DIR)/eco_bench

# CI never builds the base's routed block, so the ECO's constraints are
# held to its netlist after the base flow's floorplan and scan stages. The
# synthesised netlist alone has no scan paths, so the scan ports' exceptions
# match nothing there and fail. SI is still open after the scan stage, which
# the early run takes as unstitched chains. These two stages feed nothing of
# the ECO's layout.
early-eco: eco-rtl
	$(MAKE) --no-print-directory $(ECO_MAKE_VARIABLES) scan
	$(ECO_SIGNOFF) --early $(ECO_FLOW_DIR)/3_scan.odb --out $(ECO_SIGNOFF_DIR)/eco_early

# Dead gate
# The ECO removes the base's next-state gate of buffer_accept_q, which the
# frozen check must be told of. Synthesis names that gate afresh at every
# build of the base, so the whole run passes the name that the placement
# stage's report gives as -D dead_gate. The report must name exactly one
# removed gate, and the gate must be a cell of the base's netlist and not of
# the ECO's.
ECO_REPORT ?= $(ECO_FLOW_DIR)/reports/eco_clip.txt
netlist_has_cell = awk -v name="$$2" '$$2 == name || $$2 == "\\" name {found = 1} END {exit !found}'
dead_gate = [ -f $(ECO_REPORT) ] || { echo "no report $(ECO_REPORT), which make eco-place writes" >&2; exit 1; }; \
  set -- $$(sed -n 's/^dead cells removed: //p' $(ECO_REPORT)); \
  [ "$$1" = 1 ] && [ $$\# = 3 ] \
    || { echo "$(ECO_REPORT) names $${1:-no} removed gates where the patch leaves exactly one: $$*" >&2; exit 1; }; \
  for netlist in $(ECO_BASE_DIR)/9_final.v $(ECO_FLOW_DIR)/9_eco.v; do \
    [ -f $$netlist ] || { echo "no netlist $$netlist" >&2; exit 1; }; \
  done; \
  $(netlist_has_cell) $(ECO_BASE_DIR)/9_final.v \
    || { echo "$$2 of $(ECO_REPORT) is no cell of the base's netlist $(ECO_BASE_DIR)/9_final.v" >&2; exit 1; }; \
  ! $(netlist_has_cell) $(ECO_FLOW_DIR)/9_eco.v \
    || { echo "$$2 of $(ECO_REPORT) is still a cell of the ECO's netlist $(ECO_FLOW_DIR)/9_eco.v" >&2; exit 1; }; \
  echo $$2

eco-dead-gate:
	@gate=$$($(dead_gate)) && echo "dead gate $$gate"

# Bad case: a report that names a gate which both netlists hold, as the
# report of an earlier base can
eco-dead-gate-bad:
	mkdir -p $(ECO_FLOW_DIR)/tests $(ECO_FLOW_DIR)/logs
	gate=`awk '$$1 ~ /_ASAP7_75t_/ && $$2 ~ /^[A-Za-z0-9_]+$$/ {print $$2; exit}' $(ECO_BASE_DIR)/9_final.v`; \
	  sed "s/^dead cells removed: 1 [^ ]*/dead cells removed: 1 $$gate/" $(ECO_REPORT) > $(ECO_FLOW_DIR)/tests/eco_clip_bad.txt
	! $(MAKE) --no-print-directory eco-dead-gate ECO_REPORT=$(ECO_FLOW_DIR)/tests/eco_clip_bad.txt \
	  > $(ECO_FLOW_DIR)/logs/eco_dead_gate_bad.log 2>&1
	grep -q "is still a cell of the ECO's netlist" $(ECO_FLOW_DIR)/logs/eco_dead_gate_bad.log
	@echo "dead gate lookup failed on a gate that the ECO keeps, as expected"

# The whole sign-off run, which passes only on SIGNOFF PASS
signoff-run-eco: eco-rtl
	$(eco_design_rtl)
	mkdir -p $(ECO_SIGNOFF_DIR)
	gate=$$($(dead_gate)) && echo "dead gate $$gate" && \
	  $(ECO_SIGNOFF) -D dead_gate=$$gate --out $(ECO_SIGNOFF_DIR)/eco_full 2>&1 | tee $(ECO_SIGNOFF_DIR)/eco_full.log
	tail -1 $(ECO_SIGNOFF_DIR)/eco_full.log | grep -q '^SIGNOFF PASS'

# Stages, in the ECO's own make
ifeq ($(FLOW_DIR),$(ECO_FLOW_DIR))

# The base's stamp stands in the key for its routed database, which spares
# hashing that database at every make. A base folder without stamps makes
# every ECO stage run again.
ECO_BASE_DB = $(ECO_BASE_DIR)/9_final.odb
ECO_BASE_INPUTS = $(ECO_BASE_DIR)/stamps/9_final.odb $(ECO_BASE_DIR)/scan_chains.txt

# The first line runs under make -n too, so that a dry run without the
# base's routed block fails here rather than listing commands that can't run.
$(FLOW_DIR)/8_eco_placed.odb $(ECO_CHAINS) &: \
  $(call stage,8_eco_placed.odb,1_synth.v,flow/eco_clip.tcl flow/eco_session.tcl $(ECO_BASE_INPUTS),ECO_BASE_DIR ECO_REGISTERS)
	+@[ -f $(ECO_BASE_DB) ] || { echo "no base database $(ECO_BASE_DB): the ECO starts from the base's routed block"; exit 1; }
	mkdir -p $(FLOW_DIR)/logs
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_NETLIST=$(FLOW_DIR)/1_synth.v $(if $(ECO_REGISTERS),ECO_REGISTERS="$(ECO_REGISTERS)") \
	  $(TIME) $(OPENROAD) flow/eco_clip.tcl > $(FLOW_DIR)/logs/8_eco_placed.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/8_eco_placed.log; exit 1)
	mv $(FLOW_DIR)/scan_chains.txt $(ECO_CHAINS)
	$(call stamp,8_eco_placed.odb)

# The script checks free memory as well, against the same figure.
$(FLOW_DIR)/9_eco.odb $(FLOW_DIR)/9_eco.def $(FLOW_DIR)/9_eco.v $(FLOW_DIR)/9_eco.spef &: \
  $(call stage,9_eco.odb,8_eco_placed.odb,flow/eco_clip_route.tcl flow/held_route.py)
	$(route_memory)
	ROUTE_MEMORY_GB=$(ROUTE_MEMORY_GB) $(TIME) $(OPENROAD_ROUTE) flow/eco_clip_route.tcl > $(FLOW_DIR)/logs/9_eco.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/9_eco.log; exit 1)
	$(call stamp,9_eco.odb)

# Accept paths of the base and of the ECO, in both modes at both corners.
# Every session runs even when one fails, and the summary lines are
# collected in one report.
$(FLOW_DIR)/reports/eco_clip_timing.txt: \
  $(call stage,reports/eco_clip_timing.txt,9_eco.odb,flow/eco_clip_timing.tcl flow/timing_session.tcl $(TIMING_INPUTS) $(ECO_BASE_INPUTS))
	status=0; for label in base eco; do \
	  if [ $$label = base ]; then database=$(ECO_BASE_DB); spef=$(ECO_BASE_DIR)/9_final.spef; \
	  else database=$(FLOW_DIR)/9_eco.odb; spef=$(FLOW_DIR)/9_eco.spef; fi; \
	  for mode in func shift; do \
	    for corner in SS FF; do \
	      log=$(FLOW_DIR)/logs/eco_timing_$${label}_$${mode}_$$corner.log; \
	      ECO_TIMING_DB=$$database ECO_TIMING_SPEF=$$spef ECO_TIMING_LABEL=$$label ECO_TIMING_MODE=$$mode \
	        ECO_TIMING_CORNER=$$corner $(OPENROAD) flow/eco_clip_timing.tcl > $$log 2>&1 \
	        || { status=1; tail -5 $$log; }; \
	    done; \
	  done; \
	done; \
	cat $(FLOW_DIR)/reports/eco_clip_timing_*_*_*.txt > $@; \
	cat $@; \
	exit $$status
	$(call stamp,reports/eco_clip_timing.txt)

# Streamed as the base's 9_final.gds, with the fakeram and fakeregfile
# cells left empty
$(FLOW_DIR)/9_eco.gds: $(call stage,9_eco.gds,9_eco.odb)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --reference-dir $(FLOW_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
	GDS_ALLOW_EMPTY='fake.*' $(TIME) klayout -zz -rd design_name=chakwal_dea -rd in_def=$(FLOW_DIR)/9_eco.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/9_eco_gds.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/9_eco_gds.log; exit 1)
	$(call stamp,9_eco.gds)

# Views and scan rules of the ECO's database, which the first reading of
# views.mk and scan.mk left out for want of its key
include views.mk scan.mk

endif
