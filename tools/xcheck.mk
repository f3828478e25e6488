# ---------------------------------------------------------------------------
# xcheck.mk  Four-state simulator of the netlist checks
# ---------------------------------------------------------------------------
# Included by scripts/checks_scan.mk. Gate netlists run at zero delay with
# the cells' timing left out, and every register starts unknown.

FOUR_STATE_SIM := $(shell command -v poppy) sim -nospecify --seed 1

# four_state_check: top module, files, log, time limit in seconds
# Only a run that ends with the bench's pass line passes.
define four_state_check
	timeout $(4) $(FOUR_STATE_SIM) --top $(1) $(2) > $(3) 2>&1; \
	  status=$$?; grep -E -A1 "^(ERROR|XCHECK|xcheck:)" $(3) | grep -v "^--" | head -30; \
	  [ $$status -ne 124 ] || echo "FAIL $(1): over $(4) s"; \
	  [ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(3)
endef
