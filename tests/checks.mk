# Fixed latencies, scan shift and the remaining targets on the final views

LATENCY_SLICE ?= $(BUILD)/port_slice/views/port_slice.v
LATENCY_TOP ?= $(BUILD)/cardoon_tre/6_final.v
SCAN_SLICE ?= $(BUILD)/port_slice/views/port_slice.v
SCAN_TOP ?= $(BUILD)/cardoon_tre/6_final.v
TARGETS_SLICE_DB ?= $(BUILD)/port_slice/6_final.odb
TARGETS_TOP_DB ?= $(BUILD)/cardoon_tre/6_final.odb
TARGETS_SLICE_REPORT ?= $(BUILD)/signoff/port_slice/report.json
TARGETS_TOP_REPORT ?= $(BUILD)/signoff/cardoon_tre/report.json
WELLS_GDS ?= $(BUILD)/port_slice/6_final.gds $(BUILD)/cardoon_tre/6_final.gds

.PHONY: check-latency scan-shift check-targets check-wells state-bench

check-latency:
	scripts/check_latency.py --slice $(LATENCY_SLICE) --top $(LATENCY_TOP) --out $(BUILD)/verif/latency --threads $(THREADS)

scan-shift:
	scripts/scan_shift.py --slice $(SCAN_SLICE) --top $(SCAN_TOP) --out $(BUILD)/verif/scan --threads $(THREADS)

check-targets:
	scripts/check_targets.py --slice-db $(TARGETS_SLICE_DB) --top-db $(TARGETS_TOP_DB) \
	  --slice-report $(TARGETS_SLICE_REPORT) --top-report $(TARGETS_TOP_REPORT)

# N-well taps of each level's GDS, the slices' cells included. Sign-off's
# own well check does not look inside the slices at the top, and there
# counted each slice's wells as untapped.
check-wells:
	@for gds in $(WELLS_GDS); do scripts/check_wells.py $$gds --threads $(THREADS) || exit 1; done

# The top-level bench's wrap program with the time base and the event
# counts started near their wrap, which the sign-off bench cannot reach
state-bench:
	tb/state_bench.py --out $(BUILD)/verif/state --threads $(THREADS)

# Hold buffers on each database, and how many serve only the scan shift
HOLD_BUFFERS_DB ?= $(BUILD)/port_slice/6_final.odb $(BUILD)/cardoon_tre/6_final.odb

.PHONY: hold-buffers

hold-buffers:
	@for db in $(HOLD_BUFFERS_DB); do HOLD_DB=$$db openroad -no_splash -exit scripts/hold_buffers.tcl || exit 1; done
