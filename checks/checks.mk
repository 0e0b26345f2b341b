# Project checks beyond sign-off

include tools/checks.mk

CHECKS_BUILD := build/checks
LAYOUT_BUILD := build/utr
CHECKS_THREADS := 4

# inputs, each overridable on the command line
FLOORPLAN_DEF ?= $(LAYOUT_BUILD)/placed.def
SCAN_NETLIST ?= $(firstword $(wildcard $(LAYOUT_BUILD)/final.v) $(LAYOUT_BUILD)/placed.v)
OCC_NETLIST ?= $(LAYOUT_BUILD)/final.v
XPROP_NETLIST ?= $(LAYOUT_BUILD)/synth.v
CLOCKS_DEF ?= $(firstword $(wildcard $(LAYOUT_BUILD)/final.def $(LAYOUT_BUILD)/cts.def) $(LAYOUT_BUILD)/placed.def)
CLOCKS_SPEF_ss ?= $(if $(wildcard $(LAYOUT_BUILD)/final.def),$(LAYOUT_BUILD)/final_slow.spef)
CLOCKS_SPEF_ff ?= $(if $(wildcard $(LAYOUT_BUILD)/final.def),$(LAYOUT_BUILD)/final_fast.spef)

# tools
CHECK_OPENROAD := openroad -threads $(CHECKS_THREADS) -no_init -no_splash -exit
CHECK_TCLSH := tclsh
GATE_COMPILE := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=
GATE_RUN := vvp -n

# kit models
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SRAM_NAMES_CHECKS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CHECK_SRAMS := $(foreach name,$(SRAM_NAMES_CHECKS),$(CHECKS_BUILD)/models/$(name).v)
GATE_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(CHECK_SRAMS)
LIBRARY_MODELS := $(addprefix -v ,$(GATE_MODELS))

# an input that is missing fails the check
need = @test -f $(2) || { echo "$(1): missing input $(2)"; echo "$(1) FAIL"; exit 1; }

.PHONY: checks check-floorplan check-scan check-occ check-xprop check-clocks check-cases

checks: check-floorplan check-scan check-occ check-xprop check-clocks

# Run-time copies of the SRAM models. The kit's models print every access
# and declare their memory after its first use, which Icarus refuses.
$(CHECKS_BUILD)/models/%.v: $(SRAM_MODELS)/%.v
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
	  -e '/^reg \[DATA_WIDTH-1:0\] *mem /d' \
	  -e '/parameter T_HOLD/a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
	  -e 's/if (!csb0 && !web0 && !csb1 && (addr0 == addr1))/if (VERBOSE \&\& !csb0 \&\& !web0 \&\& !csb1 \&\& (addr0 == addr1))/' \
	  $< > $@

# floorplan, pins, keep-outs, utilization, chains and the flow's settings
check-floorplan:
	$(call need,FLOORPLAN,$(FLOORPLAN_DEF))
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DEF=$(FLOORPLAN_DEF) $(CHECK_OPENROAD) checks/floorplan.tcl 2>&1 \
	  | grep -v -e '^\[INFO' -e '^\[WARNING ODB-0220' | tee $(CHECKS_BUILD)/floorplan.log
	@tail -1 $(CHECKS_BUILD)/floorplan.log | grep -q '^FLOORPLAN PASS'

# scan shift through every chain of a stitched netlist
check-scan: $(CHECK_SRAMS)
	$(call need,SCAN SHIFT,$(SCAN_NETLIST))
	@mkdir -p $(CHECKS_BUILD)/scan
	CHECK_NETLIST=$(SCAN_NETLIST) CHECK_OUTPUT=$(CHECKS_BUILD)/scan/chains.args \
	  $(CHECK_OPENROAD) checks/scan_chains.tcl 2>&1 | grep -v -e '^\[INFO' -e '^\[WARNING'
	$(GATE_COMPILE) -I $(CHECKS_BUILD)/scan -o $(CHECKS_BUILD)/scan/scan.vvp -s scan_shift_tb checks/scan_shift_tb.sv $(SCAN_NETLIST) $(GATE_MODELS)
	$(GATE_RUN) $(CHECKS_BUILD)/scan/scan.vvp $$(cat $(CHECKS_BUILD)/scan/chains.args) | tee $(CHECKS_BUILD)/scan/scan.log
	@grep -q '^SCAN SHIFT PASS' $(CHECKS_BUILD)/scan/scan.log

# clock controllers of the final netlist at zero delay
check-occ: $(CHECK_SRAMS)
	$(call need,OCC,$(OCC_NETLIST))
	@mkdir -p $(CHECKS_BUILD)/occ
	$(GATE_COMPILE) -o $(CHECKS_BUILD)/occ/occ.vvp -s occ_tb checks/occ_tb.sv $(OCC_NETLIST) $(GATE_MODELS)
	$(GATE_RUN) $(CHECKS_BUILD)/occ/occ.vvp | tee $(CHECKS_BUILD)/occ/occ.log
	@grep -q '^OCC PASS' $(CHECKS_BUILD)/occ/occ.log

# no unknown control output after reset, RTL and synthesized netlist
check-xprop: $(CHECK_SRAMS)
	$(call need,XPROP,$(XPROP_NETLIST))
	@mkdir -p $(CHECKS_BUILD)/xprop
	@echo "xprop: RTL"
	-$(XPROP_SIM) --top xprop_tb checks/xprop_tb.sv $(sort $(wildcard rtl/*.sv)) $(LIBRARY_MODELS) \
	  2>&1 | grep -v warning | tee $(CHECKS_BUILD)/xprop/rtl.log
	@echo "xprop: netlist $(XPROP_NETLIST)"
	-$(XPROP_SIM) --top xprop_tb checks/xprop_tb.sv $(XPROP_NETLIST) $(LIBRARY_MODELS) \
	  2>&1 | grep -v warning | tee $(CHECKS_BUILD)/xprop/netlist.log
	@grep -q '^XPROP PASS' $(CHECKS_BUILD)/xprop/rtl.log && grep -q '^XPROP PASS' $(CHECKS_BUILD)/xprop/netlist.log \
	  && echo "XPROP PASS (RTL and netlist)" || { echo "XPROP FAIL"; exit 1; }

# Clock trees in func and capture at the slow corner, and clock-path slew at
# both corners in every mode where the constraints limit it.
CLOCK_RUNS := func:ss capture:ss shift:ss func:ff capture:ff shift:ff
check-clocks:
	$(call need,CLOCKS,$(CLOCKS_DEF))
	@mkdir -p $(CHECKS_BUILD)/clocks
	@failed=""; \
	for run in $(CLOCK_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  if [ $$corner = ff ] || [ $$mode = shift ]; then \
	    grep -q -- '-clock_path' constraints/*.sdc || continue; \
	  fi; \
	  spef_ss="$(CLOCKS_SPEF_ss)"; spef_ff="$(CLOCKS_SPEF_ff)"; \
	  if [ $$corner = ss ]; then spef=$$spef_ss; else spef=$$spef_ff; fi; \
	  CHECK_DEF=$(CLOCKS_DEF) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	    $(CHECK_OPENROAD) checks/clocks.tcl 2>&1 | grep -v -e '^\[INFO' -e '^\[WARNING' \
	    | tee $(CHECKS_BUILD)/clocks/$$mode.$$corner.log; \
	  tail -1 $(CHECKS_BUILD)/clocks/$$mode.$$corner.log | grep -q 'PASS$$' || failed="$$failed $$mode/$$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "CLOCKS FAIL ($$failed )"; exit 1; fi; \
	echo "CLOCKS PASS"

# faulty inputs that each check must reject
check-cases:
	$(call need,CASES,$(LAYOUT_BUILD)/placed.def)
	$(CHECK_TCLSH) tests/cases/make_check_cases.tcl $(LAYOUT_BUILD)/placed.def $(LAYOUT_BUILD)/placed.v \
	  $(LAYOUT_BUILD)/synth.v $(CHECKS_BUILD)/cases
