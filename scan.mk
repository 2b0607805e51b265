# Scan chains and their shift simulation, included by the Makefile

SCAN_DB ?= $(FLOW_DIR)/5_stitch.odb
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt

# The stage that SCAN_DB names needs a key when the rules are read. The ECO's
# database gets its key in eco.mk, which reads this file again.
ifdef key.$(notdir $(SCAN_DB))

SCAN_DIR = $(FLOW_DIR)/scan_shift
SCAN_NETLIST = $(SCAN_DIR)/$(basename $(notdir $(SCAN_DB))).v
SCAN_NETLIST_PRODUCT = scan_shift/$(basename $(notdir $(SCAN_DB))).v
SCAN_SHIFT = python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(SCAN_DIR)

.PHONY: scan-shift scan-shift-bad

# Shift simulation of the chains that stage 5_stitch ordered

$(SCAN_NETLIST): $(call stage,$(SCAN_NETLIST_PRODUCT),$(notdir $(SCAN_DB)),scripts/scan_shift.tcl)
	mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ $(OPENROAD) scripts/scan_shift.tcl > $(FLOW_DIR)/logs/scan_netlist.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/scan_netlist.log; exit 1)
	$(call stamp,$(SCAN_NETLIST_PRODUCT))

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(TIME) $(SCAN_SHIFT) --chains $(SCAN_CHAINS) > $(FLOW_DIR)/logs/scan_shift.log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/logs/scan_shift.log; exit 1)
	grep -q "^SCAN SHIFT PASS" $(FLOW_DIR)/logs/scan_shift.log
	tail -24 $(FLOW_DIR)/logs/scan_shift.log

# Two broken order files must each fail: the first two flops of chain 0
# swapped, and the two fabric chains' numbers exchanged.
scan-shift-bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	awk 'NR == 2 {held = $$0; name = $$4; next} \
	  NR == 3 {split(held, field); print field[1], field[2], field[3], $$4, field[5]; $$4 = name; print; next} \
	  {print}' $(SCAN_CHAINS) > $(SCAN_DIR)/chains_swapped.txt
	awk '$$1 == 14 {$$1 = 15; print; next} $$1 == 15 {$$1 = 14} {print}' $(SCAN_CHAINS) > $(SCAN_DIR)/chains_exchanged.txt
	! $(SCAN_SHIFT) --chains $(SCAN_DIR)/chains_swapped.txt > $(FLOW_DIR)/logs/scan_shift_swapped.log 2>&1
	grep -q "^SCAN SHIFT FAIL" $(FLOW_DIR)/logs/scan_shift_swapped.log
	grep -q "^chain 0: 2 flops hold bits of another position" $(FLOW_DIR)/logs/scan_shift_swapped.log
	! $(SCAN_SHIFT) --chains $(SCAN_DIR)/chains_exchanged.txt > $(FLOW_DIR)/logs/scan_shift_exchanged.log 2>&1
	grep -q "^SCAN SHIFT FAIL" $(FLOW_DIR)/logs/scan_shift_exchanged.log
	grep -q "^chain 14: measured length and inversion" $(FLOW_DIR)/logs/scan_shift_exchanged.log
	@echo "both broken chain orders failed, as expected"

endif
