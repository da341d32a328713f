# Fixed latencies and scan shift on the final netlists

LATENCY_SLICE ?= $(BUILD)/port_slice/views/port_slice.v
LATENCY_TOP ?= $(BUILD)/cardoon_tre/6_final.v
SCAN_SLICE ?= $(BUILD)/port_slice/views/port_slice.v
SCAN_TOP ?= $(BUILD)/cardoon_tre/6_final.v

.PHONY: check-latency scan-shift

check-latency:
	scripts/check_latency.py --slice $(LATENCY_SLICE) --top $(LATENCY_TOP) --out $(BUILD)/verif/latency --threads $(THREADS)

scan-shift:
	scripts/scan_shift.py --slice $(SCAN_SLICE) --top $(SCAN_TOP) --out $(BUILD)/verif/scan --threads $(THREADS)
