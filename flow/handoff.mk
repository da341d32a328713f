# Hand-off views of both levels, from their final databases

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SLICE := $(HANDOFF)/port_slice
HANDOFF_TOP := $(HANDOFF)/cardoon_tre
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# Final results that the views are taken from. SLICE_VIEWS and SLICE_GDS
# come from the top's flow settings.
SLICE_FINAL_DB ?= $(BUILD)/port_slice/6_final.odb
HANDOFF_TOP_DIR ?= $(TOP_DIR)

# View files of a level: GDS, LEF, netlist, SPEF, Liberty by corner, SDC by
# mode and corner
handoff_views = $(addprefix $(1)/$(2),.gds .lef .v .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode).$(corner).sdc)))
HANDOFF_VIEWS := $(call handoff_views,$(HANDOFF_SLICE),port_slice) $(call handoff_views,$(HANDOFF_TOP),cardoon_tre)

# One step, logged in the work folder, with the log's tail shown on a failure
define handoff_step
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_SLICE) $(HANDOFF_TOP)
	@echo "handoff: $(1)"
	@$(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_WORK)/$(1).log"; exit 1; }
endef

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $$view ]; then echo "handoff: $$view is missing or empty"; missing=1; fi; \
	done; \
	if [ -n "$$missing" ]; then exit 1; fi; \
	echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"

# Slice: GDS from its flow, and the views that its flow writes beside it.
# The kit has one extraction corner, so one SPEF serves every timing corner.
$(HANDOFF_SLICE)/port_slice.gds: $(SLICE_GDS)
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_SLICE_COPIES := $(addprefix $(HANDOFF_SLICE)/port_slice,.lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

$(HANDOFF_SLICE_COPIES): $(HANDOFF_SLICE)/%: $(SLICE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLICE)/port_slice.spef: $(SLICE_VIEWS)/port_slice_ss.lib
	@mkdir -p $(@D)
	cp $(SLICE_VIEWS)/port_slice_ss.spef $@

# Top: GDS and SPEF from its flow, then the abstract, the netlist and one
# Liberty session a corner on its final database
TOP_HANDOFF_ENV = FLOW_CONFIG=flow/cardoon_tre/config.tcl SLICE_LEF=$(HANDOFF_SLICE)/port_slice.lef \
  SLICE_LIB_DIR=$(HANDOFF_SLICE) DB=$(HANDOFF_TOP_DIR)/6_final.odb THREADS=$(THREADS)

$(HANDOFF_TOP)/cardoon_tre.gds: $(HANDOFF_TOP_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/cardoon_tre.spef: $(HANDOFF_TOP_DIR)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/cardoon_tre.lef: $(HANDOFF_TOP_DIR)/6_final.odb flow/handoff/top_abstract.tcl flow/abstract.tcl flow/cardoon_tre/config.tcl
	$(call handoff_step,cardoon_tre_abstract,$(TOP_HANDOFF_ENV) OUT=$@ openroad -exit -no_init flow/handoff/top_abstract.tcl)

$(HANDOFF_TOP)/cardoon_tre.v: $(HANDOFF_TOP_DIR)/6_final.odb flow/handoff/top_views.tcl constraints/cardoon_tre.func.sdc
	$(call handoff_step,cardoon_tre_netlist,$(TOP_HANDOFF_ENV) VIEW=netlist OUT=$(@D) WORK=$(HANDOFF_WORK) \
	  openroad -exit -no_init flow/handoff/top_views.tcl)

$(HANDOFF_TOP)/cardoon_tre_%.lib: $(HANDOFF_TOP)/cardoon_tre.v $(HANDOFF_TOP)/cardoon_tre.spef $(HANDOFF_SLICE)/port_slice_%.lib
	$(call handoff_step,cardoon_tre_$*,$(TOP_HANDOFF_ENV) VIEW=$* OUT=$(@D) WORK=$(HANDOFF_WORK) \
	  SPEF=$(HANDOFF_TOP)/cardoon_tre.spef openroad -exit -no_init flow/handoff/top_views.tcl)

# SDC: the frozen set of a mode with its clock references resolved at one
# corner on the final database, then read once in plain OpenSTA. The stem
# is MODE.CORNER.
SLICE_SDC_ENV = FLOW_CONFIG=flow/port_slice/config.tcl DB=$(SLICE_FINAL_DB) SPEF=$(HANDOFF_SLICE)/port_slice.spef \
  WORK=$(HANDOFF_WORK) THREADS=$(THREADS)
HANDOFF_SDC_SCRIPTS := flow/handoff/resolve_sdc.tcl flow/handoff/read_sdc.tcl

$(HANDOFF_SLICE)/port_slice.%.sdc: $(SLICE_FINAL_DB) $(HANDOFF_SLICE)/port_slice.spef $(HANDOFF_SLICE)/port_slice.v \
  constraints/port_slice.func.sdc constraints/port_slice.shift.sdc $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_step,port_slice.$*.sdc,$(SLICE_SDC_ENV) MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) \
	  OUT=$(@D) openroad -exit -no_init flow/handoff/resolve_sdc.tcl)
	$(call handoff_step,port_slice.$*.read,$(SLICE_SDC_ENV) CORNER=$(subst .,,$(suffix $*)) SDC=$@ \
	  NETLIST=$(HANDOFF_SLICE)/port_slice.v sta -no_init -exit flow/handoff/read_sdc.tcl)

$(HANDOFF_TOP)/cardoon_tre.%.sdc: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP)/cardoon_tre.spef $(HANDOFF_TOP)/cardoon_tre.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/port_slice_$(corner).lib) \
  constraints/cardoon_tre.func.sdc constraints/cardoon_tre.shift.sdc $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_step,cardoon_tre.$*.sdc,$(TOP_HANDOFF_ENV) SPEF=$(HANDOFF_TOP)/cardoon_tre.spef WORK=$(HANDOFF_WORK) \
	  MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) OUT=$(@D) openroad -exit -no_init flow/handoff/resolve_sdc.tcl)
	$(call handoff_step,cardoon_tre.$*.read,$(TOP_HANDOFF_ENV) CORNER=$(subst .,,$(suffix $*)) SDC=$@ \
	  NETLIST=$(HANDOFF_TOP)/cardoon_tre.v sta -no_init -exit flow/handoff/read_sdc.tcl)
