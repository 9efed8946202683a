# Scan flush and capture simulations

# The stitched database and its chain report come from the flow's placement.
# Point SCAN_ODB at a later stage's database (or a .v netlist) to flush that.
SCAN_ODB ?= $(RESULTS)/3_3_place_gp.odb
SCAN_REPORT ?= $(FLOW_WORK)/reports/ihp-sg13g2/vyborg_crx/base/scan_chains.rpt
SCAN_WORK ?= $(FLOW_WORK)/scan-flush

.PHONY: scan-flush scan-capture

scan-flush: place
	tests/scan/run_flush.sh $(SCAN_ODB) $(SCAN_REPORT) $(SCAN_WORK)

scan-capture: place
	tests/capture/run_capture.sh $(SCAN_ODB) $(SCAN_REPORT) $(FLOW_WORK)/scan-capture
