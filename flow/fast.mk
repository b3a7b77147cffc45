# The 1.2 GHz grade of release 1.1: the patched copy of the sources, the
# grade's constraints, SLVT beside LVT, and release 1.0.1's outline, pins and
# macro places, built by the release's own stages in a folder of its own
ifndef FINISH_ONLY
FAST_BUILD ?= build/fast
FAST_OUTLINE := 243.648 152.280 97.416 61.020
# M6, M7 and M8 straps at twice the density; M9 and the feed points stay
# as they are
FAST_GRID := M6 {0.288 2.412 5.4} M7 {0.544 4.856 10.8} M8 {1.6 1.1 5.4}
FAST_THREADS ?= 7
grade_make = $(MAKE) FLOW_BUILD=$(1) VIEWS_DIR=$(1)/views CHECKS_DIR=$(1)/checks \
  DESIGN_JSON=$(2) FLOW_FUNC_SDC=constraints/fast/func.sdc FLOW_VT="LVT SLVT" \
  FLOW_OUTLINE="$(FAST_OUTLINE)" FLOW_GRID_STRAPS="$(FAST_GRID)" FLOW_PORT_HOLD_MARGIN=15 FLOW_BACKEND_THREADS=$(FAST_THREADS) \
  FLOORPLAN_REFERENCE=$(FLOW_BUILD)/6_final.odb LEF_REFERENCE=$(ECO_VIEWS)/$(DESIGN_TOP).lef
FAST_MAKE = $(call grade_make,$(FAST_BUILD),$(ECO_SRC)/design.json)

# release 2.1: the grade again from the mended sources, with spare cells on
# a grid of this pitch in um
FAST_SPARES_BUILD ?= build/fast_spares
FAST_SPARE_PITCH := 24.0
# the fix stage clones any clock gate whose registers see more than 55 ps
# of clock slew at TT once routed, and reroutes the nets of V1 cuts that
# stand closer than 23 nm corner to corner to another V1, which the rule
# deck forbids and the router's rules allow
FAST_SPARES_FIX := FLOW_FIX_CLOCK_SLEW=55 FLOW_FIX_V1_CORNER=23
FAST_SPARES_MAKE = $(call grade_make,$(FAST_SPARES_BUILD),$(MEND_SRC)/design.json) FLOW_SPARE_PITCH=$(FAST_SPARE_PITCH) $(FAST_SPARES_FIX)

.PHONY: fast fast-checks fast-spares fast-spares-checks

# one stage of the grade, e.g. fast-place or fast-grt
fast-%: eco1-src
	$(FAST_MAKE) $*

fast: eco1-src
	$(FAST_MAKE) $(FAST_BUILD)/6_final.gds views picture

fast-checks: fast
	$(FAST_MAKE) -k checks floorplan-check views-check

# one stage of release 2.1, e.g. fast-spares-place
fast-spares-%: eco1-src mend-src
	$(FAST_SPARES_MAKE) $*

fast-spares: eco1-src mend-src
	$(FAST_SPARES_MAKE) $(FAST_SPARES_BUILD)/6_final.gds views picture

# the spare check measures density around the clusters in release 2.0 too,
# where make fast has built it
fast-spares-checks: fast-spares
	$(FAST_SPARES_MAKE) -k checks floorplan-check views-check spare-check \
	  $(if $(wildcard $(FAST_BUILD)/6_final.odb),SPARE_DENSITY_REFERENCE=$(FAST_BUILD)/6_final.odb)
endif
