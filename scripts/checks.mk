CHECKS_DB ?= $(FLOW_BUILD)/6_final.odb
CHECKS_DIR ?= build/checks

.PHONY: checks xprop scan-sim vt-share clock-report stall-report

checks: xprop scan-sim vt-share clock-report stall-report

XPROP_RUN = CHECKS_DIR=$(CHECKS_DIR) DESIGN_JSON=$(DESIGN_JSON) bash scripts/xprop_sim.sh

xprop: $(FLOW_BUILD)/1_synth.v
	$(XPROP_RUN)
	$(XPROP_RUN) --selftest
	$(XPROP_RUN) --netlist $(FLOW_BUILD)/1_synth.v

scan-sim: $(CHECKS_DB)
	CHECKS_DIR=$(CHECKS_DIR) bash scripts/scan_shift_sim.sh $(CHECKS_DB)
	CHECKS_DIR=$(CHECKS_DIR) bash scripts/scan_shift_sim.sh --selftest $(CHECKS_DB)

# the self-test counts LVT against a limit of 0%, since a design without
# SLVT cells cannot fail on its SLVT share
vt-share: $(CHECKS_DB)
	@mkdir -p $(CHECKS_DIR)
	$(OPENROAD) -no_init -no_splash -db $(CHECKS_DB) -exit scripts/vt_share.tcl
	VT_LIMIT_PCT=0 VT_FLAVOUR=L $(OPENROAD) -no_init -no_splash -db $(CHECKS_DB) -exit scripts/vt_share.tcl \
	  > $(CHECKS_DIR)/vt_selftest.log 2>&1; \
	  status=$$?; grep "^vt_share" $(CHECKS_DIR)/vt_selftest.log; \
	  if [ $$status -ne 0 ] && grep -q '^vt_share: FAIL, L share .* is above 0%' $(CHECKS_DIR)/vt_selftest.log; then \
	    echo "vt_share: selftest PASS, a limit of 0% fails"; \
	  else \
	    echo "vt_share: selftest FAIL, a limit of 0% did not fail"; exit 1; \
	  fi

# register clock skew target and memory clock lead window in ps, from the
# specification's clock tree section
CLOCK_SKEW_TARGET_PS ?= 40
MEMORY_LEAD_WINDOW_PS ?= 20 40
REPORT_RUN = $(FLOW_ENV) $(OPENROAD) -no_init -no_splash -threads 4 -exit
CLOCK_RUN = REPORT_DIR=$(CHECKS_DIR)/clock_selftest MEMORY_LEAD_WINDOW_PS="$(MEMORY_LEAD_WINDOW_PS)" $(REPORT_RUN) scripts/clock_report.tcl

# the self-tests work on scratch databases: six buffers in front of one
# flop's clock must fail against the skew measured on the intact database,
# and six in front of one memory's clock must fail the lead window at FF
clock-report: $(CHECKS_DB) $(FLOW_LIBS)
	@mkdir -p $(CHECKS_DIR)/clock_selftest
	status=0; \
	for corner in ss ff; do \
	  REPORT_CORNER=$$corner REPORT_DB=$(CHECKS_DB) REPORT_DIR=$(CHECKS_DIR) CLOCK_SKEW_TARGET_PS=$(CLOCK_SKEW_TARGET_PS) \
	    MEMORY_LEAD_WINDOW_PS="$(MEMORY_LEAD_WINDOW_PS)" $(REPORT_RUN) scripts/clock_report.tcl > $(CHECKS_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  grep "^clock_report" $(CHECKS_DIR)/clock_$$corner.log; \
	done; \
	skew=$$(sed -n 's/^clock_report: clk ss registers .* skew \([0-9.]*\) ps, derated.*$$/\1/p' $(CHECKS_DIR)/clock_ss.rpt); \
	damaged=$(CHECKS_DIR)/clock_selftest/damaged.odb; \
	REPORT_CORNER=ss REPORT_DB=$(CHECKS_DB) CLOCK_SKEW_TARGET_PS=0 CLOCK_DAMAGE=flop CLOCK_DAMAGE_DB=$$damaged $(CLOCK_RUN) \
	  > $(CHECKS_DIR)/clock_selftest/damage_flop.log 2>&1 && [ -n "$$skew" ] && \
	REPORT_CORNER=ss CLOCK_SKEW_TARGET_PS=$$skew REPORT_DB=$$damaged $(CLOCK_RUN) > $(CHECKS_DIR)/clock_selftest/clock_ss.log 2>&1; \
	selftest=$$?; rm -f $$damaged; \
	grep "^clock_report" $(CHECKS_DIR)/clock_selftest/damage_flop.log $(CHECKS_DIR)/clock_selftest/clock_ss.log; \
	if [ $$selftest -ne 0 ] && grep -q "^clock_report: FAIL, clk skew .* is above $$skew ps" $(CHECKS_DIR)/clock_selftest/clock_ss.log; then \
	  echo "clock_report: selftest PASS, the delayed flop fails against $$skew ps"; \
	else \
	  echo "clock_report: selftest FAIL, the delayed flop did not fail on skew"; status=1; \
	fi; \
	REPORT_CORNER=ff REPORT_DB=$(CHECKS_DB) CLOCK_SKEW_TARGET_PS=$(CLOCK_SKEW_TARGET_PS) CLOCK_DAMAGE=memory CLOCK_DAMAGE_DB=$$damaged $(CLOCK_RUN) \
	  > $(CHECKS_DIR)/clock_selftest/damage_memory.log 2>&1 && \
	REPORT_CORNER=ff CLOCK_SKEW_TARGET_PS=$(CLOCK_SKEW_TARGET_PS) REPORT_DB=$$damaged $(CLOCK_RUN) > $(CHECKS_DIR)/clock_selftest/clock_ff.log 2>&1; \
	selftest=$$?; rm -f $$damaged; \
	grep "^clock_report" $(CHECKS_DIR)/clock_selftest/damage_memory.log $(CHECKS_DIR)/clock_selftest/clock_ff.log; \
	victim=$$(sed -n 's/^clock_report: damaged \(\S*\) with .*$$/\1/p' $(CHECKS_DIR)/clock_selftest/damage_memory.log); \
	if [ $$selftest -ne 0 ] && [ -n "$$victim" ] && grep "^clock_report: FAIL, " $(CHECKS_DIR)/clock_selftest/clock_ff.log | grep -qF "at $$victim is outside"; then \
	  echo "clock_report: selftest PASS, the delayed memory clock fails the lead window"; \
	else \
	  echo "clock_report: selftest FAIL, the delayed memory clock did not fail the lead window"; status=1; \
	fi; \
	exit $$status

# the self-test moves the stall's input delay to 800 ps, which must fail
stall-report: $(CHECKS_DB) $(FLOW_LIBS)
	@mkdir -p $(CHECKS_DIR)/stall_selftest
	REPORT_DB=$(CHECKS_DB) REPORT_DIR=$(CHECKS_DIR) $(REPORT_RUN) scripts/stall_report.tcl > $(CHECKS_DIR)/stall.log 2>&1; \
	status=$$?; grep "^stall_report" $(CHECKS_DIR)/stall.log; \
	printf 'source $(FLOW_FUNC_SDC)\nset_input_delay {*}$$clk_edge -max 800 [get_ports seq_stall]\n' \
	  > $(CHECKS_DIR)/stall_selftest/func_late_stall.sdc; \
	STALL_SDC=$(CHECKS_DIR)/stall_selftest/func_late_stall.sdc REPORT_DB=$(CHECKS_DB) REPORT_DIR=$(CHECKS_DIR)/stall_selftest \
	  $(REPORT_RUN) scripts/stall_report.tcl > $(CHECKS_DIR)/stall_selftest/stall.log 2>&1; \
	selftest=$$?; grep "^stall_report" $(CHECKS_DIR)/stall_selftest/stall.log; \
	if [ $$selftest -ne 0 ] && grep -q '^stall_report: FAIL, .* slack -[0-9.]* ps' $(CHECKS_DIR)/stall_selftest/stall.log; then \
	  echo "stall_report: selftest PASS, an input delay of 800 ps fails"; \
	else \
	  echo "stall_report: selftest FAIL, an input delay of 800 ps did not fail"; exit 1; \
	fi; \
	exit $$status

# the LEF abstract against the L, the pin sides and the GDS; the self-test
# damages copies of the abstract, each of which must fail. A drop-in grade
# also keeps the abstract of the release that it replaces, all but OBS
.PHONY: lef-check
checks: lef-check

LEF_REFERENCE ?=
lef-check: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).gds
	$(PYTHON) scripts/check_lef.py --lef $(VIEWS_DIR)/$(DESIGN_TOP).lef --gds $(VIEWS_DIR)/$(DESIGN_TOP).gds \
	  --selftest --work $(CHECKS_DIR)/lef$(if $(LEF_REFERENCE), --reference $(LEF_REFERENCE))

# every supply of the LEF a pg_pin in both corners' views; the self-test runs
# the check on the raw timing models and on damaged copies, each of which must fail
.PHONY: liberty-check
checks: liberty-check

liberty-check: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP)_ss.lib $(VIEWS_DIR)/$(DESIGN_TOP)_ff.lib \
  $(FLOW_BUILD)/7_model_ss.lib $(FLOW_BUILD)/7_model_ff.lib
	$(PYTHON) scripts/check_liberty.py --lef $(VIEWS_DIR)/$(DESIGN_TOP).lef \
	  --lib $(VIEWS_DIR)/$(DESIGN_TOP)_ss.lib --lib $(VIEWS_DIR)/$(DESIGN_TOP)_ff.lib \
	  --raw $(FLOW_BUILD)/7_model_ss.lib --raw $(FLOW_BUILD)/7_model_ff.lib --selftest --work $(CHECKS_DIR)/liberty

# worst slack of each class of paths, setup at SS and hold at FF, for the
# run records; a report, not one of the checks, that fails only when it
# cannot report
.PHONY: path-classes
path-classes: $(CHECKS_DB) $(FLOW_LIBS)
	@mkdir -p $(CHECKS_DIR)
	for corner in ss ff; do \
	  REPORT_CORNER=$$corner REPORT_DB=$(CHECKS_DB) REPORT_DIR=$(CHECKS_DIR) $(REPORT_RUN) scripts/path_classes.tcl \
	    > $(CHECKS_DIR)/path_classes_$$corner.log 2>&1 || { grep "^path_classes" $(CHECKS_DIR)/path_classes_$$corner.log; exit 1; }; \
	  grep -q "^path_classes: done" $(CHECKS_DIR)/path_classes_$$corner.log || { echo "path_classes: FAIL, no end line at $$corner"; exit 1; }; \
	  grep "^path_classes" $(CHECKS_DIR)/path_classes_$$corner.log; \
	done

# spare cells of release 2.1 against its placement database; the self-test
# damages copies of the final database, each of which must fail. A database
# without spares in SPARE_DENSITY_REFERENCE is measured in the same windows
.PHONY: spare-check
SPARE_DENSITY_REFERENCE ?=
spare-check: $(CHECKS_DB) $(FLOW_BUILD)/3_place.odb
	@mkdir -p $(CHECKS_DIR)
	$(OPENROAD) -no_init -no_splash -python -exit scripts/check_spares.py --odb $(CHECKS_DB) --placed $(FLOW_BUILD)/3_place.odb \
	  --selftest$(if $(SPARE_DENSITY_REFERENCE), --density-at $(SPARE_DENSITY_REFERENCE)) > $(CHECKS_DIR)/spare_check.log 2>&1; \
	  status=$$?; grep -E "^spare_check|ERROR" $(CHECKS_DIR)/spare_check.log; exit $$status
