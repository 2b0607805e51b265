# Verification and sign-off targets, included by the Makefile

SIGNOFF_CONFIG = signoff/chakwal_dea.toml
SIGNOFF_JOBS = 8
XCHECK_DIR = build/xcheck
XCHECK_SOURCES = tb/xcheck_tb.sv $(wildcard rtl/*.sv) $(wildcard tb/macros/*.v) $(wildcard tb/cells/*.v)

.PHONY: vectors check-vectors bench function xcheck xcheck-bad early signoff ci

# Testbench vectors, regenerated into build and compared with the committed ones
vectors:
	python3 tests/gen_cases.py

check-vectors:
	rm -rf build/vectors
	python3 tests/gen_cases.py --out build/vectors
	diff -r tests/cases build/vectors --exclude='*_bad.tcl'

# Bench on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Four-state reset simulation in Icarus
$(XCHECK_DIR)/xcheck.vvp: $(XCHECK_SOURCES)
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -gno-assertions -s xcheck_tb -o $@ $(XCHECK_SOURCES) > $(XCHECK_DIR)/compile.log 2>&1 \
	  || (cat $(XCHECK_DIR)/compile.log; exit 1)

xcheck: $(XCHECK_DIR)/xcheck.vvp
	vvp -n $< > $(XCHECK_DIR)/xcheck.log 2>&1 || true
	tail -2 $(XCHECK_DIR)/xcheck.log
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# Resets released at once leave control outputs unknown, so the check must fail
xcheck-bad: $(XCHECK_DIR)/xcheck.vvp
	vvp -n $< +core_reset_cycles=0 +fabric_reset_cycles=0 > $(XCHECK_DIR)/xcheck_bad.log 2>&1 || true
	grep -q "^XCHECK FAIL" $(XCHECK_DIR)/xcheck_bad.log
	@echo "four-state check failed on the short reset, as expected"

# Constraints and taps of the placed design
early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(FLOW_DIR) --early $(FLOW_DIR)/4_place.odb --out build/signoff/early

# The routed block through the whole sign-off and the project's own scripts.
# Every part runs even when an earlier one fails, so that each gives its figures.
signoff: $(FLOW_DIR)/9_final.gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(FLOW_DIR) --out build/signoff/full || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(FLOW_DIR)/9_final.odb || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(MAKE) vt-share || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status

ci: function xcheck xcheck-bad check-vectors flow-ci early
