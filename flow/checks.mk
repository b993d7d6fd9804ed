CHECKS := build/checks
CHECK_LAYOUT ?= $(FLOW)/final.odb
CHECK_NETLIST ?= $(FLOW)/final.v
CHECK_CHAINS ?= $(FLOW)/reports/scan_chains.txt

CHECK_GDS ?= $(FLOW)/final.gds
CHECK_DEF ?= $(FLOW)/final.def
ANTENNA_THREADS ?= 4

.PHONY: check-outline check-hold-buffers check-skew check-clock-slew scan-shift check-antennas \
	check-outline-bad check-hold-buffers-bad check-skew-bad check-clock-slew-bad scan-shift-bad check-eco-bad \
	check-antennas-bad

# targets on the final layout that sign-off does not measure
check-outline: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_LAYOUT) $(OPENROAD) scripts/check_outline.tcl 2>&1 | tee $(CHECKS)/check_outline.log | grep check_outline

check-hold-buffers: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_LAYOUT) $(OPENROAD) scripts/check_hold_buffers.tcl 2>&1 | tee $(CHECKS)/check_hold_buffers.log | grep check_hold_buffers

check-skew: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	@status=0; for mode in func shift; do \
		echo "CHECK_MODE=$$mode CHECK_DB=$(CHECK_LAYOUT) $(OPENROAD) scripts/check_skew.tcl"; \
		CHECK_MODE=$$mode CHECK_DB=$(CHECK_LAYOUT) $(OPENROAD) scripts/check_skew.tcl 2>&1 \
			| tee $(CHECKS)/check_skew_$$mode.log | grep check_skew || status=1; \
	done; exit $$status

check-clock-slew: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	@status=0; for mode in func shift; do \
		echo "CHECK_MODE=$$mode CHECK_DB=$(CHECK_LAYOUT) $(OPENROAD) scripts/check_clock_slew.tcl"; \
		CHECK_MODE=$$mode CHECK_DB=$(CHECK_LAYOUT) $(OPENROAD) scripts/check_clock_slew.tcl 2>&1 \
			| tee $(CHECKS)/check_clock_slew_$$mode.log | grep check_clock_slew || status=1; \
	done; exit $$status

scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS)
	scripts/scan_shift.sh $(CHECK_NETLIST) $(CHECK_CHAINS)

# Antenna ratios on the GDS, macros' own wiring included, with a diffusion
# counted only from the metal level that joins it. Takes about half an hour.
check-antennas: $(CHECK_GDS) $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	python3 scripts/check_antennas.py --gds $(CHECK_GDS) --top harmonium --def $(CHECK_DEF) \
		--lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef --out $(CHECKS)/antennas --threads $(ANTENNA_THREADS) \
		2>&1 | tee $(CHECKS)/check_antennas.log | grep check_antennas

# Each check must be seen to fail. These targets damage a copy of the layout or
# netlist and pass only when the check rejects it for that damage.
check-outline-bad: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_LAYOUT) $(OPENROAD) tests/cases/checks/bad_outline.tcl > $(CHECKS)/bad_outline.log 2>&1 \
		|| { tail -20 $(CHECKS)/bad_outline.log; exit 1; }
	@if CHECK_DB=$(CHECKS)/bad_outline.odb $(OPENROAD) scripts/check_outline.tcl \
		> $(CHECKS)/check_outline_bad.log 2>&1; then echo "check_outline passed a bad outline"; exit 1; fi
	grep "check_outline: FAIL die" $(CHECKS)/check_outline_bad.log
	@echo "check-outline-bad: rejected as expected"

check-hold-buffers-bad: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_LAYOUT) $(OPENROAD) tests/cases/checks/bad_hold_buffers.tcl > $(CHECKS)/bad_hold_buffers.log 2>&1 \
		|| { tail -20 $(CHECKS)/bad_hold_buffers.log; exit 1; }
	@if CHECK_DB=$(CHECKS)/bad_hold_buffers.odb $(OPENROAD) scripts/check_hold_buffers.tcl \
		> $(CHECKS)/check_hold_buffers_bad.log 2>&1; then echo "check_hold_buffers passed 9% of hold buffers"; exit 1; fi
	grep -E "check_hold_buffers: FAIL [0-9]+ hold buffers" $(CHECKS)/check_hold_buffers_bad.log
	@echo "check-hold-buffers-bad: rejected as expected"

check-skew-bad: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_LAYOUT) $(OPENROAD) tests/cases/checks/bad_skew.tcl > $(CHECKS)/bad_skew.log 2>&1 \
		|| { tail -20 $(CHECKS)/bad_skew.log; exit 1; }
	@if CHECK_DB=$(CHECKS)/bad_skew.odb $(OPENROAD) scripts/check_skew.tcl \
		> $(CHECKS)/check_skew_bad.log 2>&1; then echo "check_skew passed a clock delayed by 1 ns"; exit 1; fi
	grep "latest bad_skew_register/CLK" $(CHECKS)/check_skew_bad.log
	@echo "check-skew-bad: rejected as expected"

check-clock-slew-bad: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_LAYOUT) $(OPENROAD) tests/cases/checks/bad_clock_slew.tcl > $(CHECKS)/bad_clock_slew.log 2>&1 \
		|| { tail -20 $(CHECKS)/bad_clock_slew.log; exit 1; }
	@if CHECK_DB=$(CHECKS)/bad_clock_slew.odb $(OPENROAD) scripts/check_clock_slew.tcl \
		> $(CHECKS)/check_clock_slew_bad.log 2>&1; then echo "check_clock_slew passed an overloaded clock leaf"; exit 1; fi
	grep -m 3 "ns at bad_slew_" $(CHECKS)/check_clock_slew_bad.log
	@if CHECK_DB=$(CHECK_LAYOUT) CHECK_SDC=tests/cases/checks/tight_clock_slew.sdc $(OPENROAD) scripts/check_clock_slew.tcl \
		> $(CHECKS)/check_clock_slew_limit.log 2>&1; then echo "check_clock_slew passed a 50 ps clock-path limit"; exit 1; fi
	grep -E "check_clock_slew: FAIL func +clk_core +slow +rise" $(CHECKS)/check_clock_slew_limit.log
	@echo "check-clock-slew-bad: rejected as expected"

scan-shift-bad: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(CHECKS)
	awk -f tests/cases/checks/cut_scan_link.awk $(CHECK_NETLIST) > $(CHECKS)/cut_scan_link.v
	@if cmp -s $(CHECK_NETLIST) $(CHECKS)/cut_scan_link.v; then echo "no scan link cut in $(CHECK_NETLIST)"; exit 1; fi
	@if SCAN_SHIFT_DIR=$(CHECKS)/scan_shift_bad scripts/scan_shift.sh $(CHECKS)/cut_scan_link.v $(CHECK_CHAINS) \
		> $(CHECKS)/scan_shift_bad.log 2>&1; then echo "scan_shift passed a cut chain"; exit 1; fi
	grep "scan_shift: FAIL chain" $(CHECKS)/scan_shift_bad.log
	@echo "scan-shift-bad: rejected as expected"

# A gate on 100 um of Metal3 must fail, also with a diode that joins it only
# through Metal4, and pass with the diode joined through Metal3.
check-antennas-bad:
	@mkdir -p $(CHECKS)/antenna_cases
	$${PYTHON_EXE:?PYTHON_EXE names a Python with the klayout module} tests/cases/checks/antenna_cases.py $(CHECKS)/antenna_cases
	@for case in bad late_diode; do \
		if python3 scripts/check_antennas.py --gds $(CHECKS)/antenna_cases/antenna_$$case.gds --top antenna_case \
			--out $(CHECKS)/antenna_cases/$$case > $(CHECKS)/check_antennas_$$case.log 2>&1; then \
			echo "check_antennas passed antenna_$$case.gds"; exit 1; fi; \
		grep -E "check_antennas: (gate|FAIL 1 gates)" $(CHECKS)/check_antennas_$$case.log; \
	done
	python3 scripts/check_antennas.py --gds $(CHECKS)/antenna_cases/antenna_guarded.gds --top antenna_case \
		--out $(CHECKS)/antenna_cases/guarded | grep "check_antennas: PASS"
	@echo "check-antennas-bad: rejected as expected"

# The routed database before its ECO rounds still misses setup or hold, so the
# ECO stage's timing check must stop on it.
check-eco-bad: $(FLOW)/08_detail_route.odb
	@mkdir -p $(CHECKS)/eco_bad
	cp $(FLOW)/08_detail_route.odb $(CHECKS)/eco_bad/08_eco.odb
	for corner in slow fast; do cp $(FLOW)/08_detail_route_$$corner.spef $(CHECKS)/eco_bad/08_eco_$$corner.spef; done
	@if FLOW=$(CHECKS)/eco_bad CHECK_MODE=func $(OPENROAD) flow/eco_check.tcl > $(CHECKS)/eco_check_bad.log 2>&1; then \
		echo "eco_check passed a database before its ECO rounds"; exit 1; fi
	grep -E "^eco_check: (func|FAIL)" $(CHECKS)/eco_check_bad.log
	@echo "check-eco-bad: rejected as expected"
