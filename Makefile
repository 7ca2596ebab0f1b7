include tools/tools.mk

DESIGN_TOP := vif_demod
FLOW_DIR ?= build/flow
THREADS ?= 8
PYTHON ?= python3

empty :=
space := $(empty) $(empty)
comma := ,

# KIT
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAMS := RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
MACRO_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
MACRO_SLOW_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Synthesis maps to plain flops and the flow swaps in the scan flops, so only synthesis bars
# the scan flops. The clock gates come from the RTL alone.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*

# DESIGN
DESIGN_JSON ?= design.json
RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
UNIT_MODULES ?= vif_nco vif_hb1 vif_hb2 vif_rot vif_cpll vif_eq vif_trn vif_interp vif_trap vif_sync vif_agc vif_farrow vif_host vif_regs
FLOW_SDC := constraints/flow.sdc
SDC_FILES := constraints/flow.sdc constraints/interface.sdc

export DESIGN_TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIB FAST_LIB MACRO_LEFS
export MACRO_SLOW_LIBS MACRO_FAST_LIBS RCX_RULES DONT_USE_CELLS SYNTH_DONT_USE FLOW_SDC

SYNTH_DIR := $(FLOW_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
STAGE_SCRIPTS := flow/setup.tcl $(wildcard tools/hooks/*.tcl)

.PHONY: all synth floorplan place cts route eco final gds views macro-check chip-readback timing-modes equiv early check check-routed picture readme-picture cell-picture power-sources clock-report reset-report scan-enable-report signoff units units-simulator xcheck loop-latency ci FORCE
all: gds views

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a stage reruns on a
# real change and never on a new date alone.
define stamp
$(FLOW_DIR)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@for file in $$(sort $(2)); do printf '%s ' "$$$$file"; sha256sum < "$$$$file"; done > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
$(eval $(call stamp,synth,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FILES)))
$(NETLIST): $(FLOW_DIR)/stamps/synth
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) UNIT_MODULES="$(UNIT_MODULES)" RTL_FILES="$(RTL_FILES)" \
	  $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	$(PYTHON) scripts/unit_counts.py $(SYNTH_DIR)/$(DESIGN_TOP).v > $(SYNTH_DIR)/unit_counts.rpt
synth: $(NETLIST)

# LAYOUT STAGES
# $(1) stage, $(2) script, $(3) database it starts from, $(4) further inputs, $(5) settings.
define pnr_stage
$(eval $(call stamp,$(1),$(3) $(2) $(STAGE_SCRIPTS) $(SDC_FILES) $(4)))
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	STAGE_DIR=$(FLOW_DIR) REPORT_DIR=$(FLOW_DIR)/reports NETLIST=$(NETLIST) \
	  $(if $(filter %.odb,$(3)),IN_DB=$(3)) $(5) \
	  $(PNR) $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || (tail -30 $(FLOW_DIR)/logs/$(1).log; false)
$(FLOW_DIR)/$(1).def: $(FLOW_DIR)/$(1).odb
endef

$(eval $(call pnr_stage,1_floorplan,flow/floorplan.tcl,$(NETLIST)))
$(eval $(call pnr_stage,2_pins,flow/pins.tcl,$(FLOW_DIR)/1_floorplan.odb,flow/pin_places.tcl))
$(eval $(call pnr_stage,3_scan_swap,flow/scan_swap.tcl,$(FLOW_DIR)/2_pins.odb))
$(eval $(call pnr_stage,4_pdn,flow/pdn.tcl,$(FLOW_DIR)/3_scan_swap.odb))
$(eval $(call pnr_stage,5_place,flow/place.tcl,$(FLOW_DIR)/4_pdn.odb,$(FLOW_DIR)/slice_sites.tcl flow/spares.tcl flow/scan_stitch.tcl flow/reset_net.tcl flow/reset_tree.tcl flow/checks.tcl))
$(eval $(call pnr_stage,6_cts,flow/cts.tcl,$(FLOW_DIR)/5_place.odb))
$(eval $(call pnr_stage,7_route,flow/route.tcl,$(FLOW_DIR)/6_cts.odb,flow/decap.tcl,CLOCK_TREE_BUILT=1))
$(eval $(call pnr_stage,7_eco,flow/eco.tcl,$(FLOW_DIR)/7_route.odb,$(FLOW_DIR)/7_route.def,CLOCK_TREE_BUILT=1))
$(eval $(call pnr_stage,8_final,flow/final.tcl,$(FLOW_DIR)/7_eco.odb,,CLOCK_TREE_BUILT=1))

# SLICE PLACEMENT
$(eval $(call stamp,slice_sites,$(FLOW_DIR)/4_pdn.def scripts/slice_place.py))
$(FLOW_DIR)/slice_sites.tcl: $(FLOW_DIR)/stamps/slice_sites
	$(PYTHON) scripts/slice_place.py --def $(FLOW_DIR)/4_pdn.def --lef $(CELL_LEF) --out $@ --report $(FLOW_DIR)/reports/slice_order.rpt

# GDS
GDS := $(FLOW_DIR)/$(DESIGN_TOP).gds
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
$(eval $(call stamp,gds,$(FLOW_DIR)/8_final.def scripts/def_to_gds.py))
$(GDS): $(FLOW_DIR)/stamps/gds
	$(PYTHON) scripts/def_to_gds.py --def $(FLOW_DIR)/8_final.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --map $(PLATFORM_DIR)/sg13g2.map --top $(DESIGN_TOP) --out $@ > $(FLOW_DIR)/logs/gds.log 2>&1

# HAND-OFF VIEWS
# Each corner's views come from a session that loads that corner alone, because with both
# loaded the fast view takes the slow delays and hides hold misses. The checksums are written
# last, so a views folder without them is incomplete.
VIEW_DIR := $(FLOW_DIR)/views
VIEW_INPUTS := flow/views.tcl flow/abstract.tcl flow/parasitics.tcl constraints/views.sdc scripts/chip_sdc.py scripts/slice_place.py doc/slice_place.rst
$(eval $(call stamp,views,$(FLOW_DIR)/8_final.odb $(GDS) $(VIEW_INPUTS)))
$(VIEW_DIR)/SHA256SUMS: $(FLOW_DIR)/stamps/views
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	for corner in fast slow; do \
	  STAGE_DIR=$(FLOW_DIR) REPORT_DIR=$(FLOW_DIR)/reports IN_DB=$(FLOW_DIR)/8_final.odb VIEW_DIR=$(VIEW_DIR) \
	  FLOW_SDC=constraints/views.sdc CLOCK_TREE_BUILT=1 CORNER=$$corner $(PNR) flow/views.tcl > $(FLOW_DIR)/logs/views_$$corner.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/views_$$corner.log; exit 1) || exit 1; \
	done
	STAGE_DIR=$(FLOW_DIR) REPORT_DIR=$(FLOW_DIR)/reports IN_DB=$(FLOW_DIR)/8_final.odb VIEW_DIR=$(VIEW_DIR) \
	  FLOW_SDC=constraints/views.sdc CLOCK_TREE_BUILT=1 CORNER=slow $(PNR) flow/abstract.tcl > $(FLOW_DIR)/logs/abstract.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/abstract.log; false)
	for corner in fast slow; do \
	  $(PYTHON) scripts/chip_sdc.py --corner $$corner --arrivals $(FLOW_DIR)/reports/views_arrival_$$corner.txt --out $(VIEW_DIR) || exit 1; \
	done
	cp $(GDS) scripts/slice_place.py doc/slice_place.rst $(VIEW_DIR)/
	cd $(VIEW_DIR) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
views: $(VIEW_DIR)/SHA256SUMS

# MACRO CHECK
# A small chip top (tests/cases/macro_top.v) reads the abstract and the slow timing view in a
# fresh session, times a path into the block and one out of it, joins a chip grid to the
# block's supply pins and routes its nets to the block's pins.
macro-check: views
	STAGE_DIR=$(FLOW_DIR) REPORT_DIR=$(FLOW_DIR)/reports VIEW_DIR=$(VIEW_DIR) \
	  $(PNR) flow/macro_check.tcl > $(FLOW_DIR)/logs/macro_check.log 2>&1 || (tail -5 $(FLOW_DIR)/logs/macro_check.log; false)
	cat $(FLOW_DIR)/reports/macro_check.rpt

# CHIP READ-BACK
# The abstract, each corner's timing view and the functional chip constraints are read into a
# chip top whose ports stand for the block's pins, one corner a session, after the checksums.
chip-readback: views
	cd $(VIEW_DIR) && sha256sum --quiet -c SHA256SUMS
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	for corner in slow fast; do \
	  REPORT_DIR=$(FLOW_DIR)/reports VIEW_DIR=$(VIEW_DIR) CORNER=$$corner \
	  $(PNR) flow/chip_readback.tcl > $(FLOW_DIR)/logs/chip_readback_$$corner.log 2>&1 \
	  || (tail -5 $(FLOW_DIR)/logs/chip_readback_$$corner.log; exit 1) || exit 1; \
	done
	cat $(FLOW_DIR)/reports/chip_readback_slow.rpt $(FLOW_DIR)/reports/chip_readback_fast.rpt

floorplan: $(FLOW_DIR)/4_pdn.odb
place: $(FLOW_DIR)/5_place.odb
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/7_eco.odb
final: $(FLOW_DIR)/8_final.odb
gds: $(GDS)

# TIMING BY MODE
# The placed design is timed under each sign-off mode's own constraints.
timing-modes: $(FLOW_DIR)/5_place.odb
	for mode in func shift; do \
	  STAGE_DIR=$(FLOW_DIR) REPORT_DIR=$(FLOW_DIR)/reports IN_DB=$(FLOW_DIR)/5_place.odb \
	  FLOW_SDC=constraints/$$mode.sdc REPORT_NAME=place_$$mode \
	  $(PNR) flow/timing_report.tcl > $(FLOW_DIR)/logs/timing_$$mode.log 2>&1 || exit 1; \
	  echo "$$mode: $$(head -n 1 $(FLOW_DIR)/reports/place_$$mode.wns.rpt)"; \
	done

# EQUIVALENCE
# The scan outputs are taken off both sides, since the RTL ties them low, and the scan
# enable is held low. The check runs in the real folder with its inputs one level below.
EQUIV_DIR := $(FLOW_DIR)/equiv
equiv: $(FLOW_DIR)/5_place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REFERENCE) --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	$(PYTHON) scripts/drop_port.py scan_out $(FLOW_DIR)/5_place.v > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call equiv_job,$(EQUIV_DIR),in/reference.v,in/netlist.v)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 || (tail -20 equiv.log; false)
	tail -3 $(EQUIV_DIR)/equiv.log

# SIGN-OFF BEFORE ROUTING
early: $(FLOW_DIR)/5_place.def
	signoff run signoff/vif_demod.toml --early $(FLOW_DIR)/5_place.def

# FLOORPLAN AND SCAN TARGETS
check: $(FLOW_DIR)/5_place.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/5_place.def --lef $(CELL_LEF) $(MACRO_LEFS) \
	  --flow flow/setup.tcl flow/route.tcl --slice-sites $(FLOW_DIR)/slice_sites.tcl

# An ECO's layout names the spares it took in USED_SPARES.
USED_SPARES ?=
check-routed: $(FLOW_DIR)/8_final.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/8_final.def --lef $(CELL_LEF) $(MACRO_LEFS) \
	  --flow flow/setup.tcl flow/route.tcl --slice-sites $(FLOW_DIR)/slice_sites.tcl $(if $(USED_SPARES),--used-spares $(USED_SPARES))

# PICTURE
picture: $(FLOW_DIR)/5_place.def
	PICTURE_DEF=$(FLOW_DIR)/5_place.def PICTURE_FILE=$(FLOW_DIR)/reports/placed.png PICTURE_GRID=false \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# IR-DROP FEED POINTS
power-sources: $(FLOW_DIR)/8_final.def
	$(PYTHON) scripts/power_sources.py $(FLOW_DIR)/8_final.def signoff/vif_demod.toml

# OWN DROOP
# The block's droop within a cycle, from the power and wire capacitance of the whole sign-off
# run and the decap cells of the routed DEF, as derived in the floorplan specification.
SIGNOFF_REPORT ?= build/signoff/vif_demod/report.json
.PHONY: droop-report
droop-report: $(FLOW_DIR)/8_final.def
	@mkdir -p $(FLOW_DIR)/reports
	$(PYTHON) scripts/droop_estimate.py --report $(SIGNOFF_REPORT) --def $(FLOW_DIR)/8_final.def --out $(FLOW_DIR)/reports/droop.rpt

# CLOCK TREE REPORT
# Skew and insertion delay of both trees at the slow and fast corners, from the routed layout.
clock-report: $(FLOW_DIR)/8_final.odb
	for corner in slow fast; do \
	  STAGE_DIR=$(FLOW_DIR) REPORT_DIR=$(FLOW_DIR)/reports IN_DB=$(FLOW_DIR)/8_final.odb CLOCK_TREE_BUILT=1 \
	  CORNER=$$corner $(PNR) flow/clock_report.tcl > $(FLOW_DIR)/logs/clock_$$corner.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/clock_$$corner.log; exit 1) || exit 1; \
	  grep -E "skew|^ *[0-9.]+ +[0-9.]+ latency" $(FLOW_DIR)/reports/clock_$$corner.rpt | sed "s/^/$$corner: /"; \
	done

# RESET TREE REPORT
# Shape, insertion delay, recovery and removal of the core reset tree at the slow and fast
# corners, one corner per session, on the routed layout and the final stage's parasitics.
reset-report: $(FLOW_DIR)/8_final.odb
	for corner in slow fast; do \
	  STAGE_DIR=$(FLOW_DIR) REPORT_DIR=$(FLOW_DIR)/reports IN_DB=$(FLOW_DIR)/8_final.odb CLOCK_TREE_BUILT=1 \
	  CORNER=$$corner $(PNR) flow/reset_report.tcl > $(FLOW_DIR)/logs/reset_$$corner.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/reset_$$corner.log; exit 1) || exit 1; \
	  grep -E "levels|insertion|slack" $(FLOW_DIR)/reports/reset_$$corner.rpt | sed "s/^/$$corner: /"; \
	done

# SCAN ENABLE REPORT
# Setup and hold slack from scan_en to the scan flops and to the clock gates under the shift
# mode's constraints at the slow and fast corners, one corner per session, on the routed
# layout and the final stage's parasitics.
SCAN_ENABLE_SDC ?= constraints/shift.sdc
scan-enable-report: $(FLOW_DIR)/8_final.odb
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	for corner in slow fast; do \
	  rm -f $(FLOW_DIR)/reports/scan_enable_$$corner.rpt; \
	  STAGE_DIR=$(FLOW_DIR) REPORT_DIR=$(FLOW_DIR)/reports IN_DB=$(FLOW_DIR)/8_final.odb CLOCK_TREE_BUILT=1 \
	  FLOW_SDC=$(SCAN_ENABLE_SDC) CORNER=$$corner $(PNR) flow/scan_enable_report.tcl > $(FLOW_DIR)/logs/scan_enable_$$corner.log 2>&1; \
	  status=$$?; \
	  grep -sE "slack|fault" $(FLOW_DIR)/reports/scan_enable_$$corner.rpt | sed "s/^/$$corner: /"; \
	  test $$status = 0 || { tail -5 $(FLOW_DIR)/logs/scan_enable_$$corner.log; exit 1; }; \
	done

# COMMITTED PICTURES
# The small pictures of the routed block (README) and of the placed block (runs).
readme-picture: $(FLOW_DIR)/8_final.def $(FLOW_DIR)/5_place.def
	PICTURE_DEF=$(FLOW_DIR)/8_final.def PICTURE_FILE=doc/layout.png PICTURE_GRID=false PICTURE_WIDTH=640 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/logs/readme_picture.log 2>&1
	PICTURE_DEF=$(FLOW_DIR)/5_place.def PICTURE_FILE=runs/placed.png PICTURE_GRID=false PICTURE_WIDTH=640 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/logs/placed_picture.log 2>&1

# Decap cells (blue) and spare clusters (red, each grown by 10 um) over the routed block, with
# the SRAM macros in grey, the other cells in light grey and the fill cells left out.
cell-picture: $(FLOW_DIR)/8_final.def
	klayout -zz -r scripts/cell_picture.py -rd def=$(FLOW_DIR)/8_final.def -rd lef="$(CELL_LEF) $(MACRO_LEFS)" \
	  -rd out=runs/decap_spares.png

# UNIT BENCHES
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/units/*.f)))
UNIT_DIR := $(FLOW_DIR)/units
units: $(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench).pass)
# The back-end, front-end, chained and trainer benches run once for each case folder, the others
# once.
UNIT_CASES_backend := $(patsubst %/,%,$(dir $(wildcard tests/cases/units/back/*/x.hex)))
UNIT_CASES_frontend := $(patsubst %/,%,$(dir $(wildcard tests/cases/units/front/*/in.hex)))
UNIT_CASES_frontsync := $(patsubst %/,%,$(dir $(wildcard tests/cases/units/frontsync/*/in.hex)))
UNIT_CASES_trn := $(patsubst %/,%,$(dir $(wildcard tests/cases/units/trn*/stimulus.hex)))
$(UNIT_DIR)/%.pass: tb/units/%.f FORCE
	@mkdir -p $(UNIT_DIR)
	@rm -f $@
	verilator --binary --timing -j 2 -Wno-fatal --Mdir $(UNIT_DIR)/$* --top-module $*_tb -f $< -o $*_tb \
	  > $(UNIT_DIR)/$*.build.log 2>&1 || (tail -20 $(UNIT_DIR)/$*.build.log; false)
	@failed=0; \
	for case in $(or $(UNIT_CASES_$*),default); do \
	  log=$(UNIT_DIR)/$*.$$(basename $$case).log; \
	  $(UNIT_DIR)/$*/$*_tb +verilator+quiet $(if $(UNIT_CASES_$*),+case=$$case) > $$log 2>&1 || true; \
	  printf '%s %s: %s\n' $* $$(basename $$case) "$$(grep -v '^- ' $$log | tail -n 1)"; \
	  grep -v '^- ' $$log | tail -n 1 | grep -qx "BENCH PASS" || failed=1; \
	done; \
	test $$failed = 0 && touch $@

units-simulator: $(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench).simulator)
$(UNIT_DIR)/%.simulator: tb/units/%.f FORCE
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	for case in $(or $(UNIT_CASES_$*),default); do \
	  log=$(UNIT_DIR)/$*.$$(basename $$case).simulator.log; \
	  $(SIMULATE) -f $< --top $*_tb $(if $(UNIT_CASES_$*),+case=$$case) > $$log 2>&1 || true; \
	  printf '%s %s: %s\n' $* $$(basename $$case) "$$(grep -v '^- ' $$log | tail -n 1)"; \
	  grep -v '^- ' $$log | tail -n 1 | grep -qx "BENCH PASS" || failed=1; \
	done; \
	test $$failed = 0

# FOUR-STATE RESET CHECK
# A short run in the team simulator, from unknown state, in which no control output may stay
# unknown once the resets have acted.
SIM_DIR := $(FLOW_DIR)/sim
SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)
xcheck:
	@mkdir -p $(SIM_DIR)
	$(SIMULATE) +define+FUNCTIONAL tb/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) $(RTL_FILES) tb/xcheck_tb.sv \
	  --top xcheck_tb > $(SIM_DIR)/xcheck.log 2>&1 || true
	@grep -v '^- ' $(SIM_DIR)/xcheck.log | grep BENCH | tail -n 1
	@grep -v '^- ' $(SIM_DIR)/xcheck.log | grep BENCH | tail -n 1 | grep -qx "BENCH PASS"

# SCAN SHIFT
# The chains are traced in the stitched netlist from each scan output back to its scan input,
# and the bench reads their lengths from the include written here. In shift mode every chain
# of the routed netlist must then pass a pattern longer than the longest chain unchanged, so
# that a chain broken after stitching fails at its own bit. Both netlists are read as they
# stand, so the flow must have reached the final stage first.
SCAN_DIR := build/scan
SCAN_CHAIN_NETLIST ?= $(FLOW_DIR)/5_place.v
SCAN_NETLIST ?= $(FLOW_DIR)/8_final.v
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# A simulator that runs the zero-delay clock tree and the flops in the wrong order lets a bit
# pass two flops at one edge. SCAN_Q_DELAY (ns) gives every flop output that delay in a
# run-time copy of the cell models. The team simulator orders them correctly and needs none.
SCAN_Q_DELAY ?=
SCAN_CELL_MODELS := $(CELL_MODEL_DIR)/sg13g2_udp.v \
  $(if $(SCAN_Q_DELAY),$(SCAN_DIR)/sg13g2_stdcell_q_delay.v,$(CELL_MODEL_DIR)/sg13g2_stdcell.v)
$(SCAN_DIR)/sg13g2_stdcell_q_delay.v: $(CELL_MODEL_DIR)/sg13g2_stdcell.v FORCE
	@mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #($(SCAN_Q_DELAY)) (\2, /' $< > $@

.PHONY: scan-shift
scan-shift: $(if $(SCAN_Q_DELAY),$(SCAN_DIR)/sg13g2_stdcell_q_delay.v)
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py $(SCAN_CHAIN_NETLIST) --include $(SCAN_DIR)/scan_chains.svh --report $(SCAN_DIR)/scan_chains.rpt
	$(SIMULATE) $(SIMULATE_NETLIST_OPTIONS) +define+FUNCTIONAL +incdir+$(SCAN_DIR) $(SCAN_CELL_MODELS) $(SRAM_MODELS) \
	  $(SCAN_NETLIST) tb/scan_shift_tb.sv --top scan_shift_tb > $(SCAN_DIR)/scan_shift.log 2>&1 || true
	@grep -v '^- ' $(SCAN_DIR)/scan_shift.log | grep -E '^chain|BENCH' | tail -n 9
	@grep -v '^- ' $(SCAN_DIR)/scan_shift.log | grep BENCH | tail -n 1 | grep -qx "BENCH PASS"

# Verilator takes no UDP tables, so it runs the netlist on cell models built from the slow
# Liberty by Yosys. Those leave out the clock gates, whose model comes from tb/cells.
SCAN_VERILATOR_DIR := $(SCAN_DIR)/verilator
$(SCAN_DIR)/liberty_cells.v: $(SLOW_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

.PHONY: scan-shift-verilator
scan-shift-verilator: $(SCAN_DIR)/liberty_cells.v
	$(PYTHON) scripts/scan_chains.py $(SCAN_CHAIN_NETLIST) --include $(SCAN_DIR)/scan_chains.svh --report $(SCAN_DIR)/scan_chains.rpt
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  +define+FUNCTIONAL -I$(SCAN_DIR) --Mdir $(SCAN_VERILATOR_DIR) --top-module scan_shift_tb -o scan_shift_tb \
	  $(SCAN_DIR)/liberty_cells.v tb/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv \
	  > $(SCAN_DIR)/scan_shift_verilator.build.log 2>&1 || (tail -20 $(SCAN_DIR)/scan_shift_verilator.build.log; false)
	$(SCAN_VERILATOR_DIR)/scan_shift_tb +verilator+rand+reset+2 +verilator+quiet > $(SCAN_DIR)/scan_shift_verilator.log 2>&1 || true
	@grep -v '^- ' $(SCAN_DIR)/scan_shift_verilator.log | grep -E '^chain|BENCH' | tail -n 9
	@grep -v '^- ' $(SCAN_DIR)/scan_shift_verilator.log | grep BENCH | tail -n 1 | grep -qx "BENCH PASS"

# CARRIER LOOP LATENCY
# Register stages from the phase-error register to the NCO phase register in the netlist.
loop-latency: $(NETLIST)
	$(PYTHON) scripts/loop_latency.py $(NETLIST)

# FUNCTIONAL ECO SOURCE
# A functional change after release 1.2 comes as patches in eco/. They are applied to a copy
# of the checkout's tracked files, in which every case and unit vector is written again from
# the patched model, so that the released sources stay as they are.
ECO_LAYOUT := eco-layout
ECO_VIEWS := eco-views
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_JOBS ?= 4
ECO_TRACKED := $(wildcard $(shell git ls-files 2>/dev/null))

.PHONY: eco-src eco-synth eco-units eco-regenerate-check eco-long-run

# $(1) folder of the copy, $(2) patches
define eco_copy
	$(if $(ECO_TRACKED),,$(error the copy is made from the tracked files of a git checkout))
	rm -rf $(1) $(1).logs
	mkdir -p $(1)
	@echo "copying $(words $(ECO_TRACKED)) tracked files to $(1)"
	@tar -cf - $(ECO_TRACKED) | tar -xf - -C $(1)
	for patch in $(2); do patch -d $(1) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) scripts/regenerate_cases.py $(1) --jobs $(ECO_JOBS) --logs $(1).logs
endef

# COPY
$(ECO_DIR)/stamps/src: $(ECO_TRACKED) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(ECO_TRACKED) $(ECO_PATCHES)) > $@.$$$$ && \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_DIR)/src.sha256: $(ECO_DIR)/stamps/src
	rm -f $@
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))
	cd $(ECO_SRC) && find . -type f | sort | xargs sha256sum > $(abspath $@).new
	mv $@.new $@
eco-src: $(ECO_DIR)/src.sha256

# REGENERATION CHECK
# A copy made without the patches must give the committed cases and vectors byte for byte,
# which shows that the copy writes every generated file again.
ECO_CHECK_PATCHES ?=
eco-regenerate-check:
	$(call eco_copy,$(ECO_DIR)/unpatched,$(ECO_CHECK_PATCHES))
	diff -rq tests/cases $(ECO_DIR)/unpatched/tests/cases
	@echo "$(ECO_DIR)/unpatched/tests/cases equals tests/cases"

# SYNTHESIS AND UNIT BENCHES OF THE COPY
ECO_IN_COPY := $(MAKE) -C $(ECO_SRC) FLOW_DIR=$(abspath $(ECO_FLOW_DIR))
eco-synth: $(ECO_DIR)/src.sha256
	$(ECO_IN_COPY) synth

eco-units: $(ECO_DIR)/src.sha256
	$(ECO_IN_COPY) -k -j 2 units

# The sync stress run at broadcast timing on its committed seed, with the field checks
.PHONY: sync-stress
sync-stress:
	$(PYTHON) model/sync_stress.py --jobs $(THREADS)

# LONG RUNS
# The top-level runs broadcast_echo and broadcast_strong_echo need more cycles than the standard
# runs allow, so they are built and run on their own, each with its watchdog raised (run:cycles).
# The ECO copy runs them in the copy.
LONG_DIR := $(abspath $(FLOW_DIR)/long_run)
LONG_RUNS := broadcast_echo:80000 broadcast_strong_echo:110000
.PHONY: long-run
long-run:
	@mkdir -p $(LONG_DIR)
	verilator --binary --timing -j 2 -Wno-fatal +define+FUNCTIONAL --Mdir $(LONG_DIR) \
	  --top-module vif_demod_tb -o vif_demod_tb tb/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) $(RTL_FILES) tb/vif_demod_tb.sv \
	  > $(LONG_DIR)/build.log 2>&1 || (tail -20 $(LONG_DIR)/build.log; false)
	@failed=0; \
	for run in $(LONG_RUNS); do \
	  name=$${run%%:*}; log=$(LONG_DIR)/$$name.log; \
	  $(LONG_DIR)/vif_demod_tb +verilator+quiet +test=$$name +max_cycles=$${run##*:} > $$log 2>&1 || true; \
	  printf '%s: %s\n' $$name "$$(grep -v '^- ' $$log | tail -n 1)"; \
	  grep -v '^- ' $$log | tail -n 1 | grep -qx "BENCH PASS" || failed=1; \
	done; \
	test $$failed = 0

eco-long-run: $(ECO_DIR)/src.sha256
	$(ECO_IN_COPY) long-run

# LOCKSTEP
# The tree's RTL and the RTL of release 1.3, with its module names prefixed, run side by side
# on the same inputs, and every output port must be equal at every rising edge of both clocks. The
# runs are the top bench's cases and one random run.
LOCKSTEP_DIR := $(abspath $(FLOW_DIR)/lockstep)
LOCKSTEP_COMMIT ?= 52c2f40
LOCKSTEP_SEED ?= 1
LOCKSTEP_CYCLES ?= 200000
LOCKSTEP_JOBS ?= 4
LOCKSTEP_CASES := bg dk i l mn overmod_bg multipath_train channel_change resets workload averaging agc_loop broadcast_echo
LOCKSTEP_RANDOM := +test=random +seed=$(LOCKSTEP_SEED) +cycles=$(LOCKSTEP_CYCLES)
LOCKSTEP_FILES = tb/cells/sg13g2_slgcp_1.v $(SRAM_MODELS) $(RTL_FILES) -f $(LOCKSTEP_DIR)/reference/files.f tb/lockstep_hits.sv \
  tb/lockstep_tb.sv
.PHONY: lockstep lockstep-reference lockstep-simulator
lockstep-reference:
	@mkdir -p $(LOCKSTEP_DIR)
	$(PYTHON) scripts/reference_rtl.py --commit $(LOCKSTEP_COMMIT) --out $(LOCKSTEP_DIR)/reference

# broadcast_echo needs the raised watchdog of the long run. Each run writes its enable-term
# counts, and the sum over all runs fails on a gate, term or collision that none of them hit.
lockstep: lockstep-reference
	verilator --binary --timing -j 2 -Wno-fatal +define+FUNCTIONAL --Mdir $(LOCKSTEP_DIR)/verilator \
	  --top-module lockstep_tb -o lockstep_tb $(LOCKSTEP_FILES) \
	  > $(LOCKSTEP_DIR)/build.log 2>&1 || (tail -20 $(LOCKSTEP_DIR)/build.log; false)
	@rm -f $(LOCKSTEP_DIR)/*.run.log $(LOCKSTEP_DIR)/*.hits.txt $(LOCKSTEP_DIR)/enable_hits.rpt
	@printf '%s\n' $(LOCKSTEP_CASES) random | xargs -P $(LOCKSTEP_JOBS) -I RUN sh -c \
	  'case RUN in random) options="$(LOCKSTEP_RANDOM)";; broadcast_echo) options="+test=RUN +max_cycles=80000";; \
	  *) options="+test=RUN";; esac; \
	  $(LOCKSTEP_DIR)/verilator/lockstep_tb +verilator+quiet $$options +hits=$(LOCKSTEP_DIR)/RUN.hits.txt \
	  > $(LOCKSTEP_DIR)/RUN.run.log 2>&1 || true'
	@failed=0; \
	for run in $(LOCKSTEP_CASES) random; do \
	  log=$(LOCKSTEP_DIR)/$$run.run.log; \
	  printf '%s: %s\n' $$run "$$(grep -v '^- ' $$log | tail -n 1)"; \
	  grep -v '^- ' $$log | tail -n 1 | grep -qx "BENCH PASS" || failed=1; \
	done; \
	$(PYTHON) scripts/enable_hits.py --dir $(LOCKSTEP_DIR) --runs $(LOCKSTEP_CASES) random \
	  --out $(LOCKSTEP_DIR)/enable_hits.rpt || failed=1; \
	test $$failed = 0

# The simulator runs in four states, so an X that reaches an output on one side only fails.
LOCKSTEP_SIMULATOR_RUNS ?= $(LOCKSTEP_CASES) random
lockstep-simulator: lockstep-reference
	@rm -f $(LOCKSTEP_DIR)/*.simulator.log $(LOCKSTEP_DIR)/*.simulator.hits.txt
	@failed=0; \
	for run in $(LOCKSTEP_SIMULATOR_RUNS); do \
	  case $$run in random) options="$(LOCKSTEP_RANDOM)";; broadcast_echo) options="+test=$$run +max_cycles=80000";; \
	  *) options="+test=$$run";; esac; \
	  log=$(LOCKSTEP_DIR)/$$run.simulator.log; \
	  $(SIMULATE) $(SIMULATE_PINNED_OPTIONS) +define+FUNCTIONAL $(LOCKSTEP_FILES) --top lockstep_tb $$options \
	    +hits=$(LOCKSTEP_DIR)/$$run.simulator.hits.txt > $$log 2>&1 || true; \
	  printf '%s: %s\n' $$run "$$(grep -v '^- ' $$log | grep BENCH | tail -n 1)"; \
	  grep -v '^- ' $$log | grep BENCH | tail -n 1 | grep -qx "BENCH PASS" || failed=1; \
	done; \
	test $$failed = 0

# CHECKS ON THE ECO LAYOUT
# The layout side edits the routed release database, so these files are taken as they stand.
# The stage rules would otherwise build them again from the new netlist. Without a placed
# stage of its own, the scan chains are traced in the edited netlist.
ECO_LAYOUT_FILES := 8_final.def 8_final.odb 8_final.v $(DESIGN_TOP).gds views/SHA256SUMS
ECO_ON_LAYOUT := $(MAKE) FLOW_DIR=$(ECO_FLOW_DIR) SCAN_DIR=$(ECO_DIR)/scan SCAN_CHAIN_NETLIST=$(ECO_FLOW_DIR)/8_final.v \
  USED_SPARES=$(ECO_FLOW_DIR)/reports/eco_size.rpt \
  $(foreach file,$(ECO_LAYOUT_FILES),-o $(ECO_FLOW_DIR)/$(file))
ECO_CHECKS := "$(ECO_ON_LAYOUT) check-routed" "$(ECO_ON_LAYOUT) scan-shift" "$(ECO_IN_COPY) xcheck" \
  "$(ECO_IN_COPY) loop-latency" "$(ECO_ON_LAYOUT) clock-report" "$(ECO_ON_LAYOUT) macro-check" \
  "$(ECO_ON_LAYOUT) chip-readback" "$(ECO_ON_LAYOUT) reset-report" "$(ECO_ON_LAYOUT) scan-enable-report" \
  "$(MAKE) eco-units" "$(MAKE) eco-long-run"
# A change made as an ECO adds these to SIGNOFF_STEPS and CI_STEPS with its configuration
# signoff/vif_demod_eco.toml (eco/README.rst).
ECO_SIGNOFF_STEPS := "$(MAKE) eco-src" "$(MAKE) eco-synth" "$(MAKE) $(ECO_LAYOUT)" "$(MAKE) $(ECO_VIEWS)" \
  "signoff run signoff/vif_demod_eco.toml -j $(THREADS)" $(ECO_CHECKS)
ECO_CI_STEPS := "$(MAKE) eco-src" \
  "signoff run signoff/vif_demod_eco.toml --only lock,design,bench --out build/signoff_eco_function" "$(MAKE) eco-units" \
  "$(MAKE) eco-long-run"

# FUNCTIONAL ECO LAYOUT
# The new netlist reaches the routed release database as an ECO. The cone comparison finds
# the endpoints whose logic changed, the ECO stage copies their new cones into the database,
# and the repair and final stages, the GDS and the views follow in the ECO's own folder under
# the release's file names. The release folder is read as it stands and never built again.
ECO_FLOW_DIR ?= build/eco/flow
ECO_BASE_DIR ?= build/flow
ECO_SYNTH_NETLIST := $(ECO_FLOW_DIR)/synth/$(DESIGN_TOP).v
ECO_NEW_NETLIST ?= $(ECO_FLOW_DIR)/compose/$(DESIGN_TOP).v
ECO_CONE_PATCH := $(ECO_FLOW_DIR)/eco_patch.tcl
ECO_CONE_OPTIONS ?=
ECO_BASE_FILES := $(ECO_BASE_DIR)/synth/$(DESIGN_TOP).v $(ECO_BASE_DIR)/8_final.v $(ECO_BASE_DIR)/8_final.odb $(ECO_BASE_DIR)/8_final.def \
  $(ECO_SYNTH_NETLIST)

.PHONY: eco-compose eco-cones eco-layout eco-views eco-picture

# The release's targets run on the ECO's folder with these files taken as they stand, and
# there the rules below stay out of the way.
ECO_AS_RELEASE := $(MAKE) FLOW_DIR=$(ECO_FLOW_DIR) -o $(ECO_FLOW_DIR)/8_final.odb -o $(ECO_FLOW_DIR)/8_final.def
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO_FLOW_DIR)))

# $(1) stamp, $(2) inputs. The release's files and the new netlist are hashed but are no
# prerequisites, so that a changed stage script never builds the release again under the ECO.
define eco_stamp
$(ECO_FLOW_DIR)/stamps/$(1): $(filter-out $(ECO_BASE_FILES),$(2)) FORCE
	@mkdir -p $$(@D)
	@for file in $$(sort $(2)); do \
	  test -f "$$$$file" || { echo "$$$$file is missing"; exit 1; }; printf '%s ' "$$$$file"; sha256sum < "$$$$file"; \
	done > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# NETLIST OF THE CHANGE
# Synthesis of the whole block restructures every unit, also those whose RTL is unchanged, and
# their multipliers then cannot be proved equal to the released ones. The netlist of the change
# is therefore the released synthesis with the instances of the changed modules taken from the
# new synthesis, whose boundaries are registers. Sign-off proves the layout equal to it, and
# compares the layout with the changed RTL.
$(eval $(call eco_stamp,eco_compose,$(ECO_BASE_DIR)/synth/$(DESIGN_TOP).v $(ECO_SYNTH_NETLIST) $(ECO_PATCHES) rtl/$(DESIGN_TOP).sv scripts/eco_compose.py))
$(ECO_NEW_NETLIST): $(ECO_FLOW_DIR)/stamps/eco_compose
	@mkdir -p $(@D) $(ECO_FLOW_DIR)/reports
	$(PYTHON) scripts/eco_compose.py --old $(ECO_BASE_DIR)/synth/$(DESIGN_TOP).v --new $(ECO_SYNTH_NETLIST) \
	  --patches $(ECO_PATCHES) --top-rtl rtl/$(DESIGN_TOP).sv --out $@.new --report $(ECO_FLOW_DIR)/reports/eco_compose.rpt
	mv $@.new $@
eco-compose: $(ECO_NEW_NETLIST)

# CONES
$(eval $(call eco_stamp,eco_cones,$(ECO_BASE_DIR)/synth/$(DESIGN_TOP).v $(ECO_NEW_NETLIST) $(ECO_BASE_DIR)/8_final.v scripts/eco_cones.py))
$(ECO_CONE_PATCH): $(ECO_FLOW_DIR)/stamps/eco_cones $(ECO_NEW_NETLIST)
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	$(PYTHON) scripts/eco_cones.py --old $(ECO_BASE_DIR)/synth/$(DESIGN_TOP).v --new $(ECO_NEW_NETLIST) \
	  --routed $(ECO_BASE_DIR)/8_final.v --cell-lib $(SLOW_LIB) --macro-lib $(MACRO_SLOW_LIBS) $(ECO_CONE_OPTIONS) \
	  --patch $@.new --report $(ECO_FLOW_DIR)/reports/eco_cones.rpt > $(ECO_FLOW_DIR)/logs/eco_cones.log 2>&1 \
	  || (tail -20 $(ECO_FLOW_DIR)/logs/eco_cones.log; false)
	mv $@.new $@
eco-cones: $(ECO_CONE_PATCH)
	head -n 8 $(ECO_FLOW_DIR)/reports/eco_cones.rpt

# STAGES
# $(1) stage, $(2) script, $(3) database it starts from, $(4) further inputs, $(5) settings.
define eco_layout_stage
$(eval $(call eco_stamp,$(1),$(3) $(2) $(STAGE_SCRIPTS) $(SDC_FILES) $(4)))
$(ECO_FLOW_DIR)/$(1).odb: $(ECO_FLOW_DIR)/stamps/$(1)
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	STAGE_DIR=$(ECO_FLOW_DIR) REPORT_DIR=$(ECO_FLOW_DIR)/reports IN_DB=$(3) CLOCK_TREE_BUILT=1 $(5) \
	  $(PNR) $(2) > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1 || (tail -30 $(ECO_FLOW_DIR)/logs/$(1).log; false)
$(ECO_FLOW_DIR)/$(1).def: $(ECO_FLOW_DIR)/$(1).odb
endef

$(eval $(call eco_layout_stage,7_logic,flow/eco_logic.tcl,$(ECO_BASE_DIR)/8_final.odb,$(ECO_CONE_PATCH),ECO_PATCH=$(ECO_CONE_PATCH)))
$(eval $(call eco_layout_stage,7_eco,flow/eco.tcl,$(ECO_FLOW_DIR)/7_logic.odb,$(ECO_FLOW_DIR)/7_logic.def))
$(eval $(call eco_layout_stage,8_final,flow/final.tcl,$(ECO_FLOW_DIR)/7_eco.odb))

# SIZE
$(eval $(call eco_stamp,eco_size,$(ECO_BASE_DIR)/8_final.def $(ECO_FLOW_DIR)/8_final.def scripts/eco_size.py))
$(ECO_FLOW_DIR)/reports/eco_size.rpt: $(ECO_FLOW_DIR)/stamps/eco_size
	$(PYTHON) scripts/eco_size.py --start $(ECO_BASE_DIR)/8_final.def --final $(ECO_FLOW_DIR)/8_final.def \
	  --drc $$(find $(ECO_FLOW_DIR)/reports -name 'eco*drc.rpt' -newer $(ECO_CONE_PATCH)) --report $@ \
	  --frozen $(ECO_FLOW_DIR)/reports/eco_frozen_except.toml --config signoff/vif_demod_eco.toml

# GDS AND VIEWS
# The floorplan check reads the slice sites of the release, which the ECO keeps.
eco-layout: $(ECO_FLOW_DIR)/8_final.odb $(ECO_FLOW_DIR)/reports/eco_size.rpt
	cp $(ECO_BASE_DIR)/slice_sites.tcl $(ECO_FLOW_DIR)/slice_sites.tcl
	$(ECO_AS_RELEASE) gds
	head -n 6 $(ECO_FLOW_DIR)/reports/eco_size.rpt

eco-views: eco-layout
	$(ECO_AS_RELEASE) -o $(ECO_FLOW_DIR)/$(DESIGN_TOP).gds views

# PICTURE
# Cells added (red), cells removed at their old places (blue) and spares used (orange), each
# grown by 6 um, over the routed ECO layout.
eco-picture: $(ECO_FLOW_DIR)/reports/eco_size.rpt
	klayout -zz -r scripts/eco_picture.py -rd def=$(ECO_FLOW_DIR)/8_final.def -rd start=$(ECO_BASE_DIR)/8_final.def \
	  -rd size=$< -rd lef="$(CELL_LEF) $(MACRO_LEFS)" -rd out=runs/eco_1_3.png

endif

# WHOLE SIGN-OFF
# The whole flow from the committed files, the sign-off command, and the project's own checks.
# Every step runs even after a failure, so that one run reports all of them.
SIGNOFF_STEPS := "signoff run signoff/vif_demod.toml -j $(THREADS)" "$(MAKE) droop-report" "$(MAKE) check-routed" "$(MAKE) scan-shift" \
  "$(MAKE) xcheck" "$(MAKE) loop-latency" "$(MAKE) clock-report" "$(MAKE) macro-check" "$(MAKE) chip-readback" "$(MAKE) reset-report" \
  "$(MAKE) scan-enable-report" "$(MAKE) units" "$(MAKE) long-run" "$(MAKE) lockstep" "$(MAKE) sync-stress"
signoff: all power-sources
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $$step || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "failed steps:$$failed\n"; exit 1; fi

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so that one run reports all of them.
CI_STEPS := "signoff run signoff/vif_demod.toml --only lock,design,bench,mutants,coverage --out $(FLOW_DIR)/signoff_function" \
  "$(MAKE) units" "$(MAKE) units-simulator" "$(MAKE) xcheck" "$(MAKE) place" "$(MAKE) loop-latency" "$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_DIR)/5_place.v" "$(MAKE) timing-modes" "$(MAKE) equiv" \
  "$(MAKE) early" "$(MAKE) check" "$(MAKE) long-run"
ci:
	@failed=""; passed=0; count=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $$step; then passed=$$((passed + 1)); else failed="$$failed\n  $$step"; count=$$((count + 1)); fi; \
	done; \
	if [ -n "$$failed" ]; then printf "failed steps:$$failed\n"; fi; \
	echo "$$passed passed, $$count failed"; \
	test -z "$$failed"
