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
include flow/eco.mk

# Four-state reset check of a netlist (default: the synthesized one)
XCHECK_NETLIST ?= $(RESULTS)/1_2_yosys.v
.PHONY: xcheck
xcheck:
	bash tests/xcheck/run.sh $(XCHECK_NETLIST) build/xcheck

# Clock skew, insertion delay and reset release spread per domain
CHECK_CLOCKS_ODB ?= build/flow-route/results/ihp-sg13g2/vyborg_crx/base/4_cts.odb
.PHONY: check-clocks
# Every mode runs, and the target fails at the end if any failed.
check-clocks:
	@status=0; \
	for mode in func shift capture; do \
		$(if $(CHECK_SPEF),CHECK_SPEF=$(CHECK_SPEF)) CHECK_ODB=$(CHECK_CLOCKS_ODB) CHECK_SDC=constraints/$$mode.sdc \
			CHECK_MODE=$$mode openroad -exit -threads $(NUM_CORES) flow/checks/check_clocks.tcl || status=1; \
	done; \
	exit $$status

# Pin tolerance between core_clk and cfg_clk at both corners, on the final
# layout with the views' parasitics
CLOCK_PAIR_ODB ?= build/flow-route/results/ihp-sg13g2/vyborg_crx/eco/6_final.odb
.PHONY: check-clock-pair
check-clock-pair:
	@status=0; \
	for corner in slow fast; do \
		CHECK_CORNER=$$corner CHECK_ODB=$(CLOCK_PAIR_ODB) CHECK_SPEF=build/views/vyborg_crx_$$corner.spef \
			openroad -exit -threads $(NUM_CORES) flow/checks/check_clock_pair.tcl || status=1; \
	done; \
	exit $$status

# Read registers within 50 um of their SRAM pins
READ_REGISTERS_ODB ?= build/flow-route/results/ihp-sg13g2/vyborg_crx/eco/6_final.odb
.PHONY: check-read-registers
check-read-registers:
	READ_REGISTERS_ODB=$(READ_REGISTERS_ODB) openroad -exit -threads 1 flow/checks/check_read_registers.tcl

# Antenna rules on the final GDS with the SRAMs' own layout, which sign-off's
# antenna check does not see. It takes about half an hour.
ANTENNA_RESULTS ?= build/flow-route/results/ihp-sg13g2/vyborg_crx/eco
.PHONY: check-antenna
check-antenna:
	ANTENNA_THREADS=$(NUM_CORES) ANTENNA_ODB=$(ANTENNA_RESULTS)/6_final.odb \
		tests/antenna/run_antenna.sh $(ANTENNA_RESULTS)/6_final.gds vyborg_crx build/antenna-final

# Sign-off of the routed block
# Every result is built again from the sources when its inputs changed, then the
# hand-off views, the sign-off command and the project's own checks run on the
# final layout. The sign-off run holds the committed abstract and timing models
# to the fresh views. All of them run, and the target fails at the end if any of
# them failed.
# The routed layout that sign-off reads is the ECO's (make eco). FINAL_VARIANT=base
# takes the base flow's final results in its place.
FINAL_VARIANT ?= eco
FINAL_STAGE = $(if $(filter eco,$(FINAL_VARIANT)),eco,final)
FINAL = build/flow-route/results/ihp-sg13g2/vyborg_crx/$(FINAL_VARIANT)
FINAL_REPORTS = build/flow-route/reports/ihp-sg13g2/vyborg_crx/$(FINAL_VARIANT)
OWN_CHECKS = build/own-checks
ROUTE_RESULTS = $(ROUTE_WORK)/results/ihp-sg13g2/vyborg_crx/base
ROUTE_REPORTS = $(ROUTE_WORK)/reports/ihp-sg13g2/vyborg_crx/base
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff power-sources own-checks
signoff: $(FINAL_STAGE) power-sources views
	@rm -rf $(OWN_CHECKS)
	@mkdir -p $(OWN_CHECKS)
	signoff run signoff/vyborg_crx.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff \
		> $(OWN_CHECKS)/signoff.log 2>&1; echo $$? > $(OWN_CHECKS)/signoff.status
	@tail -60 $(OWN_CHECKS)/signoff.log
	$(MAKE) --no-print-directory own-checks
	@test "$$(cat $(OWN_CHECKS)/signoff.status)" = 0

# Feed points for the IR-drop analysis, from the final layout
power-sources: $(FINAL_STAGE)
	POWER_ODB=$(FINAL)/6_final.odb POWER_TOML=signoff/vyborg_crx.power.toml \
		openroad -exit -threads 1 flow/power_sources.tcl

# The project's own checks on the final layout and netlist. The scan capture
# simulation also runs on the stitched placement, before the tree.
own-checks:
	@mkdir -p $(OWN_CHECKS)
	@for check in floorplan read-registers clocks clock-pair xcheck scan capture-place capture-final antenna; do \
		case $$check in \
		floorplan) $(MAKE) --no-print-directory check-floorplan FLOW_WORK=build/flow-route ;; \
		read-registers) $(MAKE) --no-print-directory check-read-registers READ_REGISTERS_ODB=$(FINAL)/6_final.odb ;; \
		clocks) $(MAKE) --no-print-directory check-clocks CHECK_CLOCKS_ODB=$(FINAL)/6_final.odb \
			CHECK_SPEF=$(FINAL)/6_final.spef ;; \
		clock-pair) $(MAKE) --no-print-directory check-clock-pair CLOCK_PAIR_ODB=$(FINAL)/6_final.odb ;; \
		xcheck) bash tests/xcheck/run.sh $(FINAL)/6_final.v build/xcheck-final ;; \
		scan) tests/scan/run_flush.sh $(FINAL)/6_final.odb $(FINAL_REPORTS)/scan_chains.rpt build/scan-final ;; \
		capture-place) tests/capture/run_capture.sh $(ROUTE_RESULTS)/3_3_place_gp.odb \
			$(ROUTE_REPORTS)/scan_chains.rpt build/capture-place ;; \
		capture-final) tests/capture/run_capture.sh $(FINAL)/6_final.odb $(FINAL_REPORTS)/scan_chains.rpt \
			build/capture-final ;; \
		antenna) $(MAKE) --no-print-directory check-antenna ANTENNA_RESULTS=$(FINAL) ;; \
		esac > $(OWN_CHECKS)/$$check.log 2>&1; \
		result=$$?; \
		if [ $$result -eq 0 ]; then echo "PASS $$check"; else echo "FAIL $$check (log $(OWN_CHECKS)/$$check.log)"; fi; \
	done | tee $(OWN_CHECKS)/summary.txt; \
	! grep -q '^FAIL' $(OWN_CHECKS)/summary.txt

# Hand-off views
# Every view is written from one set of final results and read back, and the
# target stops at the first that fails. VIEWS_RESULTS can name an ECO variant's
# results in place of the base flow's.
VIEWS = build/views
VIEWS_RESULTS ?= $(FINAL)
VIEWS_ENV = VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_DIR=$(VIEWS)

# One session a step, logged in $(VIEWS)/work
define views_step
	@echo "views: $(1)"
	@$(2) > $(VIEWS)/work/$(1).log 2>&1 || { tail -20 $(VIEWS)/work/$(1).log; echo "views: $(1) failed"; exit 1; }
endef

.PHONY: views
views: $(if $(filter $(FINAL),$(VIEWS_RESULTS)),$(FINAL_STAGE))
	@for file in 6_final.odb 6_final.gds 6_final.v; do \
		test -s $(VIEWS_RESULTS)/$$file || { echo "views: $(VIEWS_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/vyborg_crx.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS)/vyborg_crx.v
	$(call views_step,abstract,$(VIEWS_ENV) openroad -exit -threads $(NUM_CORES) flow/abstract.tcl)
	$(call views_step,check_abstract,$(VIEWS_ENV) openroad -exit -threads $(NUM_CORES) flow/checks/check_abstract.tcl)
	$(call views_step,model_slow,VIEWS_CORNER=slow $(VIEWS_ENV) openroad -exit -threads $(NUM_CORES) flow/views.tcl)
	$(call views_step,model_fast,VIEWS_CORNER=fast $(VIEWS_ENV) openroad -exit -threads $(NUM_CORES) flow/views.tcl)
	$(call views_step,check_models,$(VIEWS_ENV) sta -no_init -exit flow/checks/check_models.tcl)
	$(call views_step,yosys_slow,yosys -p "read_liberty -lib $(VIEWS)/vyborg_crx_slow.lib")
	$(call views_step,yosys_fast,yosys -p "read_liberty -lib $(VIEWS)/vyborg_crx_fast.lib")
	$(call views_step,sdc_func,VIEWS_MODE=func $(VIEWS_ENV) openroad -exit -threads $(NUM_CORES) flow/boundary_sdc.tcl)
	$(call views_step,sdc_shift,VIEWS_MODE=shift $(VIEWS_ENV) openroad -exit -threads $(NUM_CORES) flow/boundary_sdc.tcl)
	$(call views_step,sdc_capture,VIEWS_MODE=capture $(VIEWS_ENV) openroad -exit -threads $(NUM_CORES) flow/boundary_sdc.tcl)
	$(call views_step,check_sdc_func,VIEWS_MODE=func $(VIEWS_ENV) sta -no_init -exit flow/checks/check_boundary.tcl)
	$(call views_step,check_sdc_shift,VIEWS_MODE=shift $(VIEWS_ENV) sta -no_init -exit flow/checks/check_boundary.tcl)
	$(call views_step,check_sdc_capture,VIEWS_MODE=capture $(VIEWS_ENV) sta -no_init -exit flow/checks/check_boundary.tcl)
	@grep -h "^abstract:\|^slow\|^fast\|^models:" $(VIEWS)/work/check_abstract.log $(VIEWS)/work/check_models.log
	@grep -h "^Imported" $(VIEWS)/work/yosys_*.log
	@grep -h "boundary" $(VIEWS)/work/sdc_*.log $(VIEWS)/work/check_sdc_*.log
	@ls -l $(VIEWS)
