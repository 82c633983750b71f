# Scan shift flush

SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_FLUSH_BUILD ?= build/scanflush
SCAN_CUT_CHAIN ?= 3

.PHONY: scan-flush scan-flush-bad

# Shift a known sequence through every chain of the netlist
scan-flush:
	tests/scanflush/run.sh $(SCAN_NETLIST) $(SCAN_FLUSH_BUILD)

# Cut one chain in a copy of the netlist, which the flush must fail
scan-flush-bad:
	tests/scanflush/run.sh --cut $(SCAN_CUT_CHAIN) $(SCAN_NETLIST) $(SCAN_FLUSH_BUILD)
