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
CLOCKS_SPEF_ss ?=
CLOCKS_SPEF_ff ?=

# tools
CHECK_OPENROAD := openroad -threads $(CHECKS_THREADS) -no_init -no_splash -exit
CHECK_TCLSH := tclsh
OCC_WALL_S := 600
SCAN_WALL_S := 1800

# kit models
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SRAM_NAMES_CHECKS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CHECK_SRAMS := $(foreach name,$(SRAM_NAMES_CHECKS),$(CHECKS_BUILD)/models/$(name).v)
GATE_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(CHECK_SRAMS)
LIBRARY_MODELS := $(addprefix -v ,$(GATE_MODELS))

# an input that is missing fails the check
need = @test -f $(2) || { echo "$(1): missing input $(2)"; echo "$(1) FAIL"; exit 1; }

# Run a bench and judge it. Only exit code 0 of the simulator and a last
# verdict of PASS from the bench pass, so a crash, a time-out or a run that
# ends without a verdict fails. The words are the verdict's name, the log,
# the time limit in seconds and the command.
sim_verdict = echo "$(4)"; \
  { timeout $(3) $(4) 2>&1; echo "simulator exit $$?"; } | grep --line-buffered -v -e '$(SIM_NOISE)' | tee $(2); \
  verdict=$$(grep -e '^$(1) PASS' -e '^$(1) FAIL' $(2) | tail -1); \
  ending=$$(tail -1 $(2)); \
  if [ "$$ending" = "simulator exit 0" ] && [ "$$verdict" = "$(1) PASS" ]; then echo "$(1) PASS"; \
  else echo "$(1) FAIL (bench verdict: $${verdict:-none}; $$ending)"; exit 1; fi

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
	  $(CHECK_OPENROAD) checks/scan_chains.tcl 2>&1 | grep -v -e '^\[INFO' -e '^\[WARNING' \
	  | tee $(CHECKS_BUILD)/scan/chains.log
	@tail -1 $(CHECKS_BUILD)/scan/chains.log | grep -q '^SCAN CHAINS PASS' \
	  || { echo "SCAN SHIFT FAIL (chain trace)"; exit 1; }
	@$(call sim_verdict,SCAN SHIFT,$(CHECKS_BUILD)/scan/scan.log,$(SCAN_WALL_S),$(SCAN_SIM) \
	  -I $(CHECKS_BUILD)/scan --top scan_shift_tb checks/scan_shift_tb.sv $(SCAN_NETLIST) $(LIBRARY_MODELS) \
	  $$(cat $(CHECKS_BUILD)/scan/chains.args))

# clock controllers of the final netlist at zero delay, at their outputs and
# at leaf clock pins picked from the netlist
check-occ: $(CHECK_SRAMS)
	$(call need,OCC,$(OCC_NETLIST))
	@mkdir -p $(CHECKS_BUILD)/occ
	CHECK_NETLIST=$(OCC_NETLIST) CHECK_OUTPUT=$(CHECKS_BUILD)/occ/occ_leaves.svh \
	  $(CHECK_OPENROAD) checks/occ_leaves.tcl 2>&1 | grep -v -e '^\[INFO' -e '^\[WARNING' \
	  | tee $(CHECKS_BUILD)/occ/leaves.log
	@tail -1 $(CHECKS_BUILD)/occ/leaves.log | grep -q '^OCC LEAVES PASS' \
	  || { echo "OCC FAIL (no leaf clock pins)"; exit 1; }
	@$(call sim_verdict,OCC,$(CHECKS_BUILD)/occ/occ.log,$(OCC_WALL_S),$(OCC_SIM) \
	  -I $(CHECKS_BUILD)/occ --top occ_tb checks/occ_tb.sv $(OCC_NETLIST) $(LIBRARY_MODELS))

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
