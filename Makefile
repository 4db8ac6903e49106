DESIGN ?= pce_lane
NUM_CORES ?= 6
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
LANE := build/pce_lane

export DESIGN NUM_CORES RTL_FILES
export RESULTS := $(BUILD)

MEASURE = /usr/bin/time -f '%e s elapsed, %M kB peak' -a -o $(LOGS)/$(basename $(notdir $@)).time
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
YOSYS = env TMPDIR=/tmp yosys

# stage script of the level, or the common one
script = $(firstword $(wildcard flow/$(DESIGN)/$(1).tcl) flow/$(1).tcl)

COMMON := flow/platform.tcl flow/load.tcl flow/$(DESIGN)/settings.tcl constraints/$(DESIGN).sdc
ifeq ($(DESIGN),pce_top)
COMMON += $(LANE)/pce_lane.lef $(LANE)/pce_lane_slow.lib $(LANE)/pce_lane_fast.lib
endif

# a stage is redone when the content of its inputs changes. Each stage waits
# on a stamp that holds a hash of those inputs and of the settings on the
# command line, and the stamp is only rewritten when the hash changes, so
# fresh file dates alone start nothing.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ echo "$(DESIGN) $(NUM_CORES) $(RTL_FILES)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage, log in build/LEVEL/logs
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(LOGS)/$(basename $(notdir $@)).time
	@echo "$(DESIGN): $(basename $(notdir $@))"
	@$(MEASURE) $(1) > $(LOGS)/$(basename $(notdir $@)).log 2>&1 \
		|| { tail -20 $(LOGS)/$(basename $(notdir $@)).log; exit 1; }
endef

.PHONY: all synth floorplan global_place place report views check clean FORCE
all: report

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/6_pdn.odb
global_place: $(BUILD)/7_place.odb
place: $(BUILD)/8_detail.odb
report: $(REPORTS)/timing_func.txt $(REPORTS)/timing_shift.txt $(BUILD)/$(DESIGN).png
views: $(BUILD)/$(DESIGN).lef $(BUILD)/$(DESIGN).sdc $(BUILD)/$(DESIGN)_shift.sdc $(BUILD)/$(DESIGN)_slow.lib $(BUILD)/$(DESIGN)_typical.lib $(BUILD)/$(DESIGN)_fast.lib \
	$(BUILD)/14_final.v $(BUILD)/$(DESIGN).spef $(REPORTS)/clock_insertion.txt

# 1 synthesis
$(STAMPS)/1_synth.hash: $(RTL_FILES) flow/synth.tcl flow/platform.tcl flow/$(DESIGN)/settings.tcl FORCE
	$(stamp)
$(BUILD)/1_synth.v: $(STAMPS)/1_synth.hash
	$(call run,$(YOSYS) -c flow/synth.tcl)

# 2 floorplan and scan flops
$(STAMPS)/2_floorplan.hash: $(BUILD)/1_synth.v $(call script,floorplan) flow/scan_swap.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.hash
	$(call run,$(OPENROAD) $(call script,floorplan))

# 3 macros
$(STAMPS)/3_macros.hash: $(BUILD)/2_floorplan.odb $(call script,macros) $(COMMON) FORCE
	$(stamp)
$(BUILD)/3_macros.odb: $(STAMPS)/3_macros.hash
	$(call run,$(OPENROAD) $(call script,macros))

# 4 pins
$(STAMPS)/4_pins.hash: $(BUILD)/3_macros.odb $(call script,pins) $(COMMON) FORCE
	$(stamp)
$(BUILD)/4_pins.odb: $(STAMPS)/4_pins.hash
	$(call run,$(OPENROAD) $(call script,pins))

# 5 taps
$(STAMPS)/5_taps.hash: $(BUILD)/4_pins.odb $(call script,taps) $(COMMON) FORCE
	$(stamp)
$(BUILD)/5_taps.odb: $(STAMPS)/5_taps.hash
	$(call run,$(OPENROAD) $(call script,taps))

# 6 power grid
$(STAMPS)/6_pdn.hash: $(BUILD)/5_taps.odb $(call script,pdn) $(COMMON) FORCE
	$(stamp)
$(BUILD)/6_pdn.odb: $(STAMPS)/6_pdn.hash
	$(call run,$(OPENROAD) $(call script,pdn))

# 7 global placement and repair
$(STAMPS)/7_place.hash: $(BUILD)/6_pdn.odb $(call script,global_place) $(COMMON) FORCE
	$(stamp)
$(BUILD)/7_place.odb: $(STAMPS)/7_place.hash
	$(call run,$(OPENROAD) $(call script,global_place))

# 8 detailed placement
$(STAMPS)/8_detail.hash: $(BUILD)/7_place.odb $(call script,detail_place) $(COMMON) FORCE
	$(stamp)
$(BUILD)/8_detail.odb: $(STAMPS)/8_detail.hash
	$(call run,$(OPENROAD) $(call script,detail_place))

# 9 reports, one session a mode
$(STAMPS)/9_report.hash: $(BUILD)/8_detail.odb $(call script,report) $(COMMON) FORCE
	$(stamp)
$(REPORTS)/timing_%.txt: $(STAMPS)/9_report.hash
	$(call run,env MODE=$* $(OPENROAD) $(call script,report))

# picture of the placed layout
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
ifeq ($(DESIGN),pce_top)
IMAGE_LEFS += $(KIT_LEF)/fakeram7_64x256.lef $(abspath $(LANE)/pce_lane.lef)
else
IMAGE_LEFS += $(KIT_LEF)/fakeregfile_64x64.lef
endif
$(STAMPS)/image.hash: $(REPORTS)/timing_func.txt flow/image.py FORCE
	$(stamp)
$(BUILD)/$(DESIGN).png: $(STAMPS)/image.hash
	$(call run,klayout -zz -rd source=$(BUILD)/8_detail.def -rd image=$@ -rd lefs="$(IMAGE_LEFS)" -r flow/image.py)

# hand-off views of the routed level: parasitics, then timing and abstract
# views, one session a corner
$(STAMPS)/extract.hash: $(BUILD)/14_final.odb flow/extract.tcl flow/platform.tcl flow/load.tcl FORCE
	$(stamp)
$(BUILD)/$(DESIGN).spef: $(STAMPS)/extract.hash
	$(call run,$(OPENROAD) flow/extract.tcl)

# the top's abstract carries the bump points as ports
ifeq ($(DESIGN),pce_top)
$(STAMPS)/views.hash: signoff/pce_top.bumps.toml
endif
$(STAMPS)/views.hash: $(BUILD)/14_final.odb $(BUILD)/$(DESIGN).spef $(call script,views) $(COMMON) FORCE
	$(stamp)
$(BUILD)/$(DESIGN)_%.lib: $(STAMPS)/views.hash
	$(call run,env VIEW=$* $(OPENROAD) $(call script,views))
$(BUILD)/$(DESIGN).lef $(BUILD)/$(DESIGN).sdc &: $(STAMPS)/views.hash
	$(call run,env VIEW=lef $(OPENROAD) $(call script,views))
$(BUILD)/$(DESIGN)_shift.sdc: $(STAMPS)/views.hash
	$(call run,env VIEW=shift_sdc $(OPENROAD) $(call script,views))

# clock insertion of the routed level, which the top's tree is matched to
$(STAMPS)/clock_insertion.hash: $(BUILD)/14_final.odb $(BUILD)/$(DESIGN).spef flow/clock_insertion.tcl $(COMMON) FORCE
	$(stamp)
$(REPORTS)/clock_insertion.txt: $(STAMPS)/clock_insertion.hash
	$(call run,$(OPENROAD) flow/clock_insertion.tcl)

# the top is placed on the lane's views
ifeq ($(DESIGN),pce_top)
$(LANE)/pce_lane.lef $(LANE)/pce_lane_slow.lib $(LANE)/pce_lane_fast.lib $(LANE)/reports/clock_insertion.txt &: FORCE
	$(MAKE) --no-print-directory DESIGN=pce_lane views
$(LANE)/pce_lane_final.gds: FORCE
	$(MAKE) --no-print-directory DESIGN=pce_lane final
endif

.PHONY: scan cts global_route route eco fill final
scan: $(BUILD)/9_scan.odb
cts: $(BUILD)/10_cts.odb
global_route: $(BUILD)/11_groute.odb
route: $(BUILD)/12_route.odb
eco: $(BUILD)/12_eco.odb
fill: $(BUILD)/13_fill.odb
final: $(BUILD)/$(DESIGN)_final.gds $(BUILD)/$(DESIGN)_routed.png $(REPORTS)/14_final_slow.txt $(REPORTS)/14_final_fast.txt

# 9 scan chains
$(STAMPS)/9_scan.hash: $(BUILD)/8_detail.odb $(call script,scan_stitch) $(COMMON) FORCE
	$(stamp)
$(BUILD)/9_scan.odb: $(STAMPS)/9_scan.hash
	$(call run,$(OPENROAD) $(call script,scan_stitch))

# 10 clock tree, then setup and hold repair
ifeq ($(DESIGN),pce_top)
$(STAMPS)/10_cts.hash: $(LANE)/reports/clock_insertion.txt flow/pce_top/scan_enable.tcl
endif
$(STAMPS)/10_cts.hash: $(BUILD)/9_scan.odb $(call script,cts) flow/macro_clocks.tcl flow/scan_order.tcl flow/stage_report.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD)/10_cts.odb: $(STAMPS)/10_cts.hash
	$(call run,$(OPENROAD) $(call script,cts))

# 11 global route and repair
$(STAMPS)/11_groute.hash: $(BUILD)/10_cts.odb $(call script,global_route) flow/clock_layers.tcl flow/tree_guides.tcl flow/flavour_swaps.tcl flow/stage_report.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD)/11_groute.odb: $(STAMPS)/11_groute.hash
	$(call run,$(OPENROAD) $(call script,global_route))

# 12 detailed route
$(STAMPS)/12_route.hash: $(BUILD)/11_groute.odb $(call script,detail_route) flow/stage_report.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD)/12_route.odb: $(STAMPS)/12_route.hash
	$(call run,$(OPENROAD) $(call script,detail_route))

# 12 eco: repair and reroute what the routed layout still misses
$(STAMPS)/12_eco.hash: $(BUILD)/12_route.odb $(call script,eco) flow/clock_layers.tcl flow/tree_guides.tcl flow/flavour_swaps.tcl $(COMMON) FORCE
	$(stamp)
$(BUILD)/12_eco.odb: $(STAMPS)/12_eco.hash
	$(call run,$(OPENROAD) $(call script,eco))

# 13 filler cells
$(STAMPS)/13_fill.hash: $(BUILD)/12_eco.odb $(call script,fill) $(COMMON) FORCE
	$(stamp)
$(BUILD)/13_fill.odb: $(STAMPS)/13_fill.hash
	$(call run,$(OPENROAD) $(call script,fill))

# 14 final database, DEF, netlist and GDS
$(STAMPS)/14_final.hash: $(BUILD)/13_fill.odb $(call script,final) $(COMMON) FORCE
	$(stamp)
$(BUILD)/14_final.odb: $(STAMPS)/14_final.hash
	$(call run,$(OPENROAD) $(call script,final))
# the final stage writes its DEF and netlist beside the database
$(BUILD)/14_final.v $(BUILD)/14_final.def: $(BUILD)/14_final.odb ;

# routed timing, one session a corner
$(STAMPS)/14_final_report.hash: $(BUILD)/14_final.odb flow/routed_report.tcl flow/stage_report.tcl $(COMMON) FORCE
	$(stamp)
$(REPORTS)/14_final_%.txt: $(STAMPS)/14_final_report.hash
	$(call run,env CORNER=$* $(OPENROAD) flow/routed_report.tcl)

KIT_GDS := $(FLOW_HOME)/platforms/asap7/gds
ifeq ($(DESIGN),pce_top)
BLOCK_GDS := pce_lane=$(LANE)/pce_lane_final.gds
$(STAMPS)/gds.hash: $(LANE)/pce_lane_final.gds
endif
$(STAMPS)/gds.hash: $(BUILD)/14_final.odb flow/gds.py FORCE
	$(stamp)
$(BUILD)/$(DESIGN)_final.gds: $(STAMPS)/gds.hash
	$(call run,klayout -zz -rd design=$(DESIGN) -rd def_file=$(BUILD)/14_final.def -rd gds_out=$@ \
		-rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(IMAGE_LEFS)" \
		-rd gds_files="$(KIT_GDS)/asap7sc7p5t_28_L_220121a.gds $(KIT_GDS)/asap7sc7p5t_28_SL_220121a.gds" \
		-rd block_gds="$(BLOCK_GDS)" -rd allow_empty='fake.*' -r flow/gds.py)

$(BUILD)/$(DESIGN)_routed.png: $(BUILD)/$(DESIGN)_final.gds flow/route_image.py
	$(call run,klayout -zz -rd source=$< -rd image=$@ -r flow/route_image.py)

# floorplan targets of the placed lane
check: $(LANE)/8_detail.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the lane's committed views, which CI and the top's early check read in
# place of a routed lane. The whole sign-off run of the lane holds them
# equal to the views built from its routed database.
LANE_VIEWS := views/pce_lane
LANE_VIEW_FILES := pce_lane.lef pce_lane_slow.lib pce_lane_typical.lib pce_lane_fast.lib
.PHONY: lane_views
lane_views:
	$(MAKE) --no-print-directory DESIGN=pce_lane views
	mkdir -p $(LANE_VIEWS)
	cp $(addprefix $(LANE)/,$(LANE_VIEW_FILES)) $(LANE_VIEWS)/

# a CI step, with its time in build/ci/steps.txt
define ci_step
	@start=$$(date +%s); $(2); status=$$?; \
		printf '%-14s %5d s\n' $(1) $$(( $$(date +%s) - start )) >> $(CI)/steps.txt; exit $$status
endef

# the landing checks: model, testbench with coverage and mutants, latency,
# reset, the lane placed and held to its floorplan, and both levels'
# constraints before routing. The top's early check reads the lane's
# committed views, so that CI routes nothing.
# The floorplan check reads the legalized placement, because globally
# placed cells still lie in the macro halos (337 of them).
SIGNOFF = signoff run -j $(NUM_CORES)
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI := build/ci
ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/steps.txt
	$(call ci_step,model,python3 -m unittest discover -s tests/model)
	$(call ci_step,lane_function,$(SIGNOFF) signoff/pce_lane.toml --only $(FUNCTION_CHECKS) --out $(CI)/lane_function)
	$(call ci_step,top_function,$(SIGNOFF) signoff/pce_top.toml --only $(FUNCTION_CHECKS) --out $(CI)/top_function)
	$(call ci_step,latency,tests/latency/run.sh $(CI)/latency)
	$(call ci_step,reset,tests/reset/run.sh $(CI)/reset)
	$(call ci_step,assertions,tests/assertions/run.sh $(CI)/assertions)
	$(call ci_step,lane_place,$(MAKE) --no-print-directory DESIGN=pce_lane place)
	$(call ci_step,lane_early,$(SIGNOFF) signoff/pce_lane.toml --early $(LANE)/7_place.odb --out $(CI)/lane_early)
	$(call ci_step,floorplan,$(MAKE) --no-print-directory check)
	$(call ci_step,top_synth,$(MAKE) --no-print-directory DESIGN=pce_top synth)
	$(call ci_step,top_early,$(SIGNOFF) signoff/pce_top.toml --early build/pce_top/1_synth.v -D lane_views=$(LANE_VIEWS) --out $(CI)/top_early)
	@cat $(CI)/steps.txt
	@echo "ci: 11 passed, 0 failed"

# the project's own sign-off scripts on the final layouts, one sta session
# a mode and corner; every session runs even where one fails
STA = sta -no_init -no_splash -threads 1 -exit
SESSIONS := func_slow func_fast shift_slow shift_fast
session_env = SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*))
.PHONY: own_checks cell_shares flat_timing clock_check lane_clock_check clock_table
TOP_REPORTS := build/pce_top/reports

own_checks:
	$(MAKE) -k check cell_shares flat_timing port_budgets clock_check lane_clock_check htree_layers place_twice scan_shift reset_sim latency assertions; status=$$?; \
		$(MAKE) clock_table port_budget_table clock_picture && exit $$status

# the top's abstract placed twice as a hard macro in a scratch block
.PHONY: place_twice
place_twice:
	$(OPENROAD) scripts/place_twice.tcl

# the top's trunk and H-tree on M6 and M7, and a picture of the clock nets
.PHONY: htree_layers clock_picture
htree_layers:
	env DATABASE=build/pce_top/14_final.odb $(OPENROAD) scripts/htree_layers.tcl
clock_picture:
	env DATABASE=build/pce_top/14_final.odb SHAPES=$(TOP_REPORTS)/clock_nets.txt $(OPENROAD) scripts/clock_picture.tcl
	klayout -zz -rd shapes=$(TOP_REPORTS)/clock_nets.txt -rd image=build/pce_top/pce_top_clock_nets.png -r scripts/clock_picture.py

# scan shift through every chain of both levels' final netlists, the
# four-state reset simulation of the RTL, the latency check, and the lane's
# queue and credit assertions from random start and on broken rules
.PHONY: scan_shift reset_sim latency assertions
scan_shift:
	tests/scan/run.sh pce_lane build/scan/pce_lane
	tests/scan/run.sh pce_top build/scan/pce_top

reset_sim:
	tests/reset/run.sh build/reset

latency:
	tests/latency/run.sh build/latency

assertions:
	tests/assertions/run.sh build/assertions

cell_shares:
	env LEVEL=pce_lane $(OPENROAD) scripts/cell_shares.tcl
	env LEVEL=pce_top $(OPENROAD) scripts/cell_shares.tcl

flat_timing: $(addprefix flat_timing_,$(SESSIONS))
flat_timing_%:
	env LEVEL=pce_top $(session_env) $(STA) scripts/flat_timing.tcl

# the lane's port budgets against flat timing, and their table
PORT_TABLE_RULE := ======================  ======  ======  ======  =====  ======  ======  ========  ========  ========  ========  ========  ========
.PHONY: port_budgets port_budget_table
port_budgets: $(addprefix port_budgets_,$(SESSIONS))
port_budgets_%:
	env LEVEL=pce_top $(session_env) $(STA) scripts/port_budgets.tcl

# the table is written where a share fails too, since it shows the miss
port_budget_table:
	{ echo ".. generated by make port_budgets port_budget_table (scripts/port_budgets.tcl) from the routed top and lane; do not edit"; \
	  echo; \
	  echo "$(PORT_TABLE_RULE)"; \
	  echo "group                   dir     mode    corner  pins   budget  budget  setup     setup     setup     hold      hold      hold"; \
	  echo "                                                       spine   lane    spine     lane      flat      spine     lane      flat"; \
	  echo "$(PORT_TABLE_RULE)"; \
	  cat $(foreach session,$(SESSIONS),$(TOP_REPORTS)/port_budgets_$(session).rst); \
	  echo "$(PORT_TABLE_RULE)"; } > doc/tables/port_budgets.rst

clock_check: $(addprefix clock_check_,$(SESSIONS))
clock_check_%:
	env LEVEL=pce_top $(session_env) $(STA) scripts/clock_check.tcl

lane_clock_check: $(addprefix lane_clock_check_,$(SESSIONS))
lane_clock_check_%:
	env LEVEL=pce_lane $(session_env) $(STA) scripts/clock_check.tcl

# bound of clock-net coupling on the taps and on setup and hold at both
# corners in mode func. It is far more pessimistic than a switching
# analysis, so it stays out of own_checks. REPORTS on the command line
# takes the place of the top's report folder.
.PHONY: clock_crosstalk
clock_crosstalk:
	env REPORTS=$(if $(filter command line,$(origin REPORTS)),$(REPORTS),$(TOP_REPORTS)) STA="$(STA)" \
		python3 scripts/clock_crosstalk.py

# arrival and insertion per tap at both corners
clock_table:
	{ echo ".. generated by make clock_table (scripts/clock_check.tcl, mode func) from the routed top; do not edit"; \
	  echo; \
	  echo "=========  ======  ======  ======  ======  ======  ======"; \
	  echo "branch     corner     tap   flops     min    mean     max"; \
	  echo "=========  ======  ======  ======  ======  ======  ======"; \
	  cat $(TOP_REPORTS)/clock_table_func_slow.txt $(TOP_REPORTS)/clock_table_func_fast.txt; \
	  echo "=========  ======  ======  ======  ======  ======  ======"; } > doc/tables/clock_table.rst

# the top's bump feed points for the IR check, from its power grid
.PHONY: bumps
bumps: build/pce_top/6_pdn.odb
	$(OPENROAD) scripts/bumps.tcl

# both levels from a clean checkout to GDS, the sign-off command on each,
# and the project's own checks. Only a PASS of the command counts. With
# make -j 2 the lane's sign-off runs beside the top's flow, and the own
# checks beside the top's sign-off, whose levels check reads the lane's.
LANE_SIGNOFF_JOBS ?= 4
.PHONY: signoff lane_build lane_signoff top_build top_signoff build/own_checks.status
lane_build:
	$(MAKE) DESIGN=pce_lane final views

lane_signoff: lane_build
	signoff run -j $(LANE_SIGNOFF_JOBS) signoff/pce_lane.toml --out build/signoff/pce_lane > build/signoff_pce_lane.log 2>&1 || true
	tail -1 build/signoff_pce_lane.log

top_build: lane_build
	$(MAKE) DESIGN=pce_top final views
	$(MAKE) bumps

top_signoff: top_build lane_signoff
	$(SIGNOFF) signoff/pce_top.toml --out build/signoff/pce_top > build/signoff_pce_top.log 2>&1 || true
	tail -1 build/signoff_pce_top.log

build/own_checks.status: top_build
	$(MAKE) own_checks > build/own_checks.log 2>&1; echo $$? > $@

signoff: top_signoff build/own_checks.status
	status=0; \
	for level in pce_lane pce_top; do \
		tail -1 build/signoff_$$level.log | grep -q "^SIGNOFF PASS" || status=1; \
	done; \
	tail -3 build/own_checks.log; \
	test "$$(cat build/own_checks.status)" = 0 || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
