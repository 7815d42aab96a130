FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export TMPDIR := /tmp

NUM_CORES ?= 8
BUILD := build
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/beq/base
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/beq/base
STAMP := $(BUILD)/stamp
SRAM_SLOW_LIBS := $(filter-out %512x64_c2_bm_bist_slow_1p08V_125C.lib,$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*x64_c2_bm_bist_slow_1p08V_125C.lib))
SRAM_FAST_LIBS := $(filter-out %512x64_c2_bm_bist_fast_1p32V_m55C.lib,$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*x64_c2_bm_bist_fast_1p32V_m55C.lib))
SRAM_TYP_LIBS := $(filter-out %512x64_c2_bm_bist_typ_1p20V_25C.lib,$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*x64_c2_bm_bist_typ_1p20V_25C.lib))
SYNTH_STAT = $(FLOW_WORK)/reports/ihp-sg13g2/beq/base/synth_stat.txt
STDCELL_SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_TYP_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan place place-gp cts grt route eco close finish clean-flow FORCE
all: finish

# stage inputs
# a stage is redone when the content of its inputs or of the stage before it changes
SYNTH_INPUTS := $(sort $(wildcard rtl/*.v)) constraints/beq_func.sdc constraints/beq_flow.sdc flow/synth.mk
FLOORPLAN_INPUTS := flow/config.mk flow/layer_rc.tcl flow/halos.tcl flow/tracks.tcl flow/groute.tcl flow/macros.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl flow/scan_replace.tcl
PLACE_INPUTS := flow/config.mk flow/guides.tcl flow/scan_stitch.tcl flow/port_flops.tcl flow/port_registers.tcl flow/place_report.tcl flow/ties.tcl
REPAIR_INPUTS := flow/place_repair.tcl
CTS_INPUTS := flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_fanout.tcl
GRT_INPUTS := flow/route.mk flow/grt_layers.tcl
ROUTE_INPUTS := flow/route.mk
ECO_INPUTS := flow/eco_parasitics.tcl flow/eco.tcl
CLOSE_INPUTS := flow/eco_parasitics.tcl flow/eco_close.tcl

define stage_key
$(STAMP)/$(1).key: FORCE $(if $(2),$(STAMP)/$(2).done)
	@mkdir -p $(STAMP)
	@{ cat $(STAMP)/$(2).done 2>/dev/null; sha256sum $(3) /dev/null; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_key,synth,,$(SYNTH_INPUTS)))
$(eval $(call stage_key,floorplan,synth,$(FLOORPLAN_INPUTS)))
$(eval $(call stage_key,place_gp,floorplan,$(PLACE_INPUTS)))
$(eval $(call stage_key,place,place_gp,))
$(eval $(call stage_key,repair,place,$(REPAIR_INPUTS)))
$(eval $(call stage_key,cts,repair,$(CTS_INPUTS)))
$(eval $(call stage_key,grt,cts,$(GRT_INPUTS)))
$(eval $(call stage_key,route,grt,$(ROUTE_INPUTS)))
$(eval $(call stage_key,eco,route,$(ECO_INPUTS)))
$(eval $(call stage_key,close,eco,$(CLOSE_INPUTS)))
$(eval $(call stage_key,finish,close,))

$(STAMP)/synth.done: $(STAMP)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

$(STAMP)/floorplan.done: $(STAMP)/floorplan.key $(STAMP)/synth.done
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc
	cp $< $@

$(STAMP)/place_gp.done: $(STAMP)/place_gp.key $(STAMP)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

$(STAMP)/place.done: $(STAMP)/place.key $(STAMP)/place_gp.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	cp $< $@

$(STAMP)/repair.done: $(STAMP)/repair.key $(STAMP)/place.done
	BEQ_RESULTS=$(RESULTS) BEQ_SRAM_SLOW_LIBS="$(SRAM_SLOW_LIBS)" openroad -no_init -threads $(NUM_CORES) -exit flow/place_repair.tcl \
	  > $(LOGS)/3_6_place_repair.log 2>&1 || { tail -20 $(LOGS)/3_6_place_repair.log; exit 1; }
	cp $< $@

$(STAMP)/cts.done: $(STAMP)/cts.key $(STAMP)/repair.done
	$(ORFS) do-4_1_cts do-4_cts
	cp $< $@

$(STAMP)/grt.done: $(STAMP)/grt.key $(STAMP)/cts.done
	$(ORFS) do-5_1_grt
	cp $< $@

$(STAMP)/route.done: $(STAMP)/route.key $(STAMP)/grt.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# repair on the routed database against its extraction
ECO_ROUND = BEQ_RC_CORNER=slow $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=$(1)_parasitics_slow run && \
  BEQ_RC_CORNER=fast $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=$(1)_parasitics_fast run && \
  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/$(3).tcl RUN_LOG_NAME_STEM=$(2) run

$(STAMP)/eco.done: $(STAMP)/eco.key $(STAMP)/route.done
	export BEQ_ECO_IN=5_3_fillcell.odb BEQ_ECO_OUT=5_4_eco1.odb BEQ_ECO_TAG=5_4_eco BEQ_ECO_ANTENNA_ROUNDS=0; $(call ECO_ROUND,5_4_eco,5_5_eco,eco)
	cp $< $@

# closing passes, each against a fresh extraction of the one before
# A pass that finds every figure within its margin writes 5_route.odb and no pass database,
# which ends the loop. The last pass that CLOSE_PASSES allows fails if it finds one outside.
# A stopped build resumes after its last finished pass, as long as the stage's key is the
# one that its passes were made under, because each pass takes about 20 to 45 minutes.
# Seven passes, since in r23 two or three pins within 10% of a slew or capacitance limit
# moved from net to net up to the fifth pass, each on a net that the pass before had routed
# again.
CLOSE_PASSES := 7
CLOSE_REPORT := $(FLOW_WORK)/reports/ihp-sg13g2/beq/base/5_close_passes.txt
$(STAMP)/close.done: $(STAMP)/close.key $(STAMP)/eco.done
	if ! cmp -s $< $(RESULTS)/5_6_close.key; then \
	  mkdir -p $(RESULTS); \
	  rm -f $(RESULTS)/5_6_close* $(CLOSE_REPORT); \
	  cp $< $(RESULTS)/5_6_close.key; \
	fi
	input=5_4_eco1.odb; \
	for pass in $$(seq 1 $(CLOSE_PASSES)); do \
	  tag=5_6_close$$pass; \
	  if [ -f $(RESULTS)/$$tag.passed ]; then \
	    echo "close: pass $$pass kept from a stopped build"; \
	    input=$$tag.odb; \
	    continue; \
	  fi; \
	  if [ -f $(CLOSE_REPORT) ]; then \
	    head -n $$((pass - 1)) $(CLOSE_REPORT) > $(CLOSE_REPORT).kept; \
	    mv $(CLOSE_REPORT).kept $(CLOSE_REPORT); \
	  fi; \
	  export BEQ_ECO_IN=$$input BEQ_ECO_OUT=$$tag.odb BEQ_ECO_TAG=$$tag BEQ_CLOSE_FINAL=5_route.odb \
	    BEQ_CLOSE_PASS=$$pass BEQ_CLOSE_PASSES=$(CLOSE_PASSES); \
	  BEQ_RC_CORNER=slow $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=$${tag}_parasitics_slow run || exit 1; \
	  BEQ_RC_CORNER=fast $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=$${tag}_parasitics_fast run || exit 1; \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_close.tcl RUN_LOG_NAME_STEM=$${tag}_pass run || exit 1; \
	  [ -f $(RESULTS)/$$tag.odb ] || break; \
	  touch $(RESULTS)/$$tag.passed; \
	  input=$$tag.odb; \
	done
	cat $(CLOSE_REPORT)
	cp $< $@

$(STAMP)/finish.done: $(STAMP)/finish.key $(STAMP)/close.done
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	cp $< $@

synth: $(STAMP)/synth.done
floorplan: $(STAMP)/floorplan.done
place-gp: $(STAMP)/place_gp.done
place: $(STAMP)/repair.done
cts: $(STAMP)/cts.done
grt: $(STAMP)/grt.done
route: $(STAMP)/route.done
eco: $(STAMP)/eco.done
close: $(STAMP)/close.done
finish: $(STAMP)/finish.done

clean-flow:
	rm -rf $(FLOW_WORK) $(STAMP)

# the 52% outline of the current netlist, to set against the frozen one in flow/config.mk
.PHONY: outline
outline: synth
	tclsh scripts/outline.tcl $(SYNTH_STAT) $(STDCELL_SLOW_LIB)

# checks
PLACED_ODB := $(RESULTS)/3_3_place_gp.odb

.PHONY: bench early check-floorplan check-floorplan-fails check-placed ci
bench:
	signoff run signoff/beq.toml --only lock,design,bench,mutants,coverage

# bank coverage of the bench for the memory map: every buffer bank written and read by the
# equalizer and the solver in the workload and fallback runs, both store banks written and
# read in the csr and fallback runs
.PHONY: banks banks-fails
banks:
	BUILD_DIR=$(BUILD)/banks tests/banks/run.sh

# the same check on runs that leave banks untouched, and with no unit bench seed, each of
# which must fail
banks-fails: banks
	if SKIP_BUILD=1 BUILD_DIR=$(BUILD)/banks tests/banks/run.sh reset_reg fallback > $(BUILD)/banks/fails.log 2>&1; then \
	  echo "bank coverage passed runs that leave banks untouched"; exit 1; fi
	grep "^BANKS FAIL: not exercised: buffer bank" $(BUILD)/banks/fails.log
	if SKIP_BUILD=1 UNIT_SEEDS= BUILD_DIR=$(BUILD)/banks tests/banks/run.sh > $(BUILD)/banks/fails_unit.log 2>&1; then \
	  echo "bank coverage passed with no unit bench run"; exit 1; fi
	grep "^BANKS FAIL: not exercised: unit bench pair" $(BUILD)/banks/fails_unit.log

early: place-gp
	signoff run signoff/beq.toml --early $(PLACED_ODB)

check-floorplan: place-gp
	BEQ_ODB=$(PLACED_ODB) BEQ_SYNTH_STAT=$(SYNTH_STAT) BEQ_LIBERTY=$(STDCELL_SLOW_LIB) BEQ_FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# the same check on a copy with one macro turned, on one with a scan link cut, on one with
# a through-bus flop and exit pin moved, and on one with a port register moved, must fail
check-floorplan-fails: place-gp
	openroad -no_init -exit tests/faults/turn_macro.tcl
	if BEQ_ODB=$(BUILD)/faults/turned.odb BEQ_SYNTH_STAT=$(SYNTH_STAT) BEQ_LIBERTY=$(STDCELL_SLOW_LIB) BEQ_FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl; then echo "check passed a turned macro"; exit 1; fi
	openroad -no_init -exit tests/faults/cut_chain.tcl
	if BEQ_ODB=$(BUILD)/faults/cut_chain.odb BEQ_SYNTH_STAT=$(SYNTH_STAT) BEQ_LIBERTY=$(STDCELL_SLOW_LIB) BEQ_FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl; then echo "check passed a cut scan chain"; exit 1; fi
	openroad -no_init -exit tests/faults/move_throughbus.tcl
	if BEQ_ODB=$(BUILD)/faults/moved_throughbus.odb BEQ_SYNTH_STAT=$(SYNTH_STAT) BEQ_LIBERTY=$(STDCELL_SLOW_LIB) BEQ_FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/faults/moved_throughbus.log; then \
	  echo "check passed a moved through-bus flop and exit pin"; exit 1; fi
	grep "^FLOORPLAN FAIL: through-bus flop u_throughbus/stage_east" $(BUILD)/faults/moved_throughbus.log
	grep "^FLOORPLAN FAIL: through-bus cc_in_data\[5\] at" $(BUILD)/faults/moved_throughbus.log
	openroad -no_init -exit tests/faults/move_port_register.tcl
	if BEQ_ODB=$(BUILD)/faults/moved_port_register.odb BEQ_SYNTH_STAT=$(SYNTH_STAT) BEQ_LIBERTY=$(STDCELL_SLOW_LIB) BEQ_FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/faults/moved_port_register.log; then \
	  echo "check passed a moved port register"; exit 1; fi
	grep "^FLOORPLAN FAIL: port register u_equalizer/u_output/head.* from the east edge" $(BUILD)/faults/moved_port_register.log
	grep "^FLOORPLAN FAIL: port register u_equalizer/u_output/head.* um scan link" $(BUILD)/faults/moved_port_register.log

# the same targets on the legalized placement, halos included
check-placed: place
	BEQ_ODB=$(RESULTS)/3_place.odb BEQ_SYNTH_STAT=$(SYNTH_STAT) BEQ_LIBERTY=$(STDCELL_SLOW_LIB) BEQ_FLOW_CONFIG=flow/config.mk \
	  BEQ_LEGAL=1 openroad -no_init -exit scripts/check_floorplan.tcl

# the filter multiplier's sum bits that the RTL drives as constants (SUM_ONES), proved on
# the fully registered form, and the same proof one bit lower must fail
.PHONY: sum-constant sum-constant-fails
sum-constant:
	yosys -q -c scripts/sum_constant.tcl

sum-constant-fails:
	if BEQ_SUM_BITS=33:30 yosys -q -c scripts/sum_constant.tcl; then echo "proof passed a bit that is not constant"; exit 1; fi

# control unit bench, with models in place of the solver and the equalizer
UNIT_CONTROL_BUILD ?= $(BUILD)/unit_control
.PHONY: unit-control unit-control-fails
unit-control:
	BUILD_DIR=$(UNIT_CONTROL_BUILD) tests/unit/control/run.sh

# the same bench on a copy of the RTL whose tap write-back also writes the time-plan bits must fail
unit-control-fails:
	rm -rf $(UNIT_CONTROL_BUILD)/faults
	mkdir -p $(UNIT_CONTROL_BUILD)/faults/rtl
	cp rtl/*.v $(UNIT_CONTROL_BUILD)/faults/rtl
	sed -i "s/assign issue_mask_low = .*;/assign issue_mask_low = 1'b1;/" $(UNIT_CONTROL_BUILD)/faults/rtl/beq_store.v
	if cmp -s rtl/beq_store.v $(UNIT_CONTROL_BUILD)/faults/rtl/beq_store.v; then echo "no store mask to break"; exit 1; fi
	if RTL_DIR=$(UNIT_CONTROL_BUILD)/faults/rtl BUILD_DIR=$(UNIT_CONTROL_BUILD)/faults RUNS=basic tests/unit/control/run.sh; then \
	  echo "control bench passed a write-back over the time plan"; exit 1; fi
	grep -m1 "TIME_PLAN: read" $(UNIT_CONTROL_BUILD)/faults/basic.log

ci: bench banks banks-fails unit-control unit-control-fails place-gp early check-floorplan check-floorplan-fails sum-constant sum-constant-fails check-lef check-lef-fails chip-trial chip-trial-fails dropin-views dropin-views-fails

# clock figures that sign-off does not give: insertion delay, skew at the port registers, SRAM lead
.PHONY: clock-report power-sources signoff
clock-report: cts
	BEQ_ODB=$(RESULTS)/4_cts.odb BEQ_SDC=constraints/beq_func.sdc openroad -no_init -exit scripts/clock_report.tcl \
	  > $(BUILD)/clock_report.txt || { tail -20 $(BUILD)/clock_report.txt; exit 1; }
	grep -E '^(INSERTION|PORT_SKEW|SRAM_LEAD|GATING)' $(BUILD)/clock_report.txt

# feed points of the static drop, from the routed grid; sign-off compares them with the
# committed signoff/power_sources.toml
power-sources: finish
	BEQ_ODB=$(RESULTS)/6_final.odb BEQ_SOURCES=$(BUILD)/power_sources.toml openroad -no_init -exit scripts/power_sources.tcl

# power by group, unit, clock root, tree level and register bank, from the sign-off's power
# check and register loads counted in the bench's workload run; run after make signoff
.PHONY: power-table
power-table:
	BEQ_SIGNOFF=$(BUILD)/signoff/beq BEQ_MEASURE=$(BUILD)/power_measure sh scripts/power_measure.sh

# scan shift through every chain, and reset with four-state values, on the final netlist
FINAL_V := $(RESULTS)/6_final.v
.PHONY: scan-shift scan-shift-fails xprop xprop-fails
scan-shift: finish
	tests/scan/run.sh $(FINAL_V)

xprop: finish
	tests/xprop/run.sh $(FINAL_V)

# the same runs on a netlist with one chain link cut, and with the clk reset synchronizer bypassed, must fail
scan-shift-fails: finish
	mkdir -p $(BUILD)/faults
	awk '/\.SCD\(/ && ++n == 5000 { sub(/\.SCD\([^)]*\)/, ".SCD(1'\''b0)") } 1' $(FINAL_V) > $(BUILD)/faults/cut_link.v
	if tests/scan/run.sh $(BUILD)/faults/cut_link.v; then echo "scan shift passed a cut chain"; exit 1; fi

xprop-fails: finish
	mkdir -p $(BUILD)/faults
	# the mux is found by its instance, since a repair may have buffered its synchronizer input
	sed -E 's/(u_reset_sync_clk\/_1_ +\(\.A0\()[^)]*\)/\11'\''b1)/' $(FINAL_V) > $(BUILD)/faults/no_clk_reset.v
	if cmp -s $(FINAL_V) $(BUILD)/faults/no_clk_reset.v; then echo "no reset synchronizer mux to bypass"; exit 1; fi
	if tests/xprop/run.sh $(BUILD)/faults/no_clk_reset.v; then echo "four-state run passed a bypassed reset"; exit 1; fi

# the whole sign-off from this checkout: layout to GDS, the project's own checks, then the command
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for the record check
SIGNOFF_FLAGS ?=
# The drop-in check against release 1.1 is a release target, run on its own (make dropin).
signoff: finish views power-sources clock-report scan-shift scan-shift-fails xprop xprop-fails sum-constant sum-constant-fails
	signoff run signoff/beq.toml $(SIGNOFF_FLAGS)

# hand-off views for chip integration
# Every extraction and every corner's timing model runs in a session of its own. Extraction
# drops the router's patches from the database in memory, and a session with several corners
# loaded gives the fast model the slow clock-to-output.
VIEWS := $(BUILD)/views
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
FINAL_ODB := $(RESULTS)/6_final.odb
HANDOFF_VIEW = BEQ_ODB=$(FINAL_ODB) openroad -no_init -exit scripts/handoff_view.tcl
VIEW_FILES := $(addprefix $(VIEWS)/,beq.gds beq.lef beq.v beq_pg.v beq_max.spef beq_nom.spef beq_min.spef \
  beq_slow.lib beq_typ.lib beq_fast.lib beq_func.sdc beq_shift.sdc)
.PHONY: views
views: $(VIEW_FILES)

# abstract check, on the committed abstract unless LEF is given
PLATFORM_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_LEF = python3 scripts/check_lef.py --tech-lef $(PLATFORM_TECH_LEF) --top-layer TopMetal1 --flow-config flow/config.mk
LEF ?= views/beq.lef
.PHONY: check-lef check-lef-fails
check-lef:
	$(CHECK_LEF) $(LEF)

# the check on copies with a Metal3 pin covered, a shape on TopMetal2 and every obstruction
# cut 1 um short of the north edge, each of which must fail
LEF_FAULT = if cmp -s $(LEF) $(BUILD)/faults/$(1).lef; then echo "check-lef-fails: $(1) is not damaged"; exit 1; fi; \
  if $(CHECK_LEF) $(BUILD)/faults/$(1).lef > $(BUILD)/faults/$(1).log 2>&1; then echo "check-lef passed $(2)"; exit 1; fi; \
  grep "$(3)" $(BUILD)/faults/$(1).log
check-lef-fails: check-lef
	mkdir -p $(BUILD)/faults
	awk '/^ *LAYER Metal3 ;/ && !pin { print; getline pin; print pin; next } /^  OBS$$/ { obs = 1 } \
	  obs && /^ *LAYER Metal3 ;/ { print; print pin; next } 1' $(LEF) > $(BUILD)/faults/lef_pin_covered.lef
	$(call LEF_FAULT,lef_pin_covered,an obstruction over a pin,Metal3 obstruction comes within)
	awk '{ print } /^  OBS$$/ { print "    LAYER TopMetal2 ;"; print "      RECT 0 0 10 10 ;" }' $(LEF) > $(BUILD)/faults/lef_top_metal2.lef
	$(call LEF_FAULT,lef_top_metal2,a shape on TopMetal2,obstruction on TopMetal2)
	awk '/^  SIZE / { height = $$4 } /^  OBS$$/ { obs = 1 } obs && $$1 == "RECT" && $$5 == height { $$5 = height - 1 } 1' \
	  $(LEF) > $(BUILD)/faults/lef_short_north.lef
	$(call LEF_FAULT,lef_short_north,an obstruction short of the north edge,not obstructed .* north edge)

$(VIEWS)/beq.gds: $(STAMP)/finish.done
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $@

# The flow's abstract is obstructed from Metal1 to TopMetal1 over the whole outline, with
# openings around the supply pins and from each signal pin to its die edge, so that a chip
# router can reach every pin. TopMetal2 is left empty.
$(VIEWS)/beq_raw.lef: $(STAMP)/finish.done
	BEQ_VIEW=lef BEQ_OUT=$@ $(HANDOFF_VIEW)

$(VIEWS)/beq.lef: $(VIEWS)/beq_raw.lef scripts/abstract_lef.py scripts/check_lef.py
	python3 scripts/abstract_lef.py --tech-lef $(PLATFORM_TECH_LEF) --top-layer TopMetal1 $< $@.new
	$(CHECK_LEF) $@.new
	mv $@.new $@

$(VIEWS)/beq.v: $(STAMP)/finish.done
	BEQ_VIEW=netlist BEQ_OUT=$@ $(HANDOFF_VIEW)

$(VIEWS)/beq_pg.v: $(STAMP)/finish.done
	BEQ_VIEW=supply_netlist BEQ_OUT=$@ $(HANDOFF_VIEW)

# max and min RC are the nominal extraction with its capacitance scaled, as at sign-off
$(VIEWS)/beq_max.spef: $(STAMP)/finish.done
	BEQ_VIEW=spef BEQ_RCX_RULES=$(RCX_RULES) BEQ_RC_SCALE=1.12 BEQ_OUT=$@ $(HANDOFF_VIEW)

$(VIEWS)/beq_nom.spef: $(STAMP)/finish.done
	BEQ_VIEW=spef BEQ_RCX_RULES=$(RCX_RULES) BEQ_RC_SCALE=1.00 BEQ_OUT=$@ $(HANDOFF_VIEW)

$(VIEWS)/beq_min.spef: $(STAMP)/finish.done
	BEQ_VIEW=spef BEQ_RCX_RULES=$(RCX_RULES) BEQ_RC_SCALE=0.88 BEQ_OUT=$@ $(HANDOFF_VIEW)

$(VIEWS)/beq_slow.lib: $(VIEWS)/beq_max.spef
	BEQ_VIEW=lib BEQ_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" BEQ_SPEF=$< BEQ_SDC=constraints/beq_func.sdc BEQ_OUT=$@ $(HANDOFF_VIEW)

$(VIEWS)/beq_typ.lib: $(VIEWS)/beq_nom.spef
	BEQ_VIEW=lib BEQ_LIBS="$(STDCELL_TYP_LIB) $(SRAM_TYP_LIBS)" BEQ_SPEF=$< BEQ_SDC=constraints/beq_func.sdc BEQ_OUT=$@ $(HANDOFF_VIEW)

$(VIEWS)/beq_fast.lib: $(VIEWS)/beq_min.spef
	BEQ_VIEW=lib BEQ_LIBS="$(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS)" BEQ_SPEF=$< BEQ_SDC=constraints/beq_func.sdc BEQ_OUT=$@ $(HANDOFF_VIEW)

$(VIEWS)/beq_func.sdc: $(VIEWS)/beq_max.spef
	BEQ_VIEW=sdc BEQ_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" BEQ_SPEF=$< BEQ_SDC=constraints/beq_func.sdc BEQ_OUT=$@ $(HANDOFF_VIEW)

$(VIEWS)/beq_shift.sdc: $(VIEWS)/beq_max.spef
	BEQ_VIEW=sdc BEQ_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" BEQ_SPEF=$< BEQ_SDC=constraints/beq_shift.sdc BEQ_OUT=$@ $(HANDOFF_VIEW)

# the same clock report on the final database, timed against the extracted parasitics of
# the hand-off views (max RC at the slow corner, nominal at the typical, min RC at the fast)
.PHONY: clock-report-final
clock-report-final: $(VIEWS)/beq_max.spef $(VIEWS)/beq_nom.spef $(VIEWS)/beq_min.spef
	BEQ_ODB=$(FINAL_ODB) BEQ_SDC=constraints/beq_func.sdc BEQ_SPEF_SLOW=$(VIEWS)/beq_max.spef \
	  BEQ_SPEF_TYP=$(VIEWS)/beq_nom.spef BEQ_SPEF_FAST=$(VIEWS)/beq_min.spef openroad -no_init -exit scripts/clock_report.tcl \
	  > $(BUILD)/clock_report_final.txt || { tail -20 $(BUILD)/clock_report_final.txt; exit 1; }
	grep -E '^(INSERTION|PORT_SKEW|SRAM_LEAD|GATING)' $(BUILD)/clock_report_final.txt

# drop-in check against the views and final clock report of release 1.1 in
# tests/fixtures/release_1_1 (DROPIN_VIEWS=build/views checks the views just built)
DROPIN_VIEWS ?= views
DROPIN = python3 scripts/dropin_check.py --reference tests/fixtures/release_1_1
DROPIN_COPY = rm -rf $(BUILD)/faults/$(1); mkdir -p $(BUILD)/faults/$(1); \
  cp $(DROPIN_VIEWS)/beq.lef $(DROPIN_VIEWS)/beq_*.lib $(DROPIN_VIEWS)/beq_*.sdc $(BUILD)/faults/$(1)
DROPIN_FAULT = if cmp -s $(2) $(3); then echo "$(3) is not damaged"; exit 1; fi; \
  if $(DROPIN) $(4) > $(BUILD)/faults/$(1).log 2>&1; then echo "drop-in check passed $(1)"; exit 1; fi; \
  grep -F "$(5)" $(BUILD)/faults/$(1).log
DROPIN_MOVE_PIN = awk '/^  PIN burst_i\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 0.42); \
  $$5 = sprintf("%.3f", $$5 + 0.42) } /^  END burst_i\[0\]$$/ { pin = 0 } 1' $(DROPIN_VIEWS)/beq.lef > $(BUILD)/faults/$(1)/beq.lef
.PHONY: dropin dropin-fails dropin-views dropin-views-fails
dropin: clock-report-final
	$(DROPIN) --views $(DROPIN_VIEWS) --clock-report $(BUILD)/clock_report_final.txt

# the check on a copy of the views with one pin moved by a track (0.42 um) and on a copy of
# the clock report with the typical mean 0.11 ns late, each of which must fail
dropin-fails: dropin
	$(call DROPIN_COPY,dropin_moved_pin)
	$(call DROPIN_MOVE_PIN,dropin_moved_pin)
	$(call DROPIN_FAULT,dropin_moved_pin,$(DROPIN_VIEWS)/beq.lef,$(BUILD)/faults/dropin_moved_pin/beq.lef,\
	  --views $(BUILD)/faults/dropin_moved_pin --clock-report $(BUILD)/clock_report_final.txt,DROPIN FAIL: pin burst_i[0] moved)
	awk '$$1 == "INSERTION" && $$2 == "typical" { $$8 = sprintf("%.3f", $$8 + 0.11) } 1' $(BUILD)/clock_report_final.txt \
	  > $(BUILD)/faults/dropin_late_clock.txt
	$(call DROPIN_FAULT,dropin_late_clock,$(BUILD)/clock_report_final.txt,$(BUILD)/faults/dropin_late_clock.txt,\
	  --views $(DROPIN_VIEWS) --clock-report $(BUILD)/faults/dropin_late_clock.txt,DROPIN FAIL: clk mean arrival at the typical corner)

# outline, pins, clock pin loads and constraints only, which need no build. The clock
# arrival is reported as not run.
dropin-views:
	$(DROPIN) --views $(DROPIN_VIEWS) --views-only

# the same on copies with one pin moved by a track, the slow clk load 0.01 pF above release
# 1.1's and one input budget changed, each of which must fail
dropin-views-fails: dropin-views
	$(call DROPIN_COPY,dropin_views_pin)
	$(call DROPIN_MOVE_PIN,dropin_views_pin)
	$(call DROPIN_FAULT,dropin_views_pin,$(DROPIN_VIEWS)/beq.lef,$(BUILD)/faults/dropin_views_pin/beq.lef,\
	  --views $(BUILD)/faults/dropin_views_pin --views-only,DROPIN FAIL: pin burst_i[0] moved)
	$(call DROPIN_COPY,dropin_views_load)
	reference=$$(awk '/pin\("clk"\)/ { clock = 1 } clock && $$1 == "capacitance" { sub(";", "", $$3); print $$3; exit }' \
	  tests/fixtures/release_1_1/beq_slow.lib); \
	awk -v reference=$$reference '/pin\("clk"\)/ { clock = 1 } clock && $$1 == "capacitance" { $$3 = sprintf("%.4f;", reference + 0.01); clock = 0 } 1' \
	  $(DROPIN_VIEWS)/beq_slow.lib > $(BUILD)/faults/dropin_views_load/beq_slow.lib
	$(call DROPIN_FAULT,dropin_views_load,$(DROPIN_VIEWS)/beq_slow.lib,$(BUILD)/faults/dropin_views_load/beq_slow.lib,\
	  --views $(BUILD)/faults/dropin_views_load --views-only,DROPIN FAIL: clk capacitance)
	$(call DROPIN_COPY,dropin_views_budget)
	awk '$$1 == "set_input_delay" && / -max / && $$NF == "{burst_i[3]}]" { $$2 = "3.4000" } 1' \
	  $(DROPIN_VIEWS)/beq_func.sdc > $(BUILD)/faults/dropin_views_budget/beq_func.sdc
	$(call DROPIN_FAULT,dropin_views_budget,$(DROPIN_VIEWS)/beq_func.sdc,$(BUILD)/faults/dropin_views_budget/beq_func.sdc,\
	  --views $(BUILD)/faults/dropin_views_budget --views-only,DROPIN FAIL: beq_func.sdc input delays on burst_i[3])

# through-bus slack of each leg and longest routed wire from pin to register, register to
# register and register to pin, on the final database with the views' max RC
.PHONY: throughbus-report
throughbus-report: $(VIEWS)/beq_max.spef
	BEQ_ODB=$(FINAL_ODB) BEQ_SPEF=$(VIEWS)/beq_max.spef BEQ_SDC=constraints/beq_func.sdc \
	  openroad -no_init -exit scripts/throughbus_report.tcl \
	  > $(BUILD)/throughbus_report.txt || { tail -20 $(BUILD)/throughbus_report.txt; exit 1; }
	grep '^THROUGH_BUS' $(BUILD)/throughbus_report.txt

# chip-level trial of the abstract: the block placed from its LEF and slow Liberty in a
# larger die with a register on every port, joined to a TopMetal2 grid, and routed on
# Metal2 to Metal5; CHIP_VIEWS=build/views runs it on the views just built
CHIP_VIEWS ?= views
.PHONY: chip-trial chip-trial-fails
chip-trial: $(CHIP_VIEWS)/beq.lef $(CHIP_VIEWS)/beq_slow.lib
	BUILD_DIR=$(BUILD)/chip BEQ_LEF=$(CHIP_VIEWS)/beq.lef BEQ_LIB=$(CHIP_VIEWS)/beq_slow.lib THREADS=4 tests/chip/run.sh

# the same trial with one pin's obstruction grown over it, and the check on the routed trial
# with one pin's wire cut and one violation marked, must fail
chip-trial-fails: chip-trial
	awk -v 'pin=burst_i[0]' -f tests/chip/cover_pin.awk $(CHIP_VIEWS)/beq.lef $(CHIP_VIEWS)/beq.lef > $(BUILD)/chip/covered_pin.lef
	if BUILD_DIR=$(BUILD)/chip/covered_pin BEQ_LEF=$(BUILD)/chip/covered_pin.lef BEQ_LIB=$(CHIP_VIEWS)/beq_slow.lib THREADS=4 \
	  tests/chip/run.sh; then echo "chip trial passed a covered pin"; exit 1; fi
	grep -F 'u_beq/burst_i[0]' $(BUILD)/chip/covered_pin/route.log
	CHIP_ODB=$(BUILD)/chip/chip.odb CHIP_FAULT_ODB=$(BUILD)/chip/cut_route.odb openroad -no_init -exit tests/chip/cut_route.tcl
	if CHIP_ODB=$(BUILD)/chip/cut_route.odb openroad -no_init -exit tests/chip/check.tcl > $(BUILD)/chip/cut_route.log 2>&1; then \
	  echo "chip check passed a cut route"; exit 1; fi
	grep -E '^(unrouted net|block pin|violation|CHIP) ' $(BUILD)/chip/cut_route.log

# scan_en at every scan flop and clock gate in shift mode, on the final database with max RC,
# since both modes hold it constant and sign-off does not time it
.PHONY: scan-enable-report
scan-enable-report: $(VIEWS)/beq_max.spef
	BEQ_ODB=$(FINAL_ODB) BEQ_SPEF=$(VIEWS)/beq_max.spef BEQ_SDC=constraints/beq_shift.sdc \
	  openroad -no_init -exit scripts/scan_enable_report.tcl \
	  > $(BUILD)/scan_enable_report.txt || { tail -20 $(BUILD)/scan_enable_report.txt; exit 1; }
	grep '^SCAN_ENABLE' $(BUILD)/scan_enable_report.txt

# picture of the routed layout, from the final report's image
.PHONY: routed-picture
routed-picture: finish
	convert $(FLOW_WORK)/reports/ihp-sg13g2/beq/base/final_routing.webp.png -resize 900x -strip -colors 64 runs/routed.png

# layout picture of the latest placement, by unit
.PHONY: picture
picture: place
	BEQ_ODB=$(RESULTS)/3_place.odb BEQ_BOXES=$(BUILD)/picture.boxes openroad -no_init -exit scripts/placement_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/picture.boxes -rd png=runs/layout.png -rd width=1000
