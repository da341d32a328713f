# Port slice flow targets

PORT_SLICE := $(BUILD)/port_slice
PORT_SLICE_RTL ?= rtl/tre_pkg.sv rtl/tre_clock_gate.sv rtl/tre_sram_128x64.sv \
  $(sort $(wildcard rtl/slice_*.sv)) rtl/port_slice.sv
PORT_SLICE_SETTINGS := flow/port_slice/config.tcl flow/libraries.tcl
PORT_SLICE_ENV = FLOW_CONFIG=flow/port_slice/config.tcl RESULTS=$(PORT_SLICE) THREADS=$(THREADS)

# One stage: run the tool with its log, print the log's end on a failure, and
# note the time taken
define port_slice_stage
	@mkdir -p $(PORT_SLICE)
	@start=$$(date +%s); \
	if ! $(PORT_SLICE_ENV) $(2) > $(PORT_SLICE)/$(1).log 2>&1; then \
	  tail -n 30 $(PORT_SLICE)/$(1).log; echo "port_slice: $(1) failed, see $(PORT_SLICE)/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(PORT_SLICE)/times.txt
endef

.PHONY: port_slice-synth port_slice-floorplan port_slice-global port_slice-ci port_slice-place port_slice-clean \
  port_slice-cts port_slice-route port_slice-final port_slice-views signoff-port_slice

port_slice-synth: $(PORT_SLICE)/1_synth.v
port_slice-floorplan: $(PORT_SLICE)/2_floorplan.odb
port_slice-global: $(PORT_SLICE)/3_1_global.odb
port_slice-place: $(PORT_SLICE)/3_place_report.txt
port_slice-cts: $(PORT_SLICE)/4_cts.odb
port_slice-route: $(PORT_SLICE)/5_2_route.odb
port_slice-views: $(PORT_SLICE)/views/port_slice.lef $(PORT_SLICE)/views/port_slice.v $(foreach corner,ss tt ff,$(PORT_SLICE)/views/port_slice_$(corner).lib)
port_slice-final: $(PORT_SLICE)/6_final.gds $(PORT_SLICE)/6_final_report.txt port_slice-views

# CI: through global placement, then the checks on that database
port_slice-ci: $(PORT_SLICE)/3_2_scan_check.txt

$(PORT_SLICE)/1_synth.v: $(PORT_SLICE_RTL) flow/synth.tcl flow/synth_map.tcl $(PORT_SLICE_SETTINGS)
	$(call port_slice_stage,1_synth,RTL_FILES="$(PORT_SLICE_RTL)" yosys -c flow/synth.tcl)

$(PORT_SLICE)/2_1_floorplan.odb: $(PORT_SLICE)/1_synth.v flow/floorplan.tcl constraints/port_slice.func.sdc
	$(call port_slice_stage,2_1_floorplan,openroad -exit flow/floorplan.tcl)

$(PORT_SLICE)/2_2_macros.odb: $(PORT_SLICE)/2_1_floorplan.odb flow/macros.py
	$(call port_slice_stage,2_2_macros,openroad -python -exit flow/macros.py)

$(PORT_SLICE)/2_3_pins.odb: $(PORT_SLICE)/2_2_macros.odb flow/pins.py
	$(call port_slice_stage,2_3_pins,openroad -python -exit flow/pins.py)

$(PORT_SLICE)/2_4_scan.odb: $(PORT_SLICE)/2_3_pins.odb flow/scan.py flow/scan_swap.py
	$(call port_slice_stage,2_4_scan,openroad -python -exit flow/scan.py swap)

$(PORT_SLICE)/2_floorplan.odb: $(PORT_SLICE)/2_4_scan.odb flow/pdn.tcl flow/load.tcl
	$(call port_slice_stage,2_5_pdn,openroad -exit flow/pdn.tcl)

$(PORT_SLICE)/3_1_global.odb: $(PORT_SLICE)/2_floorplan.odb flow/global_place.tcl
	$(call port_slice_stage,3_1_global,openroad -exit flow/global_place.tcl)

$(PORT_SLICE)/3_2_scan_check.txt: $(PORT_SLICE)/3_2_scan.odb flow/check.tcl
	$(call port_slice_stage,3_2_scan_check,openroad -exit flow/check.tcl)

$(PORT_SLICE)/3_2_scan.odb: $(PORT_SLICE)/3_1_global.odb flow/scan.py
	$(call port_slice_stage,3_2_scan,openroad -python -exit flow/scan.py stitch)

$(PORT_SLICE)/3_3_resized.odb: $(PORT_SLICE)/3_2_scan.odb flow/resize.tcl
	$(call port_slice_stage,3_3_resize,openroad -exit flow/resize.tcl)

$(PORT_SLICE)/3_place.odb: $(PORT_SLICE)/3_3_resized.odb flow/detail_place.tcl
	$(call port_slice_stage,3_4_detail,openroad -exit flow/detail_place.tcl)

$(PORT_SLICE)/3_place_report.txt: $(PORT_SLICE)/3_place.odb flow/report.tcl
	$(call port_slice_stage,3_place_report,STAGE=3_place openroad -exit flow/report.tcl)
	$(call port_slice_stage,3_place_image,LEF_FILES="$$(cat $(PORT_SLICE)/lef_files.txt)" klayout -zz -r flow/image.py \
	  -rd def_file=$(PORT_SLICE)/3_place.def -rd image=$(PORT_SLICE)/3_place.png -rd width=480)

# Clock tree, routing and the ECO on the routed database
$(PORT_SLICE)/4_1_tree.odb: $(PORT_SLICE)/3_place.odb flow/clock_tree.tcl
	$(call port_slice_stage,4_1_tree,STEP=tree openroad -exit flow/clock_tree.tcl)

$(PORT_SLICE)/4_1_scan.odb: $(PORT_SLICE)/4_1_tree.odb flow/scan.py
	$(call port_slice_stage,4_1_scan,openroad -python -exit flow/scan.py restitch)

$(PORT_SLICE)/4_cts.odb: $(PORT_SLICE)/4_1_scan.odb flow/clock_tree.tcl
	$(call port_slice_stage,4_2_repair,STEP=repair openroad -exit flow/clock_tree.tcl)

$(PORT_SLICE)/5_1_grt.odb: $(PORT_SLICE)/4_cts.odb flow/global_route.tcl
	$(call port_slice_stage,5_1_grt,openroad -exit flow/global_route.tcl)

$(PORT_SLICE)/5_2_route.odb: $(PORT_SLICE)/5_1_grt.odb flow/detail_route.tcl
	$(call port_slice_stage,5_2_route,openroad -exit flow/detail_route.tcl)

$(PORT_SLICE)/5_2_route_report.txt: $(PORT_SLICE)/5_2_route.odb flow/report.tcl
	$(call port_slice_stage,5_3_report,STAGE=5_2_route openroad -exit flow/report.tcl)

# ECO in three rounds, each on its input's own extraction: the first may
# route the whole slice again, the others route only what they touch
PORT_SLICE_ECO_SCRIPTS := flow/eco.tcl flow/split_nets.tcl flow/eco_place.tcl flow/port_clocks.tcl

$(PORT_SLICE)/6_1_eco.odb: $(PORT_SLICE)/5_2_route_report.txt $(PORT_SLICE_ECO_SCRIPTS)
	$(call port_slice_stage,6_1_eco,ECO_ROUND=1 openroad -exit flow/eco.tcl)

$(PORT_SLICE)/6_1_eco_report.txt: $(PORT_SLICE)/6_1_eco.odb flow/report.tcl
	$(call port_slice_stage,6_1_report,STAGE=6_1_eco openroad -exit flow/report.tcl)

$(PORT_SLICE)/6_2_eco.odb: $(PORT_SLICE)/6_1_eco_report.txt $(PORT_SLICE_ECO_SCRIPTS)
	$(call port_slice_stage,6_2_eco,ECO_ROUND=2 openroad -exit flow/eco.tcl)

$(PORT_SLICE)/6_2_eco_report.txt: $(PORT_SLICE)/6_2_eco.odb flow/report.tcl
	$(call port_slice_stage,6_2_report,STAGE=6_2_eco openroad -exit flow/report.tcl)

$(PORT_SLICE)/6_final.odb: $(PORT_SLICE)/6_2_eco_report.txt $(PORT_SLICE_ECO_SCRIPTS)
	$(call port_slice_stage,6_3_eco,ECO_ROUND=3 openroad -exit flow/eco.tcl)

$(PORT_SLICE)/6_final_report.txt: $(PORT_SLICE)/6_final.odb flow/report.tcl
	$(call port_slice_stage,6_4_report,STAGE=6_final openroad -exit flow/report.tcl)
	$(call port_slice_stage,6_4_image,LEF_FILES="$$(cat $(PORT_SLICE)/lef_files.txt)" klayout -zz -r flow/image.py \
	  -rd def_file=$(PORT_SLICE)/6_final.def -rd image=$(PORT_SLICE)/6_final.png -rd width=480 -rd wires="M5 M6")

# GDS, with the SRAM macros as black boxes since the kit has no layout of them
PORT_SLICE_GDS_FILES = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PORT_SLICE)/6_final.gds: $(PORT_SLICE)/6_final_report.txt flow/stream.py
	$(call port_slice_stage,6_5_gds,LEF_FILES="$$(cat $(PORT_SLICE)/lef_files.txt)" GDS_FILES="$(PORT_SLICE_GDS_FILES)" \
	  BLACK_BOXES="fakeregfile_.*" klayout -zz -r flow/stream.py -rd design=port_slice \
	  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd layer_map= \
	  -rd def_file=$(PORT_SLICE)/6_final.def -rd gds_file=$@)

# Views: abstract, netlist and SDC first, then one session a corner
# The abstract is the one that the top's floorplan reads, here from the
# routed database; its settings are the top's, since they serve integration
$(PORT_SLICE)/views/port_slice.lef: $(PORT_SLICE)/6_final.odb flow/cardoon_tre/slice_abstract.tcl flow/abstract.tcl
	@mkdir -p $(PORT_SLICE)/views
	$(call port_slice_stage,6_6_abstract,FLOW_CONFIG=flow/cardoon_tre/config.tcl SLICE_ODB=$(PORT_SLICE)/6_final.odb OUT=$@ SLICE_LEF=$@ \
	  SLICE_LIB_SLOW= SLICE_LIB_FAST= \
	  openroad -exit -no_init flow/cardoon_tre/slice_abstract.tcl)

$(PORT_SLICE)/views/port_slice.v: $(PORT_SLICE)/6_final.odb flow/views.tcl constraints/port_slice.func.sdc constraints/port_slice.shift.sdc
	$(call port_slice_stage,6_6_netlist,VIEW=netlist openroad -exit flow/views.tcl)

$(PORT_SLICE)/views/port_slice_%.lib: $(PORT_SLICE)/views/port_slice.v
	$(call port_slice_stage,6_6_views_$*,VIEW=$* openroad -exit flow/views.tcl)

# The full sign-off run of the slice
signoff-port_slice: port_slice-final
	signoff run signoff/port_slice.toml -j $(THREADS)

port_slice-clean:
	rm -rf $(PORT_SLICE)
