# The ECO of release 1.1 on release 1.0.1's routed database: the release's
# sources stay as they are, and the patches in eco/ are applied to a copy
ifndef FINISH_ONLY
ECO_BUILD ?= build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_VIEWS := $(ECO_BUILD)/views
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LIBS := $(subst $(FLOW_BUILD)/lib/,$(ECO_BUILD)/lib/,$(FLOW_LIBS))
ECO_RUN = FLOW_BUILD=$(ECO_BUILD) $(OPENROAD) -no_init -no_splash -exit -threads 8
# stages after the ECO's own are the release's, run on the ECO's folder
ECO_MAKE = $(MAKE) FINISH_ONLY=1 FLOW_BUILD=$(ECO_BUILD) VIEWS_DIR=$(ECO_VIEWS) CHECKS_DIR=$(ECO_BUILD)/checks \
  DESIGN_JSON=$(ECO_SRC)/design.json FLOORPLAN_DB=$(ECO_BUILD)/2_place.odb

.PHONY: eco1-src eco1-synth eco1 eco1-checks

eco1-src: $(ECO_SRC)/design.json
eco1-synth: $(ECO_BUILD)/1_synth.v

# the copy fails when a patch does not apply
$(ECO_SRC)/design.json: $(ECO_PATCHES) eco/design_json.py $(DESIGN_JSON) $(RTL_FILES) tb/interp_tb.sv model/interp.py \
  $(wildcard tests/cases/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests macros doc design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_json.py --root $(ECO_SRC)

$(ECO_BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(ECO_BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

ECO_STAMP_synth = $(ECO_RTL_FILES) flow/synth.tcl flow/settings.tcl
ECO_STAMP_place = eco/rtl.patch eco/place.tcl eco/procs.tcl flow/scan_order.tcl flow/scan.tcl flow/settings.tcl constraints/func.sdc
ECO_STAMP_route = eco/route.tcl eco/procs.tcl flow/settings.tcl constraints/func.sdc
ECO_STAMP_repair = eco/repair.tcl eco/shift.tcl eco/procs.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc
eco_stamp = $(ECO_BUILD)/stamps/eco_$(1).md5

$(ECO_BUILD)/stamps/eco_%.md5: FORCE | $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	@md5sum $(ECO_STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the patched RTL's netlist, which the equivalence check compares with the
# ECO's result
$(ECO_BUILD)/1_synth.v: $(call eco_stamp,synth) $(ECO_LIBS)
	@mkdir -p $(ECO_BUILD)/logs
	FLOW_BUILD=$(ECO_BUILD) DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -q -l $(ECO_BUILD)/logs/1_synth.log -c flow/synth.tcl

$(ECO_BUILD)/2_place.odb: $(FLOW_BUILD)/6_final.odb $(call eco_stamp,place) $(ECO_LIBS)
	@mkdir -p $(ECO_BUILD)/logs
	ECO_START=$(FLOW_BUILD)/6_final.odb ECO_START_SPEF=$(FLOW_BUILD)/6_final.spef \
	  $(ECO_RUN) -log $(ECO_BUILD)/logs/eco_place.log eco/place.tcl

$(ECO_BUILD)/3_route.odb: $(ECO_BUILD)/2_place.odb $(call eco_stamp,route)
	$(ECO_RUN) -log $(ECO_BUILD)/logs/eco_route.log eco/route.tcl

$(ECO_BUILD)/5_4_eco.odb: $(ECO_BUILD)/3_route.odb $(call eco_stamp,repair)
	$(ECO_RUN) -log $(ECO_BUILD)/logs/eco_repair.log eco/repair.tcl
	$(ECO_RUN) -log $(ECO_BUILD)/logs/eco_shift.log eco/shift.tcl || { rm -f $@; exit 1; }

# fill, GDS, views and picture by the release's own stages, then a
# picture of the new cells
eco1: $(ECO_BUILD)/5_4_eco.odb $(ECO_BUILD)/1_synth.v
	$(ECO_MAKE) $(ECO_BUILD)/6_final.gds views picture
	$(MAKE) $(ECO_BUILD)/reports/eco_cells.png

$(ECO_BUILD)/reports/eco_cells.png: $(ECO_BUILD)/6_final.odb eco/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(ECO_BUILD) $(OPENROAD) -no_init -no_splash -gui -exit \
	  -log $(ECO_BUILD)/logs/eco_image.log eco/image.tcl

eco1-checks: eco1
	$(ECO_MAKE) -k checks floorplan-check views-check
endif
