VIEWS_DIR ?= build/views
KLAYOUT ?= klayout

# the stages pin their thread count in their scripts; pictures need Qt
# without a display
BACKEND_RUN = FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_BACKEND_THREADS)

VT_SUFFIX := $(foreach vt,$(FLOW_VT),$(if $(filter SLVT,$(vt)),SL,L))
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach suffix,$(VT_SUFFIX),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(suffix)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach suffix,$(VT_SUFFIX),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(suffix)_220121a.gds)
# the kit has no layout for its fake memories, so they stay empty cells
GDS_EMPTY := fakeram_.*|fakeregfile_.*

VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef) \
  $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc

.PHONY: cts grt route eco finish gds views picture clean-backend

STAMP_cts = flow/cts.tcl flow/scan_order.tcl flow/scan.tcl flow/settings.tcl $(FLOW_FUNC_SDC)
STAMP_grt = flow/grt.tcl flow/decap.tcl flow/wide_nets.tcl flow/settings.tcl $(FLOW_FUNC_SDC)
STAMP_route = flow/route.tcl flow/settings.tcl
STAMP_eco = flow/eco.tcl flow/wide_nets.tcl flow/settings.tcl $(FLOW_FUNC_SDC)
STAMP_fix = flow/fix.tcl flow/v1_corner.tcl flow/settings.tcl $(FLOW_FUNC_SDC)
STAMP_finish = flow/finish.tcl flow/settings.tcl $(FLOW_FUNC_SDC)
STAMP_gds = flow/gds.py
STAMP_views = flow/views.tcl flow/settings.tcl $(FLOW_FUNC_SDC)
STAMP_sdc = flow/integration_sdc.tcl flow/settings.tcl $(FLOW_FUNC_SDC) constraints/shift.sdc

cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_4_eco.odb
finish: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
views: $(VIEW_FILES)

ifndef FINISH_ONLY
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(call stamp,cts) $(FLOW_LIBS)
	@mkdir -p $(FLOW_BUILD)/logs
	$(BACKEND_RUN) -log $(FLOW_BUILD)/logs/4_cts.log flow/cts.tcl

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(call stamp,grt)
	$(BACKEND_RUN) -log $(FLOW_BUILD)/logs/5_1_grt.log flow/grt.tcl

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(call stamp,route)
	$(BACKEND_RUN) -log $(FLOW_BUILD)/logs/5_2_route.log flow/route.tcl

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb $(call stamp,eco)
	ECO_ROUND=1 $(BACKEND_RUN) -log $(FLOW_BUILD)/logs/5_3_eco.log flow/eco.tcl

$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_3_eco.odb $(call stamp,eco)
	ECO_ROUND=2 $(BACKEND_RUN) -log $(FLOW_BUILD)/logs/5_4_eco.log flow/eco.tcl

# the fix stage on the routed database, switched on by FLOW_FIX_CLOCK_SLEW
# (the clock slew bar at the clock gates' registers, ps at TT). It also
# reroutes the nets of V1 cuts closer corner to corner than
# FLOW_FIX_V1_CORNER (nm) to another V1, and any nets named in
# FLOW_FIX_REROUTE_NETS with V1 blocked at FLOW_FIX_VIA_BLOCKS (x y in um).
# Its settings go into its own digest only, so the stages before it keep
# theirs
$(FLOW_BUILD)/stamps/fix.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_fix) > $@.new
	@echo "$(FLOW_SETTINGS); fix $(FLOW_FIX_CLOCK_SLEW) $(FLOW_FIX_V1_CORNER) $(FLOW_FIX_REROUTE_NETS) $(FLOW_FIX_VIA_BLOCKS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/5_5_fix.odb: $(FLOW_BUILD)/5_4_eco.odb $(call stamp,fix)
	FIX_STEP=find $(BACKEND_RUN) -log $(FLOW_BUILD)/logs/5_5_fix_find.log flow/fix.tcl
	FIX_STEP=edit $(BACKEND_RUN) -log $(FLOW_BUILD)/logs/5_5_fix.log flow/fix.tcl
	FIX_STEP=check $(BACKEND_RUN) -log $(FLOW_BUILD)/logs/5_5_fix_check.log flow/fix.tcl || { rm -f $@; exit 1; }
endif

# the DEF and netlist come from the same session; as targets of their own
# without a recipe, make kept their old dates and left a stale GDS
$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v &: \
  $(FLOW_BUILD)/$(if $(FLOW_FIX_CLOCK_SLEW),5_5_fix,5_4_eco).odb $(call stamp,finish)
	$(BACKEND_RUN) -log $(FLOW_BUILD)/logs/6_finish.log flow/finish.tcl

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def $(call stamp,gds)
	$(KLAYOUT) -zz -rd design=$(DESIGN_TOP) -rd in_def=$< -rd out_gds=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd allow_empty="$(GDS_EMPTY)" \
	  -r flow/gds.py 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log; test $${PIPESTATUS[0]} -eq 0

# hand-off views, each corner in its own session
$(FLOW_BUILD)/7_model_ss.lib $(VIEWS_DIR)/$(DESIGN_TOP)_ss.spef $(FLOW_BUILD)/7_abstract.lef $(VIEWS_DIR)/$(DESIGN_TOP).v &: \
  $(FLOW_BUILD)/6_final.odb $(call stamp,views) $(FLOW_LIBS)
	@mkdir -p $(FLOW_BUILD)/logs
	VIEW_CORNER=ss VIEWS_DIR=$(VIEWS_DIR) $(BACKEND_RUN) -log $(FLOW_BUILD)/logs/7_views_ss.log flow/views.tcl

# after the slow corner, so that only one session runs at a time
$(FLOW_BUILD)/7_model_ff.lib $(VIEWS_DIR)/$(DESIGN_TOP)_ff.spef &: $(FLOW_BUILD)/6_final.odb $(call stamp,views) $(FLOW_LIBS) \
  | $(FLOW_BUILD)/7_model_ss.lib
	@mkdir -p $(FLOW_BUILD)/logs
	VIEW_CORNER=ff VIEWS_DIR=$(VIEWS_DIR) $(BACKEND_RUN) -log $(FLOW_BUILD)/logs/7_views_ff.log flow/views.tcl

# the timing models with their supplies as pg_pin
$(VIEWS_DIR)/$(DESIGN_TOP)_ss.lib $(VIEWS_DIR)/$(DESIGN_TOP)_ff.lib: $(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(FLOW_BUILD)/7_model_%.lib flow/liberty_supply.py
	@mkdir -p $(@D)
	$(PYTHON) flow/liberty_supply.py --lib $< --out $@ --power VDD --ground VSS

# the abstract's obstructions cut to the L, with the outline on OVERLAP
$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(FLOW_BUILD)/7_abstract.lef $(FLOW_BUILD)/6_final.def flow/lef_outline.py
	$(PYTHON) flow/lef_outline.py --def $(FLOW_BUILD)/6_final.def --lef $< --out $@

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# stand-alone constraints that name the reference registers which the flow's
# own constraints pick through the sign-off command's procedures at run time.
# One session a mode at SS, after the FF views, so that one runs at a time
$(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc &: $(FLOW_BUILD)/6_final.odb $(VIEWS_DIR)/$(DESIGN_TOP)_ss.spef \
  $(call stamp,sdc) $(FLOW_LIBS) | $(FLOW_BUILD)/7_model_ff.lib
	@mkdir -p $(FLOW_BUILD)/logs
	for mode in func shift; do \
	  SDC_MODE=$$mode VIEWS_DIR=$(VIEWS_DIR) \
	    $(BACKEND_RUN) -log $(FLOW_BUILD)/logs/7_sdc_$$mode.log flow/integration_sdc.tcl || exit 1; \
	done

# every view read back once, each corner in a session of its own; the kit's
# liberty gives STA-1212 on a few cells, every other warning fails
.PHONY: views-check
views-check: $(VIEW_FILES) $(FLOW_LIBS) flow/views_readback.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	sed -e 's/^#LAYER OVERLAP/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP ;/  TYPE OVERLAP ;/' -e 's/^#END OVERLAP/END OVERLAP/' \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $(FLOW_BUILD)/7_tech_overlap.lef
	grep -q '^LAYER OVERLAP' $(FLOW_BUILD)/7_tech_overlap.lef
	for corner in ss ff; do \
	  log=$(FLOW_BUILD)/logs/7_views_check_$$corner.log; \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) FLOW_BUILD=$(FLOW_BUILD) DESIGN_TOP=$(DESIGN_TOP) \
	    $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/views_readback.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(readback|Error)' $$log; \
	  if grep -E '^\[(WARNING|ERROR)' $$log | grep -v 'STA-1212'; then status=1; fi; \
	  if [ $$status -ne 0 ]; then echo "views-check: FAIL at $$corner, see $$log"; exit 1; fi; \
	done

clean-backend:
	rm -rf $(FLOW_BUILD)/4_* $(FLOW_BUILD)/5_* $(FLOW_BUILD)/6_* $(VIEWS_DIR)

# picture of the routed block
picture: $(FLOW_BUILD)/reports/6_final.png

# -exit, since the GUI otherwise waits after an error and exit 1 returns 0
$(FLOW_BUILD)/reports/6_final.png: $(FLOW_BUILD)/6_final.odb flow/final_image.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) -no_init -no_splash -gui -exit -log $(FLOW_BUILD)/logs/6_final_image.log flow/final_image.tcl
