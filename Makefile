# vyborg-crx build

.PHONY: all function ci
all: ci-flow

# RTL, bench, mutants and coverage by the sign-off command
function:
	signoff run signoff/vyborg_crx.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff-function

# What CI runs
ci: function ci-flow

include flow/flow.mk
include flow/scan.mk

# Four-state reset check of a netlist (default: the synthesized one)
XCHECK_NETLIST ?= $(RESULTS)/1_2_yosys.v
.PHONY: xcheck
xcheck:
	bash tests/xcheck/run.sh $(XCHECK_NETLIST) build/xcheck

# Clock skew, insertion delay and reset release spread per domain
CHECK_CLOCKS_ODB ?= build/flow-route/results/ihp-sg13g2/vyborg_crx/base/4_cts.odb
.PHONY: check-clocks
check-clocks:
	CHECK_ODB=$(CHECK_CLOCKS_ODB) CHECK_SDC=constraints/func.sdc CHECK_MODE=func \
		openroad -exit -threads $(NUM_CORES) flow/checks/check_clocks.tcl
	CHECK_ODB=$(CHECK_CLOCKS_ODB) CHECK_SDC=constraints/shift.sdc CHECK_MODE=shift \
		openroad -exit -threads $(NUM_CORES) flow/checks/check_clocks.tcl
