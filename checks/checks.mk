# Project checks beyond sign-off

include tools/checks.mk

CHECKS_BUILD := build/checks
LAYOUT_BUILD := build/utr
CHECKS_THREADS := 4

# inputs, each overridable on the command line
FLOORPLAN_DEF ?= $(LAYOUT_BUILD)/placed.def
FLOORPLAN_START_DEF ?= $(LAYOUT_BUILD)/floorplan.def
SCAN_NETLIST ?= $(firstword $(wildcard $(LAYOUT_BUILD)/final.v) $(LAYOUT_BUILD)/placed.v)
OCC_NETLIST ?= $(LAYOUT_BUILD)/final.v
XPROP_NETLIST ?= $(LAYOUT_BUILD)/synth.v
CLOCKS_DEF ?= $(firstword $(wildcard $(LAYOUT_BUILD)/final.def $(LAYOUT_BUILD)/cts.def) $(LAYOUT_BUILD)/placed.def)
CLOCKS_SPEF_ss ?= $(if $(wildcard $(LAYOUT_BUILD)/final.def),$(LAYOUT_BUILD)/final_slow.spef)
CLOCKS_SPEF_ff ?= $(if $(wildcard $(LAYOUT_BUILD)/final.def),$(LAYOUT_BUILD)/final_fast.spef)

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

.PHONY: checks check-floorplan check-scan check-occ check-xprop check-clocks check-scan-enable \
  check-scan-enable-fault check-cases check-receive check-receive-fault check-chain check-chain-fault check-buffers check-buffers-fault

checks: check-floorplan check-scan check-occ check-xprop check-clocks check-scan-enable check-receive check-chain \
  check-buffers

# Run-time copies of the SRAM models. The kit's models print every access
# and declare their memory after its first use, which Icarus refuses.
$(CHECKS_BUILD)/models/%.v: $(SRAM_MODELS)/%.v
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
	  -e '/^reg \[DATA_WIDTH-1:0\] *mem /d' \
	  -e '/parameter T_HOLD/a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
	  -e 's/if (!csb0 && !web0 && !csb1 && (addr0 == addr1))/if (VERBOSE \&\& !csb0 \&\& !web0 \&\& !csb1 \&\& (addr0 == addr1))/' \
	  $< > $@

# floorplan, pins, keep-outs, utilization, chains and the flow's settings,
# on the placed layout and, for the starting utilization, on the floorplan.
# Both runs go ahead when one fails, and the verdict lines decide.
check-floorplan:
	$(call need,FLOORPLAN,$(FLOORPLAN_DEF))
	$(call need,FLOORPLAN,$(FLOORPLAN_START_DEF))
	@mkdir -p $(CHECKS_BUILD)
	-CHECK_DEF=$(FLOORPLAN_START_DEF) CHECK_STAGE=floorplan $(CHECK_OPENROAD) checks/floorplan.tcl 2>&1 \
	  | grep -v -e '^\[INFO' -e '^\[WARNING ODB-0220' | tee $(CHECKS_BUILD)/floorplan_start.log
	-CHECK_DEF=$(FLOORPLAN_DEF) $(CHECK_OPENROAD) checks/floorplan.tcl 2>&1 \
	  | grep -v -e '^\[INFO' -e '^\[WARNING ODB-0220' | tee $(CHECKS_BUILD)/floorplan.log
	@tail -1 $(CHECKS_BUILD)/floorplan_start.log | grep -q '^FLOORPLAN PASS'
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

# Receive chain units visit by visit against the reference cases. The cases
# are written again from the model first and must equal the committed ones.
RECEIVE_BUILD := $(CHECKS_BUILD)/receive
RECEIVE_CASE_FILES := receive_visits.hex receive_preload.hex receive_final.hex
RECEIVE_WALL_S := 300
RECEIVE_RUN = $(RECEIVE_SIM) --top receive_tb tb/receive_tb.sv $(sort $(wildcard rtl/*.sv)) $(LIBRARY_MODELS)
check-receive: $(CHECK_SRAMS)
	@mkdir -p $(RECEIVE_BUILD)
	python3 model/receive_cases.py $(RECEIVE_BUILD)/cases | tee $(RECEIVE_BUILD)/cases.log
	@for file in $(RECEIVE_CASE_FILES); do \
	  cmp -s $(RECEIVE_BUILD)/cases/$$file tests/cases/$$file \
	    || { echo "RECEIVE FAIL (tests/cases/$$file differs from the model's)"; exit 1; }; \
	done
	@$(call sim_verdict,BENCH,$(RECEIVE_BUILD)/receive.log,$(RECEIVE_WALL_S),$(RECEIVE_RUN) +cases=tests/cases)
	@echo "RECEIVE PASS"

# The same bench on a copy of the cases with one AGC sample of visit 700 one
# LSB off, which it must reject at that visit.
check-receive-fault: $(CHECK_SRAMS)
	@mkdir -p $(RECEIVE_BUILD)/fault
	cp tests/cases/receive_*.hex $(RECEIVE_BUILD)/fault/
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
	  index = [i for i, line in enumerate(lines) if line and not line.startswith("//")][700]; \
	  words = lines[index].split(); words[25] = "%04x" % ((int(words[25], 16) + 1) % 65536); \
	  lines[index] = " ".join(words); open(sys.argv[2], "w").write("\n".join(lines))' \
	  tests/cases/receive_visits.hex $(RECEIVE_BUILD)/fault/receive_visits.hex
	-@$(call sim_verdict,BENCH,$(RECEIVE_BUILD)/fault.log,$(RECEIVE_WALL_S),$(RECEIVE_RUN) +cases=$(RECEIVE_BUILD)/fault)
	@grep -q '^BENCH FAIL: visit 700 (line 23): agc_sample\[1\]' $(RECEIVE_BUILD)/fault.log \
	  && echo "RECEIVE FAULT PASS (the corrupted case is rejected at visit 700)" \
	  || { echo "RECEIVE FAULT FAIL (the corrupted case was not rejected at visit 700)"; exit 1; }

# The core's chain run against the reference cases: AFE samples in, every
# coefficient window word of its two lines out.
CHAIN_BUILD := $(CHECKS_BUILD)/chain
CHAIN_CASE_FILES := chain_samples.hex chain_words.hex
CHAIN_WALL_S := 300
CHAIN_BENCH := tb/utr_tb_pkg.sv tb/afe_model.sv tb/far_end_rx.sv tb/net_tx_driver.sv tb/net_rx_monitor.sv \
  tb/reg_master.sv tb/utr_tb.sv
CHAIN_RUN = $(RECEIVE_SIM) --top utr_tb -I tb $(CHAIN_BENCH) $(sort $(wildcard rtl/*.sv)) $(LIBRARY_MODELS) \
  +test=chain +period_ns=10
check-chain: $(CHECK_SRAMS)
	@mkdir -p $(CHAIN_BUILD)
	python3 model/chain_cases.py $(CHAIN_BUILD)/cases | tee $(CHAIN_BUILD)/cases.log
	@for file in $(CHAIN_CASE_FILES); do \
	  cmp -s $(CHAIN_BUILD)/cases/$$file tests/cases/$$file \
	    || { echo "CHAIN FAIL (tests/cases/$$file differs from the model's)"; exit 1; }; \
	done
	@$(call sim_verdict,BENCH,$(CHAIN_BUILD)/chain.log,$(CHAIN_WALL_S),$(CHAIN_RUN) +cases=tests/cases)
	@echo "CHAIN PASS"

# The same run on a copy of the cases with DFE tap 1 of line 13 one LSB off,
# which it must reject at that word.
check-chain-fault: $(CHECK_SRAMS)
	@mkdir -p $(CHAIN_BUILD)/fault
	cp tests/cases/chain_*.hex $(CHAIN_BUILD)/fault/
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
	  index = [i for i, line in enumerate(lines) if line.startswith("0008 00d0 ")][0]; \
	  words = lines[index].split(); words[3] = "%04x" % (int(words[3], 16) ^ 1); \
	  lines[index] = " ".join(words); open(sys.argv[2], "w").write("\n".join(lines))' \
	  tests/cases/chain_words.hex $(CHAIN_BUILD)/fault/chain_words.hex
	-@$(call sim_verdict,BENCH,$(CHAIN_BUILD)/fault.log,$(CHAIN_WALL_S),$(CHAIN_RUN) +cases=$(CHAIN_BUILD)/fault)
	@grep -q '^BENCH FAIL: chain: memory 8 word 208 reads' $(CHAIN_BUILD)/fault.log \
	  && grep -q '^chain: 368 window words read, 1 differ' $(CHAIN_BUILD)/fault.log \
	  && echo "CHAIN FAULT PASS (the corrupted word is rejected, and no other)" \
	  || { echo "CHAIN FAULT FAIL (the corrupted word was not rejected alone)"; exit 1; }

# The core's buffers run against the reference cases: line 16 meets two
# full block buffers in capture windows, and its first visit's symbol memory
# word shows which block it took.
BUFFERS_BUILD := $(CHECKS_BUILD)/buffers
BUFFERS_CASE_FILES := buffer_samples.hex buffer_words.hex
BUFFERS_RUN = $(RECEIVE_SIM) --top utr_tb -I tb $(CHAIN_BENCH) $(sort $(wildcard rtl/*.sv)) $(LIBRARY_MODELS) \
  +test=buffers +period_ns=10
check-buffers: $(CHECK_SRAMS)
	@mkdir -p $(BUFFERS_BUILD)
	python3 model/buffer_cases.py $(BUFFERS_BUILD)/cases | tee $(BUFFERS_BUILD)/cases.log
	@for file in $(BUFFERS_CASE_FILES); do \
	  cmp -s $(BUFFERS_BUILD)/cases/$$file tests/cases/$$file \
	    || { echo "BUFFERS FAIL (tests/cases/$$file differs from the model's)"; exit 1; }; \
	done
	@$(call sim_verdict,BENCH,$(BUFFERS_BUILD)/buffers.log,$(CHAIN_WALL_S),$(BUFFERS_RUN) +cases=tests/cases)
	@echo "BUFFERS PASS"

# The same run with the expected word one LSB off, which it must reject.
check-buffers-fault: $(CHECK_SRAMS)
	@mkdir -p $(BUFFERS_BUILD)/fault
	cp tests/cases/buffer_*.hex $(BUFFERS_BUILD)/fault/
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
	  index = [i for i, line in enumerate(lines) if line.startswith("000b 0084 ")][0]; \
	  words = lines[index].split(); words[3] = "%04x" % (int(words[3], 16) ^ 1); \
	  lines[index] = " ".join(words); open(sys.argv[2], "w").write("\n".join(lines))' \
	  tests/cases/buffer_words.hex $(BUFFERS_BUILD)/fault/buffer_words.hex
	-@$(call sim_verdict,BENCH,$(BUFFERS_BUILD)/fault.log,$(CHAIN_WALL_S),$(BUFFERS_RUN) +cases=$(BUFFERS_BUILD)/fault)
	@grep -q '^BENCH FAIL: buffers: memory 11 word 132 reads 0x05000000, the model gives 0x05000001' $(BUFFERS_BUILD)/fault.log \
	  && echo "BUFFERS FAULT PASS (the corrupted word is rejected)" \
	  || { echo "BUFFERS FAULT FAIL (the corrupted word was not rejected)"; exit 1; }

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

# The scan_en net against its budget from the pin to every scan enable and
# clock gate test enable, after any change and after a fall into capture, at
# both corners on the extracted layout.
SCAN_ENABLE_RUNS := change:ss fall:ss change:ff fall:ff
SCAN_ENABLE_DEF ?= $(LAYOUT_BUILD)/final.def
scan_enable_runs = failed=""; \
	for run in $(SCAN_ENABLE_RUNS); do \
	  setting=$${run%:*}; corner=$$(echo $$run | cut -d: -f2); \
	  if [ $$corner = ss ]; then spef="$(CLOCKS_SPEF_ss)"; else spef="$(CLOCKS_SPEF_ff)"; fi; \
	  CHECK_DEF=$(SCAN_ENABLE_DEF) CHECK_SETTING=$$setting CHECK_CORNER=$$corner CHECK_SPEF=$$spef $(1) \
	    $(CHECK_OPENROAD) checks/scan_enable.tcl 2>&1 | grep -v -e '^\[INFO' -e '^\[WARNING' \
	    | tee $(2)/$$setting.$$corner.log; \
	  tail -1 $(2)/$$setting.$$corner.log | grep -q 'PASS$$' || failed="$$failed $$setting/$$corner"; \
	done
check-scan-enable:
	$(call need,SCAN ENABLE,$(SCAN_ENABLE_DEF))
	@mkdir -p $(CHECKS_BUILD)/scan_enable
	@$(call scan_enable_runs,,$(CHECKS_BUILD)/scan_enable); \
	if [ -n "$$failed" ]; then echo "SCAN ENABLE FAIL ($$failed )"; exit 1; fi; \
	echo "SCAN ENABLE PASS"

# The same with every budget cut to a twentieth (1 ns after a change), which
# the net cannot meet: each run must fail on its slack.
check-scan-enable-fault:
	$(call need,SCAN ENABLE,$(SCAN_ENABLE_DEF))
	@mkdir -p $(CHECKS_BUILD)/scan_enable/fault
	@$(call scan_enable_runs,CHECK_BUDGET_SCALE=0.05,$(CHECKS_BUILD)/scan_enable/fault); \
	for run in $(SCAN_ENABLE_RUNS); do \
	  log=$(CHECKS_BUILD)/scan_enable/fault/$$(echo $$run | tr : .).log; \
	  grep -q '^  FAIL  .* slack ' $$log && tail -1 $$log | grep -q 'FAIL (.*slack' \
	    || { echo "SCAN ENABLE FAULT FAIL ($$log: the cut budget was not rejected on its slack)"; exit 1; }; \
	done; \
	echo "SCAN ENABLE FAULT PASS (every run rejects the cut budget)"

# faulty inputs that each check must reject
check-cases:
	$(call need,CASES,$(LAYOUT_BUILD)/placed.def)
	$(CHECK_TCLSH) tests/cases/make_check_cases.tcl $(LAYOUT_BUILD)/placed.def $(LAYOUT_BUILD)/placed.v \
	  $(LAYOUT_BUILD)/synth.v $(CHECKS_BUILD)/cases

# Hand-off views as chip integration reads them
HANDOFF_DIR ?= $(LAYOUT_BUILD)/handoff
HANDOFF_GDS ?= $(HANDOFF_DIR)/utr.gds
HANDOFF_LEF ?= $(HANDOFF_DIR)/utr.lef
HANDOFF_NETLIST ?= $(HANDOFF_DIR)/utr.v
HANDOFF_PG_NETLIST ?= $(HANDOFF_DIR)/utr_pg.v
HANDOFF_SPEF_REFERENCE ?=
HANDOFF_CORNER_NAMES ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_CHECK_MODES ?= func shift capture
HANDOFF_CHECKS := $(CHECKS_BUILD)/handoff
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CHECK_PYTHON := $(or $(PYTHON_EXE),python3)

# The timer runs on one thread here: with several, it gave no slack at the
# model's input ports.
CHECK_STA := sta -threads 1 -no_init -no_splash -exit

.PHONY: check-handoff check-handoff-layout check-handoff-route check-handoff-netlist check-handoff-spef check-handoff-timing
check-handoff: check-handoff-layout check-handoff-route check-handoff-netlist check-handoff-spef check-handoff-timing

# GDS pins and cells, the abstract's pins and obstructions against the GDS
check-handoff-layout:
	$(call need,HANDOFF LAYOUT,$(HANDOFF_GDS))
	$(call need,HANDOFF LAYOUT,$(HANDOFF_LEF))
	@mkdir -p $(HANDOFF_CHECKS)
	$(CHECK_PYTHON) checks/handoff_layout.py $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) \
	  | tee $(HANDOFF_CHECKS)/layout.log

# a top whose router reaches every pin of the abstract
check-handoff-route:
	$(call need,HANDOFF ROUTE,$(HANDOFF_LEF))
	$(call need,HANDOFF ROUTE,$(HANDOFF_NETLIST))
	@mkdir -p $(HANDOFF_CHECKS)/route
	CHECK_LEF=$(HANDOFF_LEF) CHECK_NETLIST=$(HANDOFF_NETLIST) CHECK_WORK=$(HANDOFF_CHECKS)/route \
	  $(CHECK_OPENROAD) checks/handoff_top_route.tcl 2>&1 | grep -v -e '^\[INFO' -e 'DRT-0349' | tee $(HANDOFF_CHECKS)/route.log
	@tail -1 $(HANDOFF_CHECKS)/route.log | grep -q '^HANDOFF ROUTE PASS'

# both netlists against each other, the flow's netlist and the cells' supply pins
check-handoff-netlist:
	$(call need,HANDOFF NETLIST,$(HANDOFF_NETLIST))
	$(call need,HANDOFF NETLIST,$(HANDOFF_PG_NETLIST))
	$(call need,HANDOFF NETLIST,$(LAYOUT_BUILD)/final.v)
	@mkdir -p $(HANDOFF_CHECKS)
	python3 checks/handoff_netlist.py $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) $(LAYOUT_BUILD)/final.v \
	  $(KIT_CELL_LEF) $(wildcard $(LAYOUT_BUILD)/views/sky130_sram_*.lef) | tee $(HANDOFF_CHECKS)/netlist.log

# parasitics of each corner, against a reference extraction where one is given
check-handoff-spef:
	@mkdir -p $(HANDOFF_CHECKS)
	python3 checks/handoff_spef.py $(HANDOFF_DIR) $(HANDOFF_SPEF_REFERENCE) | tee $(HANDOFF_CHECKS)/spef.log

# Port slack of a top that holds the block's timing model under the hand-off
# constraints, against the block's flat timing under its own, in each mode
# and corner.
check-handoff-timing:
	$(call need,HANDOFF TIMING,$(HANDOFF_NETLIST))
	@mkdir -p $(HANDOFF_CHECKS)
	@for corner in $(HANDOFF_CORNER_NAMES); do \
	  for mode in $(HANDOFF_CHECK_MODES); do \
	    for role in flat top; do \
	      HANDOFF_DIR=$(HANDOFF_DIR) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_ROLE=$$role \
	        CHECK_OUTPUT=$(HANDOFF_CHECKS)/$${role}_$${mode}_$$corner.txt \
	        CHECK_CELL_LIB=$(KIT_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib CHECK_SRAM_VIEWS=$(LAYOUT_BUILD)/views \
	        $(CHECK_STA) checks/handoff_timing.tcl > $(HANDOFF_CHECKS)/$${role}_$${mode}_$$corner.log 2>&1; \
	      grep -e '^handoff timing' -e '^worst' -e 'Error' $(HANDOFF_CHECKS)/$${role}_$${mode}_$$corner.log; \
	    done; \
	  done; \
	done
	python3 checks/handoff_compare.py $(HANDOFF_CHECKS) $(HANDOFF_DIR) "$(HANDOFF_CHECK_MODES)" $(HANDOFF_CORNER_NAMES) | tee $(HANDOFF_CHECKS)/timing.log

# faulty views that each hand-off check must reject
HANDOFF_BAD := $(HANDOFF_CHECKS)/bad
.PHONY: check-handoff-cases
check-handoff-cases:
	$(call need,HANDOFF CASES,$(HANDOFF_DIR)/utr.gds)
	$(CHECK_PYTHON) checks/handoff_bad_views.py $(HANDOFF_DIR) $(HANDOFF_BAD)
	@failed=""; \
	expect_fail() { \
	  name=$$1; shift; \
	  if $(MAKE) --no-print-directory "$$@" > $(HANDOFF_BAD)/$$name.log 2>&1; then \
	    echo "handoff cases: $$name ACCEPTED"; failed="$$failed $$name"; \
	  else \
	    echo "handoff cases: $$name rejected: $$(grep -m1 -e 'FAIL (' $(HANDOFF_BAD)/$$name.log)"; \
	  fi; \
	}; \
	expect_fail gds check-handoff-layout HANDOFF_GDS=$(HANDOFF_BAD)/utr.gds HANDOFF_CHECKS=$(HANDOFF_BAD)/gds; \
	expect_fail lef check-handoff-layout HANDOFF_LEF=$(HANDOFF_BAD)/utr.lef HANDOFF_CHECKS=$(HANDOFF_BAD)/lef; \
	expect_fail route check-handoff-route HANDOFF_LEF=$(HANDOFF_BAD)/utr_wide_obstruction.lef HANDOFF_CHECKS=$(HANDOFF_BAD)/route-check; \
	expect_fail netlist check-handoff-netlist HANDOFF_PG_NETLIST=$(HANDOFF_BAD)/utr_pg.v HANDOFF_CHECKS=$(HANDOFF_BAD)/netlist; \
	expect_fail spef check-handoff-spef HANDOFF_DIR=$(HANDOFF_BAD)/spef HANDOFF_CHECKS=$(HANDOFF_BAD)/spef-check; \
	expect_fail timing check-handoff-timing HANDOFF_DIR=$(HANDOFF_BAD)/timing HANDOFF_CHECKS=$(HANDOFF_BAD)/timing-check \
	  HANDOFF_CHECK_MODES=func HANDOFF_CORNER_NAMES=ff_n40C_1v95; \
	expect_fail model check-handoff-timing HANDOFF_DIR=$(HANDOFF_BAD)/timing-model HANDOFF_CHECKS=$(HANDOFF_BAD)/model-check \
	  HANDOFF_CHECK_MODES=func HANDOFF_CORNER_NAMES=ff_n40C_1v95; \
	expect_fail derates check-handoff-timing HANDOFF_DIR=$(HANDOFF_BAD)/timing-derates HANDOFF_CHECKS=$(HANDOFF_BAD)/derates-check \
	  HANDOFF_CHECK_MODES=func HANDOFF_CORNER_NAMES=ff_n40C_1v95; \
	expect_fail bounds check-handoff-timing HANDOFF_DIR=$(HANDOFF_BAD)/timing-bounds HANDOFF_CHECKS=$(HANDOFF_BAD)/bounds-check \
	  HANDOFF_CHECK_MODES=func HANDOFF_CORNER_NAMES=ff_n40C_1v95; \
	if [ -n "$$failed" ]; then echo "HANDOFF CASES FAIL (accepted:$$failed )"; exit 1; fi; \
	echo "HANDOFF CASES PASS"
