# Top-level flow targets

TOP_DIR := $(BUILD)/cardoon_tre
TOP_CONFIG := flow/cardoon_tre/config.tcl
TOP_RTL := rtl/tre_pkg.sv $(filter-out rtl/tre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_LEF := $(TOP_DIR)/port_slice.lef
SLICE_ABSTRACT_DB ?= $(BUILD)/port_slice/2_floorplan.odb
TOP_ENV := FLOW_CONFIG=$(TOP_CONFIG) RESULTS=$(TOP_DIR) THREADS=$(THREADS) SLICE_LEF=$(SLICE_LEF)
TOP_COMMON := $(TOP_CONFIG) flow/libraries.tcl flow/load.tcl
SLICE_PLACED_DB ?= $(BUILD)/port_slice/3_2_scan.odb
SLICE_CI_TARGET ?= port_slice-ci
CI_DIR := $(BUILD)/ci
CI_CHECKS := lock,design,bench
SLICE_SIGNOFF ?= signoff/port_slice.toml
TOP_SIGNOFF ?= signoff/cardoon_tre.toml

# Runs a stage with its log in the build folder, and shows the log's tail if it fails
define top_stage
	@mkdir -p $(TOP_DIR)
	@echo "cardoon_tre: $(1)"
	@$(TOP_ENV) $(2) > $(TOP_DIR)/$(1).log 2>&1 || { tail -n 30 $(TOP_DIR)/$(1).log; exit 1; }
endef

.PHONY: cardoon_tre-synth cardoon_tre-abstract cardoon_tre-floorplan cardoon_tre-place check-floorplan test

cardoon_tre-synth: $(TOP_DIR)/1_synth.v
cardoon_tre-abstract: $(SLICE_LEF)
cardoon_tre-floorplan: $(TOP_DIR)/2_floorplan.odb
cardoon_tre-place: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/1_synth.v: $(TOP_RTL) flow/cardoon_tre/synth.tcl $(TOP_COMMON)
	$(call top_stage,1_synth,RTL_FILES="$(TOP_RTL)" yosys -c flow/cardoon_tre/synth.tcl)

$(SLICE_LEF): $(SLICE_ABSTRACT_DB) flow/cardoon_tre/slice_abstract.tcl $(TOP_CONFIG)
	$(call top_stage,port_slice_abstract,SLICE_ODB=$(SLICE_ABSTRACT_DB) OUT=$@ openroad -exit -no_init flow/cardoon_tre/slice_abstract.tcl)

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/1_synth.v $(SLICE_LEF) flow/cardoon_tre/floorplan.tcl constraints/cardoon_tre.func.sdc $(TOP_COMMON)
	$(call top_stage,2_1_floorplan,openroad -exit -no_init flow/cardoon_tre/floorplan.tcl)

$(TOP_DIR)/2_2_scan.odb: $(TOP_DIR)/2_1_floorplan.odb flow/cardoon_tre/scan.py
	$(call top_stage,2_2_scan,openroad -python -exit flow/cardoon_tre/scan.py swap)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_2_scan.odb flow/cardoon_tre/pdn.tcl
	$(call top_stage,2_3_pdn,openroad -exit -no_init flow/cardoon_tre/pdn.tcl)

$(TOP_DIR)/3_1_global.odb: $(TOP_DIR)/2_floorplan.odb flow/cardoon_tre/global_place.tcl
	$(call top_stage,3_1_global,openroad -exit -no_init flow/cardoon_tre/global_place.tcl)

$(TOP_DIR)/3_2_scan.odb: $(TOP_DIR)/3_1_global.odb flow/cardoon_tre/scan.py
	$(call top_stage,3_2_scan,openroad -python -exit flow/cardoon_tre/scan.py stitch)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_2_scan.odb flow/cardoon_tre/detail_place.tcl
	$(call top_stage,3_3_place,openroad -exit -no_init flow/cardoon_tre/detail_place.tcl)

# Floorplan and scan targets of both levels
check-floorplan: $(SLICE_PLACED_DB) $(TOP_DIR)/2_floorplan.odb
	scripts/check_floorplan.py --slice $(SLICE_PLACED_DB) --top $(if $(wildcard $(TOP_DIR)/3_place.odb),$(TOP_DIR)/3_place.odb,$(TOP_DIR)/2_floorplan.odb)

# CI: each part is timed and the first failure stops the run
define timed
	@start=$$(date +%s); echo "test: $(1)"; if $(2); then status=0; else status=1; fi; \
	echo "test: $(1) $$( [ $$status = 0 ] && echo passed || echo FAILED ) in $$(( $$(date +%s) - start )) s"; exit $$status
endef

test:
	@mkdir -p $(CI_DIR)
	$(call timed,slice design and bench,signoff run $(SLICE_SIGNOFF) -j $(THREADS) --only $(CI_CHECKS) --out $(CI_DIR)/port_slice)
	$(call timed,top design and bench,signoff run $(TOP_SIGNOFF) -j $(THREADS) --only $(CI_CHECKS) --out $(CI_DIR)/cardoon_tre)
	$(call timed,slice flow to global placement,$(MAKE) --no-print-directory $(SLICE_CI_TARGET) $(SLICE_PLACED_DB))
	$(call timed,slice early sign-off,signoff run $(SLICE_SIGNOFF) -j $(THREADS) --early $(SLICE_PLACED_DB) --out $(CI_DIR)/port_slice.early)
	$(call timed,top synthesis,$(MAKE) --no-print-directory cardoon_tre-synth)
	$(call timed,top early sign-off,signoff run $(TOP_SIGNOFF) -j $(THREADS) --early $(TOP_DIR)/1_synth.v --out $(CI_DIR)/cardoon_tre.early)
	$(call timed,top floorplan,$(MAKE) --no-print-directory cardoon_tre-floorplan)
	$(call timed,floorplan check,scripts/check_floorplan.py --slice $(SLICE_PLACED_DB) --top $(TOP_DIR)/2_floorplan.odb)
