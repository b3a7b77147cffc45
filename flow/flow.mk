FLOW_BUILD ?= build/interp
DESIGN_JSON ?= design.json
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
YOSYS ?= yosys

design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1))
DESIGN_TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)

# a grade's settings, read by the scripts from the environment; the
# defaults build release 1.0.1
FLOW_VT ?= LVT
FLOW_FUNC_SDC ?= constraints/func.sdc
FLOW_OUTLINE ?=
FLOW_GRID_STRAPS ?=
FLOW_PORT_HOLD_MARGIN ?= 0
FLOW_SPARE_PITCH ?=
FLOW_FIX_CLOCK_SLEW ?=
FLOW_FIX_REROUTE_NETS ?=
FLOW_FIX_VIA_BLOCKS ?=
FLOW_FIX_V1_CORNER ?=
FLOW_PLACE_THREADS ?= 4
FLOW_BACKEND_THREADS ?= 8
export FLOW_VT FLOW_FUNC_SDC FLOW_OUTLINE FLOW_GRID_STRAPS FLOW_PORT_HOLD_MARGIN FLOW_SPARE_PITCH FLOW_FIX_CLOCK_SLEW FLOW_FIX_REROUTE_NETS FLOW_FIX_VIA_BLOCKS FLOW_FIX_V1_CORNER \
  FLOW_PLACE_THREADS FLOW_BACKEND_THREADS
FLOW_SETTINGS = vt $(FLOW_VT); sdc $(FLOW_FUNC_SDC); outline $(FLOW_OUTLINE); grid $(FLOW_GRID_STRAPS); port hold $(FLOW_PORT_HOLD_MARGIN); threads $(FLOW_PLACE_THREADS) $(FLOW_BACKEND_THREADS)$(if $(FLOW_SPARE_PITCH),; spares $(FLOW_SPARE_PITCH))

# run-time copies of the liberty, unzipped
FLOW_LIBS := $(foreach corner,SS FF,$(foreach vt,$(FLOW_VT),$(addprefix $(FLOW_BUILD)/lib/asap7sc7p5t_, \
  AO_$(vt)_$(corner)_nldm_211120.lib INVBUF_$(vt)_$(corner)_nldm_220122.lib OA_$(vt)_$(corner)_nldm_211120.lib \
  SIMPLE_$(vt)_$(corner)_nldm_211120.lib SEQ_$(vt)_$(corner)_nldm_220123.lib)))

$(FLOW_BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(FLOW_BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) DESIGN_TOP=$(DESIGN_TOP)
OPENROAD_RUN = $(FLOW_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_PLACE_THREADS)

.PHONY: synth floorplan place floorplan-check clean-flow FORCE

# A checkout is laid anew with fresh dates, so each stage depends on a digest
# of its committed inputs and the grade's settings, which changes only when
# their content does.
STAMP_synth = $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/settings.tcl
STAMP_floorplan = flow/floorplan.tcl flow/settings.tcl
STAMP_pdn = flow/pdn.tcl flow/settings.tcl
STAMP_place = flow/place.tcl flow/scan.tcl flow/stall.tcl flow/spares.tcl flow/image.tcl flow/settings.tcl $(FLOW_FUNC_SDC)
stamp = $(FLOW_BUILD)/stamps/$(1).md5

$(FLOW_BUILD)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_$*) > $@.new
	@echo "$(FLOW_SETTINGS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# a finish-only run, on a folder whose database comes from elsewhere, has no
# earlier stages
ifndef FINISH_ONLY
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/1_synth.v: $(call stamp,synth) $(FLOW_LIBS)
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ENV) RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(FLOW_BUILD)/logs/1_synth.log -c flow/synth.tcl

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(call stamp,floorplan)
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(call stamp,pdn)
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/2_2_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_floorplan.odb $(call stamp,place)
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/3_place.log flow/place.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -no_init -no_splash -gui -log $(FLOW_BUILD)/logs/3_place_image.log flow/image.tcl
endif

# the self-test also damages copies of the database, each of which must fail;
# a drop-in grade names the release whose outline, pins and macros it keeps
FLOORPLAN_DB ?= $(FLOW_BUILD)/3_place.odb
FLOORPLAN_REFERENCE ?=
floorplan-check: $(FLOORPLAN_DB)
	$(OPENROAD) -no_init -no_splash -python -exit scripts/check_floorplan.py --odb $< --selftest$(if $(FLOORPLAN_REFERENCE), --reference $(FLOORPLAN_REFERENCE))

clean-flow:
	rm -rf $(FLOW_BUILD)/1_* $(FLOW_BUILD)/2_* $(FLOW_BUILD)/3_* $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs $(FLOW_BUILD)/stamps \
	  $(FLOW_BUILD)/lib $(FLOW_BUILD)/abc.constr $(FLOW_BUILD)/power.sources.toml
