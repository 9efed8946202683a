# vyborg-crx build

.PHONY: all function ci
all: ci-flow

# RTL, bench, mutants and coverage by the sign-off command
function:
	signoff run signoff/vyborg_crx.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff-function

# What CI runs
ci: function ci-flow

include flow/flow.mk

# Four-state reset check of a netlist (default: the synthesized one)
XCHECK_NETLIST ?= $(RESULTS)/1_2_yosys.v
.PHONY: xcheck
xcheck:
	bash tests/xcheck/run.sh $(XCHECK_NETLIST) build/xcheck
