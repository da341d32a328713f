# Top-level flow targets

TOP_DIR := $(BUILD)/cardoon_tre
TOP_CONFIG := flow/cardoon_tre/config.tcl
TOP_RTL := rtl/tre_pkg.sv $(filter-out rtl/tre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_LEF := $(TOP_DIR)/port_slice.lef
SLICE_ABSTRACT_DB ?= $(BUILD)/port_slice/2_floorplan.odb
SLICE_VIEWS ?= $(BUILD)/port_slice/views
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/port_slice_ss.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/port_slice_ff.lib
SLICE_GDS ?= $(BUILD)/port_slice/6_final.gds
TOP_ENV := FLOW_CONFIG=$(TOP_CONFIG) RESULTS=$(TOP_DIR) THREADS=$(THREADS) SLICE_LEF=$(SLICE_LEF) \
  SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST)
TOP_LATE := $(TOP_COMMON) flow/cardoon_tre/open.tcl
TOP_COMMON := $(TOP_CONFIG) flow/libraries.tcl flow/load.tcl
SLICE_PLACED_DB ?= $(BUILD)/port_slice/3_2_scan.odb
SLICE_CI_TARGET ?= port_slice-ci
CI_DIR := $(BUILD)/ci
CI_CHECKS := lock,design,bench,coverage,mutants
SLICE_SIGNOFF ?= signoff/port_slice.toml
TOP_SIGNOFF ?= signoff/cardoon_tre.toml
CI_SLICE_BENCH_THREADS ?= 2
CI_TOP_BENCH_THREADS ?= 4

# Runs a stage with its log in the build folder, and shows the log's tail if it fails
define top_stage
	@mkdir -p $(TOP_DIR)
	@echo "cardoon_tre: $(1)"
	@$(TOP_ENV) $(2) > $(TOP_DIR)/$(1).log 2>&1 || { tail -n 30 $(TOP_DIR)/$(1).log; exit 1; }
endef

.PHONY: cardoon_tre-synth cardoon_tre-abstract cardoon_tre-floorplan cardoon_tre-place cardoon_tre-cts \
  cardoon_tre-route cardoon_tre-final flat-timing signoff-cardoon_tre check-floorplan test

cardoon_tre-synth: $(TOP_DIR)/1_synth.v
cardoon_tre-abstract: $(SLICE_LEF)
cardoon_tre-floorplan: $(TOP_DIR)/2_floorplan.odb
cardoon_tre-place: $(TOP_DIR)/3_place.odb
cardoon_tre-cts: $(TOP_DIR)/4_cts.odb
cardoon_tre-route: $(TOP_DIR)/5_2_route.odb
cardoon_tre-final: $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.png $(TOP_DIR)/6_final.spef

$(TOP_DIR)/1_synth.v: $(TOP_RTL) flow/cardoon_tre/synth.tcl flow/synth_map.tcl $(TOP_COMMON)
	$(call top_stage,1_synth,RTL_FILES="$(TOP_RTL)" yosys -c flow/cardoon_tre/synth.tcl)

$(SLICE_LEF): $(SLICE_ABSTRACT_DB) flow/cardoon_tre/slice_abstract.tcl flow/abstract.tcl $(TOP_CONFIG)
	$(call top_stage,port_slice_abstract,SLICE_ODB=$(SLICE_ABSTRACT_DB) OUT=$@ openroad -exit -no_init flow/cardoon_tre/slice_abstract.tcl)

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/1_synth.v $(SLICE_LEF) flow/cardoon_tre/floorplan.tcl constraints/cardoon_tre.func.sdc $(TOP_COMMON)
	$(call top_stage,2_1_floorplan,openroad -exit -no_init flow/cardoon_tre/floorplan.tcl)

$(TOP_DIR)/2_2_scan.odb: $(TOP_DIR)/2_1_floorplan.odb flow/cardoon_tre/scan.py flow/scan_swap.py
	$(call top_stage,2_2_scan,openroad -python -exit flow/cardoon_tre/scan.py swap)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_2_scan.odb flow/cardoon_tre/pdn.tcl
	$(call top_stage,2_3_pdn,openroad -exit -no_init flow/cardoon_tre/pdn.tcl)

$(TOP_DIR)/3_1_global.odb: $(TOP_DIR)/2_floorplan.odb flow/cardoon_tre/global_place.tcl
	$(call top_stage,3_1_global,openroad -exit -no_init flow/cardoon_tre/global_place.tcl)

$(TOP_DIR)/3_2_scan.odb: $(TOP_DIR)/3_1_global.odb flow/cardoon_tre/scan.py
	$(call top_stage,3_2_scan,openroad -python -exit flow/cardoon_tre/scan.py stitch)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_2_scan.odb flow/cardoon_tre/detail_place.tcl
	$(call top_stage,3_3_place,openroad -exit -no_init flow/cardoon_tre/detail_place.tcl)

# Clock tree and repair. The slices' insertion delay (the mean clock
# arrival at their registers) comes from the file beside their slow
# timing view; with SLICE_LIB_SLOW and SLICE_LIB_FAST empty, from the setting.
$(TOP_DIR)/4_1_tree.odb: $(TOP_DIR)/3_place.odb flow/cardoon_tre/cts.tcl flow/cardoon_tre/clocking.tcl flow/port_clocks.tcl $(TOP_LATE) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
	$(call top_stage,4_1_tree,openroad -exit -no_init flow/cardoon_tre/cts.tcl)

$(TOP_DIR)/4_1_scan.odb: $(TOP_DIR)/4_1_tree.odb flow/cardoon_tre/scan.py
	$(call top_stage,4_1_scan,openroad -python -exit flow/cardoon_tre/scan.py restitch)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_1_scan.odb flow/cardoon_tre/cts_repair.tcl
	$(call top_stage,4_2_repair,openroad -exit -no_init flow/cardoon_tre/cts_repair.tcl)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb flow/cardoon_tre/global_route.tcl
	$(call top_stage,5_1_grt,openroad -exit -no_init flow/cardoon_tre/global_route.tcl)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb flow/cardoon_tre/detail_route.tcl
	$(call top_stage,5_2_route,openroad -exit -no_init flow/cardoon_tre/detail_route.tcl)

$(TOP_DIR)/5_2_route.spef: $(TOP_DIR)/5_2_route.odb flow/extract.tcl
	$(call top_stage,5_3_extract,INPUT_DB=$(TOP_DIR)/5_2_route.odb SPEF=$@ openroad -exit -no_init flow/extract.tcl)

# ECO in three passes, each on the last one's extraction: structure (clock
# nets, port buffers, slew), timing (slice clock balance, setup and hold)
# and fix (what the timing pass's route left, routing only the touched nets)
TOP_ECO_SCRIPTS := flow/cardoon_tre/eco.tcl flow/cardoon_tre/leaf_clocks.tcl flow/cardoon_tre/slice_inputs.tcl flow/cardoon_tre/clocking.tcl flow/port_clocks.tcl flow/split_nets.tcl flow/eco_place.tcl flow/cardoon_tre/strap_ends.tcl

$(TOP_DIR)/6_1_eco.odb: $(TOP_DIR)/5_2_route.spef $(TOP_ECO_SCRIPTS) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
	$(call top_stage,6_1_eco,ECO_PASS=structure openroad -exit -no_init flow/cardoon_tre/eco.tcl)

$(TOP_DIR)/6_1_eco.spef: $(TOP_DIR)/6_1_eco.odb flow/extract.tcl
	$(call top_stage,6_1_extract,INPUT_DB=$(TOP_DIR)/6_1_eco.odb SPEF=$@ openroad -exit -no_init flow/extract.tcl)

$(TOP_DIR)/6_2_eco.odb: $(TOP_DIR)/6_1_eco.spef $(TOP_ECO_SCRIPTS) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
	$(call top_stage,6_2_eco,ECO_PASS=timing openroad -exit -no_init flow/cardoon_tre/eco.tcl)

$(TOP_DIR)/6_2_eco.spef: $(TOP_DIR)/6_2_eco.odb flow/extract.tcl
	$(call top_stage,6_2_extract,INPUT_DB=$(TOP_DIR)/6_2_eco.odb SPEF=$@ openroad -exit -no_init flow/extract.tcl)

$(TOP_DIR)/6_3_eco.odb: $(TOP_DIR)/6_2_eco.spef $(TOP_ECO_SCRIPTS) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
	$(call top_stage,6_3_eco,ECO_PASS=fix openroad -exit -no_init flow/cardoon_tre/eco.tcl)

$(TOP_DIR)/6_3_eco.spef: $(TOP_DIR)/6_3_eco.odb flow/extract.tcl
	$(call top_stage,6_3_extract,INPUT_DB=$(TOP_DIR)/6_3_eco.odb SPEF=$@ openroad -exit -no_init flow/extract.tcl)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_3_eco.spef $(TOP_ECO_SCRIPTS) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
	$(call top_stage,6_4_eco,ECO_PASS=final openroad -exit -no_init flow/cardoon_tre/eco.tcl)

$(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb flow/extract.tcl
	$(call top_stage,6_4_extract,INPUT_DB=$(TOP_DIR)/6_final.odb SPEF=$@ openroad -exit -no_init flow/extract.tcl)

# GDS: the slices as instances of their own GDS, the SRAMs inside them as
# black boxes, since the kit has no layout of them
TOP_GDS_FILES = $(foreach vt,L R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SLICE_GDS)
TOP_LEF_FILES = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(SLICE_LEF))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(SLICE_GDS)
	$(call top_stage,6_4_lyt,python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP_DIR)/cardoon_tre.lyt \
	  --reference-dir $(TOP_DIR) --lef-files $(TOP_LEF_FILES))
	$(call top_stage,6_4_gds,GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -r $(FLOW_HOME)/util/def2stream.py \
	  -rd tech_file=$(TOP_DIR)/cardoon_tre.lyt -rd layer_map= -rd in_def=$(TOP_DIR)/6_final.def \
	  -rd design_name=cardoon_tre -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd out_file=$@)

$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.odb flow/image.py
	$(call top_stage,6_4_image,LEF_FILES="$(TOP_LEF_FILES)" klayout -zz -r flow/image.py \
	  -rd def_file=$(TOP_DIR)/6_final.def -rd image=$@ -rd width=640 -rd wires="M2 M3 M4 M5 M6")

# Flat timing across both levels, from the final netlists and parasitics
FLAT_ENV = TOP_NETLIST=$(TOP_DIR)/6_final.v TOP_SPEF=$(TOP_DIR)/6_final.spef \
  SLICE_NETLIST=$(SLICE_VIEWS)/port_slice.v SLICE_SPEF_SLOW=$(SLICE_VIEWS)/port_slice_ss.spef \
  SLICE_SPEF_FAST=$(SLICE_VIEWS)/port_slice_ff.spef REPORTS=$(TOP_DIR)/flat

flat-timing: $(TOP_DIR)/6_final.spef $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
	$(FLAT_ENV) sta -no_init -exit scripts/flat_timing.tcl

# Full sign-off of the top. Its levels check reads the slice's own run, so
# that one must have finished on the same slice GDS.
signoff-cardoon_tre: $(TOP_DIR)/6_final.gds
	signoff run $(TOP_SIGNOFF) -j $(THREADS)

# Floorplan and scan targets of both levels
check-floorplan: $(SLICE_PLACED_DB) $(TOP_DIR)/2_floorplan.odb
	scripts/check_floorplan.py --slice $(SLICE_PLACED_DB) --top $(if $(wildcard $(TOP_DIR)/3_place.odb),$(TOP_DIR)/3_place.odb,$(TOP_DIR)/2_floorplan.odb)

# CI: each part is timed, and a sign-off part prints its output when it ends
define timed
	@start=$$(date +%s); echo "test: $(1)"; if $(2); then status=0; else status=1; fi; \
	echo "test: $(1) $$( [ $$status = 0 ] && echo passed || echo FAILED ) in $$(( $$(date +%s) - start )) s"; exit $$status
endef

# The parts go side by side on 8 threads at most: the two bench runs on 2 and
# 4, and the flow parts on one each, two at a time, since make runs four jobs.
# A failure stops every part that has not started.
CI_PARTS := ci-slice-bench ci-top-bench ci-slice-early ci-top-early ci-floorplan-check ci-state-bench

.PHONY: $(CI_PARTS) ci-slice-floorplan ci-slice-flow ci-top-synth ci-top-floorplan

test:
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 4 --output-sync=target $(CI_PARTS) && \
	echo "test: 10 parts passed in $$(( $$(date +%s) - start )) s"

ci-slice-bench:
	$(call timed,slice design and bench,signoff run $(SLICE_SIGNOFF) -j $(CI_SLICE_BENCH_THREADS) --only $(CI_CHECKS) --out $(CI_DIR)/port_slice)

ci-state-bench:
	$(call timed,state bench,$(MAKE) --no-print-directory THREADS=1 state-bench)

ci-top-bench:
	$(call timed,top design and bench,signoff run $(TOP_SIGNOFF) -j $(CI_TOP_BENCH_THREADS) --only $(CI_CHECKS) --out $(CI_DIR)/cardoon_tre)

ci-slice-floorplan:
	$(call timed,slice synthesis and floorplan,$(MAKE) --no-print-directory THREADS=1 port_slice-floorplan)

ci-slice-flow: ci-slice-floorplan
	$(call timed,slice flow to global placement,$(MAKE) --no-print-directory THREADS=1 $(SLICE_CI_TARGET) $(SLICE_PLACED_DB))

ci-slice-early: ci-slice-flow
	$(call timed,slice early sign-off,signoff run $(SLICE_SIGNOFF) -j 1 --early $(SLICE_PLACED_DB) --out $(CI_DIR)/port_slice.early)

ci-top-synth:
	$(call timed,top synthesis,$(MAKE) --no-print-directory cardoon_tre-synth)

ci-top-early: ci-top-synth
	$(call timed,top early sign-off,signoff run $(TOP_SIGNOFF) -j 1 --early $(TOP_DIR)/1_synth.v --out $(CI_DIR)/cardoon_tre.early)

# The top floorplan reads the slice's floorplan for its abstract
ci-top-floorplan: ci-top-synth ci-slice-floorplan
	$(call timed,top floorplan,$(MAKE) --no-print-directory THREADS=1 cardoon_tre-floorplan)

ci-floorplan-check: ci-top-floorplan ci-slice-flow
	$(call timed,floorplan check,scripts/check_floorplan.py --slice $(SLICE_PLACED_DB) --top $(TOP_DIR)/2_floorplan.odb)
