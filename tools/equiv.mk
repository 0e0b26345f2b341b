# Equivalence of the layout netlist with the RTL

EQCHECK := eqcheck
EQUIV_THREADS := 8
EQUIV_WALL_S := 360
EQUIV_DIR = $(BUILD)/equiv

# libraries of synthesis, macros last
EQUIV_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_TT_1p8V_25C.lib)
equiv_comma := ,
EQUIV_LIBERTY = $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(EQUIV_LIBS)))

# the flow's last netlist
EQUIV_NETLIST = $(firstword $(wildcard $(BUILD)/final.v $(BUILD)/placed.v))

# reference of the RTL
EQUIV_REF = $(GATESYN) ref --top utr $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS)

# jobs and their held inputs
# The functional job holds scan_en and test_mode low and compares every
# output, scan_out included. The capture job leaves test_mode free, so the
# clock controllers, the test clock muxes and the reset bypass are compared
# too. The RTL ties scan_out low while the layout drives it from the chains in
# test mode, so the capture job compares the design without that port.
EQUIV_JOBS := functional capture
equiv_constants_functional := scan_en: 0, test_mode: 0
equiv_constants_capture := scan_en: 0

.PHONY: equiv
equiv:
	@test -n "$(EQUIV_NETLIST)" || { echo "equiv: neither $(BUILD)/final.v nor $(BUILD)/placed.v exists"; exit 1; }
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/synth

# synthesis stages that guide the search
# The same inputs give synthesis the same netlist, so a synth.v unlike the
# flow's means the RTL or the constraints changed after the flow ran.
	$(GATESYN) tools/equiv_synth.tcl rtl $(FUNC_SDC) $(EQUIV_DIR)/in/synth $(EQUIV_THREADS) > $(EQUIV_DIR)/synth.log 2>&1
	@cmp -s $(EQUIV_DIR)/in/synth/synth.v $(BUILD)/synth.v || echo "equiv: warning: synthesis now differs from $(BUILD)/synth.v"

# references and netlists of both jobs
	$(EQUIV_REF) -o $(EQUIV_DIR)/in/ref_functional.v $(RTL) > $(EQUIV_DIR)/ref_functional.log 2>&1
	$(EQUIV_REF) --remove-port scan_out -o $(EQUIV_DIR)/in/ref_capture.v $(RTL) > $(EQUIV_DIR)/ref_capture.log 2>&1
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net_functional.v
	sed -E -e '/^ *scan_out,$$/d' -e 's/^ output \[([0-9]+):0\] scan_out;$$/ wire [\1:0] scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net_capture.v
	@grep -qE '^ wire \[[0-9]+:0\] scan_out;$$' $(EQUIV_DIR)/in/net_capture.v || { echo "equiv: scan_out not found in the netlist"; exit 1; }
	@for job in $(EQUIV_JOBS); do \
	  sed -e "s|@MODE@|$$job|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv.yaml > $(EQUIV_DIR)/$$job.yaml; \
	done
	@sed -i -e "s|@CONSTANTS@|$(equiv_constants_functional)|" $(EQUIV_DIR)/functional.yaml
	@sed -i -e "s|@CONSTANTS@|$(equiv_constants_capture)|" $(EQUIV_DIR)/capture.yaml

# both jobs, in the real folder
# eqcheck refuses a path through a symbolic link, and build is one. Only exit
# 0 is a proof: a real difference can also end as 2, no answer.
	@cd "$$(realpath $(EQUIV_DIR))" && failed=0 && \
	for job in $(EQUIV_JOBS); do \
	  start=$$SECONDS; \
	  $(EQCHECK) --config $$job.yaml > $$job.out 2>&1; \
	  status=$$?; \
	  echo "equiv: $$job exit $$status in $$((SECONDS - start)) s"; \
	  grep -h 'Verdict:' $$job.out | sed 's/^.*\[eqcheck\] /  /'; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	[ $$failed -eq 0 ] || { echo "equiv: FAILED, see $(EQUIV_DIR)/*.out"; exit 1; }; \
	echo "equiv: passed"
