# Checks of every landing

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/utr.toml
SIGNOFF_OUT := build/signoff
CI_CORES := 8

.PHONY: ci ci-function ci-receive ci-layout ci-early ci-floorplan ci-equivalence

ci: ci-function ci-receive ci-early ci-floorplan ci-layout ci-equivalence
	@echo "ci: every step passed"

# lock, design, every bench run on the RTL with coverage, and mutants
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci-function -j $(CI_CORES)

# receive chain units and the core's chain and buffers runs against the
# reference cases, and the rejection of a corrupted case by each
ci-receive:
	$(MAKE) --no-print-directory check-receive check-receive-fault check-chain check-chain-fault \
	  check-buffers check-buffers-fault

# constraints and taps of the placed layout in every mode and corner
ci-early: $(BUILD)/placed.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out $(SIGNOFF_OUT)/ci-early -j $(CI_CORES)

# floorplan and scan targets of the placed layout, and the starting
# utilization of the floorplan; a failing item passes only where
# signoff/pending lists it under floorplan_ITEM
ci-floorplan: $(BUILD)/placed.def
	-$(MAKE) --no-print-directory check-floorplan
	@open=0; \
	for log in $(CHECKS_BUILD)/floorplan_start.log $(CHECKS_BUILD)/floorplan.log; do \
	  result=$$(tail -1 $$log 2>/dev/null); echo "$$log: $$result"; \
	  case "$$result" in \
	    "FLOORPLAN PASS") continue ;; \
	    "FLOORPLAN FAIL ("*) ;; \
	    *) echo "ci-floorplan: no verdict in $$log"; open=1; continue ;; \
	  esac; \
	  items=$$(echo "$$result" | sed -e 's/^.*items: //' -e 's/)$$//' -e 's/,//g'); \
	  for item in $$items; do \
	    if grep -q "^floorplan_$$item " signoff/pending; then echo "ci-floorplan: $$item is pending"; \
	    else echo "ci-floorplan: $$item fails and is not pending"; open=1; fi; \
	  done; \
	done; \
	exit $$open

# placement, macros, supplies, routing and slack of the routed layout
CI_LAYOUT_CHECKS := placement,macros,grid,routing,antenna,slack
ci-layout: $(BUILD)/final.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/ci-layout -j $(CI_CORES)

# the last netlist of the flow against the RTL
ci-equivalence: $(BUILD)/final.def
	$(MAKE) --no-print-directory equiv

# the whole sign-off: every check of the command on a build from scratch,
# then the project's own checks
.PHONY: signoff
signoff: $(BUILD)/final.def
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(CI_CORES) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status
