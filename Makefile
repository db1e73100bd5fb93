SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := station_correlator
THREADS ?= 4
# synthesis and the layout stages repeat exactly only at a fixed thread count
SYNTH_THREADS := 4
LAYOUT_THREADS := 6

KIT_VARIANT ?= frozen
KIT_DIR := build/kit/$(KIT_VARIANT)
SYNTH_DIR := build/synth
EQ_DIR := build/eq
LAYOUT_DIR := build/pnr

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
CAPTURE_SDC := constraints/capture.sdc

DESIGN_JSON ?= design.json
design_list = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))' 2>/dev/null)
RTL_FILES ?= $(call design_list,d["files"])
BENCH_TOP ?= $(call design_list,[d["bench"]["top"]])
BENCH_FILES ?= $(call design_list,d["bench"]["files"])

include tools/tools.mk

# A stage is redone when the content of a source that it reads changes, not its date, so
# that a checkout laid anew over an old build folder redoes nothing. Each source gets a
# stamp under build/stamps that is rewritten only when its checksum differs.
STAMPS := build/stamps
content = $(patsubst %,$(STAMPS)/%.sum,$(1))

$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D); sum=$$(sha1sum < $<); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi

FORCE:

# all stamps at once, as after a build whose sources are known to be the ones checked out
stamps: $(call content,$(RTL_FILES) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(wildcard flow/*.tcl scripts/*.py tools/*.tcl) tools/tools.mk)

.PHONY: stamps

.PHONY: all kit synth reference equivalence sim floorplan pdn place_global place

all: synth

# kit views
build/kit/%/kit.tcl: $(call content,scripts/kit_views.py)
	python3 scripts/kit_views.py --variant $* --out build/kit/$*

kit: $(KIT_DIR)/kit.tcl

# synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_NETLIST): $(call content,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk) $(KIT_DIR)/kit.tcl
	@test -n "$(RTL_FILES)" || { echo "synthesis: design.json names no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/$(TOP).cells.txt

synth: $(SYNTH_NETLIST)

# equivalence of a netlist with the RTL (EQ_NETLIST, by default the synthesis
# netlist; scan netlists add EQ_CONSTANTS and EQ_REMOVED_PORTS)
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_CONSTANTS ?=
EQ_REMOVED_PORTS ?=
space := $() $()
EQ_REFERENCE := $(EQ_DIR)/reference$(if $(EQ_REMOVED_PORTS),_without_$(subst $(space),_,$(strip $(EQ_REMOVED_PORTS)))).v

$(EQ_REFERENCE): $(call content,$(RTL_FILES) tools/tools.mk) $(KIT_DIR)/kit.tcl
	@test -n "$(RTL_FILES)" || { echo "equivalence: design.json names no RTL files"; exit 1; }
	mkdir -p $(EQ_DIR)
	$(REFERENCE)

reference: $(EQ_REFERENCE)

equivalence: $(EQ_REFERENCE) $(EQ_NETLIST)
	$(EQUIVALENCE)

# simulation of the testbench named in design.json, with the models of the
# SRAMs and the clock gate
SEED ?= 1
SIM_MODELS := $(wildcard sim/*.sv sim/*.v)

# four-state run in which no control output may be unknown after reset
xcheck: $(RTL_FILES) tb/xcheck_tb.sv
	$(call SIMULATE,xcheck_tb,$(SIM_MODELS) $(RTL_FILES) tb/xcheck_tb.sv,1)

# every test of the bench, each passing on exit 0 with its BENCH PASS line; SIM_PLUSARGS
# goes to every test
SIM_DIR := build/sim
SIM_PLUSARGS ?=
bench_runs := python3 -c 'import json; runs = json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]; assert runs; print("\n".join(runs))'

sim: $(RTL_FILES) $(BENCH_FILES)
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" || { echo "simulation: design.json names no bench"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@mapfile -t runs < <($(bench_runs)); \
	test $${#runs[@]} -gt 0 || { echo "simulation: design.json names no bench tests"; exit 1; }; \
	failed=0; \
	for plusargs in "$${runs[@]}"; do \
	  log=$(SIM_DIR)/$$(sed 's/.*+test=\([a-z_]*\).*/\1/' <<< "$$plusargs").log; \
	  $(call SIMULATE,$(BENCH_TOP),$(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES),$(SEED)) $$plusargs $(SIM_PLUSARGS) \
	    < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log; then \
	    echo "pass $$plusargs: $$(grep -m 1 ' results seen, ' $$log | cut -d ' ' -f 2-)"; \
	  else \
	    echo "FAIL $$plusargs: exit $$status, $$(grep -m 1 '^BENCH' $$log || echo 'no verdict') ($$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "simulation: $$(($${#runs[@]} - failed)) of $${#runs[@]} tests passed"; \
	test $$failed -eq 0

# BANKS_READ given as 7 against the package's 8
sim_faults: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)/faults
	! $(MAKE) --no-print-directory sim SIM_PLUSARGS=+banks_read=7 SIM_DIR=$(SIM_DIR)/faults > $(SIM_DIR)/faults.log 2>&1
	cat $(SIM_DIR)/faults.log
	grep -q '^FAIL +test=workload: exit [1-9][0-9]*, BENCH FAIL workload: ' $(SIM_DIR)/faults.log
	grep -q '^ERROR cycle [0-9]*: BANKS_READ read 8, expected 7' $(SIM_DIR)/faults/workload.log
	@echo "PASS: a BANKS_READ of 7 against the package's 8 fails the bench with a non-zero exit"

.PHONY: sim sim_faults

# every test of the bench at BANKS_READ 6 and 7, each on a copy of the package set to the
# value and on the cases that the model writes for it
BANKS_DIR := build/banks
BANKS_VALUES := 6 7
banks_sources = $(SIM_MODELS) $(BANKS_DIR)/$(1)/sc_pkg.sv $(filter-out rtl/sc_pkg.sv,$(RTL_FILES)) $(BENCH_FILES)

# $(call banks_run,package value,model value,log folder)
banks_run = SIMULATE_BENCH="$(call SIMULATE,$(BENCH_TOP),$(call banks_sources,$(1)),$(SEED))" \
	bash scripts/sim_banks.sh $(2) $(BANKS_DIR)/$(2)/cases $(3)

$(BANKS_DIR)/%/sc_pkg.sv: rtl/sc_pkg.sv
	mkdir -p $(@D)
	echo "// generated by make from rtl/sc_pkg.sv, with BANKS_READ set to $*" > $@
	sed 's/^\( *localparam int BANKS_READ = \)[0-9]*;/\1$*;/' $< >> $@
	grep -q '^ *localparam int BANKS_READ = $*;' $@

$(BANKS_DIR)/%/cases/README.rst: model/cases.py model/station_correlator.py
	mkdir -p $(BANKS_DIR)/$*
	python3 model/cases.py --banks-read $* --output $(@D) > $(BANKS_DIR)/$*/cases.log

BANKS_INPUTS := $(foreach value,$(BANKS_VALUES),$(BANKS_DIR)/$(value)/sc_pkg.sv $(BANKS_DIR)/$(value)/cases/README.rst)

sim_banks: $(BANKS_INPUTS) $(RTL_FILES) $(BENCH_FILES)
	failed=0; \
	$(foreach value,$(BANKS_VALUES),$(call banks_run,$(value),$(value),$(BANKS_DIR)/$(value)/logs) \
	  | tee $(BANKS_DIR)/$(value)/sim_banks.log || failed=1;) \
	exit $$failed

# the package at 7 against the register value and cases of 6
BANKS_FAULT := $(BANKS_DIR)/faults/package_7_cases_6

sim_banks_faults: $(BANKS_DIR)/7/sc_pkg.sv $(BANKS_DIR)/6/cases/README.rst
	mkdir -p $(BANKS_FAULT)
	! $(call banks_run,7,6,$(BANKS_FAULT)) > $(BANKS_FAULT).log
	cat $(BANKS_FAULT).log
	grep -q '^FAIL banks_read 6 +test=workload: .*BANKS_READ read 7, expected 6' $(BANKS_FAULT).log
	grep -q '^FAIL banks_read 6 +test=vectors .*ERROR cycle [0-9]*: case [a-z_]* cycle [0-9]*: result' $(BANKS_FAULT).log
	@echo "PASS: the package at 7 fails against the register value and cases of 6"

.PHONY: sim_banks sim_banks_faults

# scan test from power-up, then out of test mode through both resets, every table loaded
# again and traffic that the scoreboard checks
RELOAD_DIR := build/scan_reload
RELOAD_FILES = $(BENCH_FILES) tests/bench/scan_reload_tb.sv

# $(call reload_run,simulator command,log): passes on exit 0 with the BENCH PASS line
reload_run = $(1) < /dev/null > $(2) 2>&1; status=$$?; \
	grep -E '^(scan test|test mode|results before|reload|FIGURE|scan_reload|ERROR|BENCH)' $(2); \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $(2) || { echo "FAIL: exit $$status ($(2))"; exit 1; }

sim_scan_reload: $(RTL_FILES) $(RELOAD_FILES)
	mkdir -p $(RELOAD_DIR)
	$(call reload_run,$(call SIMULATE,scan_reload_tb,$(SIM_MODELS) $(RTL_FILES) $(RELOAD_FILES),$(SEED)),$(RELOAD_DIR)/rtl.log)

# each table left out of the reload in turn, then the reset as test mode ends
sim_scan_reload_faults: $(RTL_FILES) $(RELOAD_FILES)
	SIMULATE_RELOAD="$(call SIMULATE,scan_reload_tb,$(SIM_MODELS) $(RTL_FILES) $(RELOAD_FILES),$(SEED))" \
	  bash tests/scan_reload_bad.sh

.PHONY: sim_scan_reload sim_scan_reload_faults

# the AXI reset against a transfer in its ready cycle and against a standing response
ENTRY_DIR := build/axi_reset_entry
ENTRY_BENCH := tb/axi_reset_entry_tb.sv

sim_axi_reset_entry: $(RTL_FILES) $(ENTRY_BENCH)
	mkdir -p $(SIM_DIR)
	$(call SIMULATE,axi_reset_entry_tb,$(SIM_MODELS) $(RTL_FILES) $(ENTRY_BENCH),1) < /dev/null > $(SIM_DIR)/axi_reset_entry.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|[0-9]+ checks|BENCH)' $(SIM_DIR)/axi_reset_entry.log; \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $(SIM_DIR)/axi_reset_entry.log || { echo "FAIL: exit $$status ($(SIM_DIR)/axi_reset_entry.log)"; exit 1; }

# the same bench on the synchronizer that passes the reset's entry through both stages
sim_axi_reset_entry_faults: $(RTL_FILES) $(ENTRY_BENCH)
	SIMULATE_ENTRY="$(call SIMULATE,axi_reset_entry_tb,$(SIM_MODELS) $(ENTRY_BENCH),1)" ENTRY_RTL="$(RTL_FILES)" \
	  bash tests/axi_reset_entry_bad.sh

.PHONY: sim_axi_reset_entry sim_axi_reset_entry_faults

# layout stages, each a script in flow/
export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_RESULTS := $(LAYOUT_DIR)
export FLOW_KIT := $(KIT_DIR)

# The layout stages are rules only for the layout that this flow builds. The ECO's own
# checks and views run in a sub-make on the ECO's layout, whose files are then plain
# sources, so that views older than their layout are written again.
LAYOUT_RULES ?= 1
ifeq ($(LAYOUT_RULES),1)

$(LAYOUT_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(call content,$(FUNC_SDC) flow/settings.tcl $(FLOW_HOOKS) flow/floorplan.tcl)
	mkdir -p $(LAYOUT_DIR)
	$(call LAYOUT,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb $(call content,flow/pdn.tcl)
	$(call LAYOUT,flow/pdn.tcl,$(LAYOUT_DIR)/2_pdn.log)

$(LAYOUT_DIR)/3_scan_swap.odb: $(LAYOUT_DIR)/2_pdn.odb $(call content,flow/scan_swap.tcl)
	$(call LAYOUT,flow/scan_swap.tcl,$(LAYOUT_DIR)/3_scan_swap.log)

$(LAYOUT_DIR)/4_place_global.odb: $(LAYOUT_DIR)/3_scan_swap.odb $(call content,flow/place_global.tcl)
	$(call LAYOUT,flow/place_global.tcl,$(LAYOUT_DIR)/4_place_global.log)

$(LAYOUT_DIR)/5_scan_stitch.odb: $(LAYOUT_DIR)/4_place_global.odb $(call content,flow/scan_stitch.tcl)
	$(call LAYOUT,flow/scan_stitch.tcl,$(LAYOUT_DIR)/5_scan_stitch.log)

$(LAYOUT_DIR)/6_place_detail.odb: $(LAYOUT_DIR)/5_scan_stitch.odb $(call content,flow/place_detail.tcl)
	$(call LAYOUT,flow/place_detail.tcl,$(LAYOUT_DIR)/6_place_detail.log)

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place_global: $(LAYOUT_DIR)/5_scan_stitch.odb
place: $(LAYOUT_DIR)/6_place_detail.odb

$(LAYOUT_DIR)/7_cts.odb: $(LAYOUT_DIR)/6_place_detail.odb $(call content,flow/cts.tcl $(SHIFT_SDC) $(CAPTURE_SDC))
	$(call LAYOUT,flow/cts.tcl,$(LAYOUT_DIR)/7_cts.log)

$(LAYOUT_DIR)/8_route_global.odb: $(LAYOUT_DIR)/7_cts.odb $(call content,flow/route_global.tcl)
	$(call LAYOUT,flow/route_global.tcl,$(LAYOUT_DIR)/8_route_global.log)

$(LAYOUT_DIR)/9_route_detail.odb: $(LAYOUT_DIR)/8_route_global.odb $(call content,flow/route_detail.tcl)
	$(call LAYOUT,flow/route_detail.tcl,$(LAYOUT_DIR)/9_route_detail.log)

$(LAYOUT_DIR)/10_final.odb $(LAYOUT_DIR)/10_final.def $(LAYOUT_DIR)/10_final.v &: $(LAYOUT_DIR)/9_route_detail.odb $(call content,flow/finish.tcl)
	$(call LAYOUT,flow/finish.tcl,$(LAYOUT_DIR)/10_final.log)

# last violations mended on the routed database
$(LAYOUT_DIR)/11_eco.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/10_final.odb $(call content,flow/eco.tcl flow/hold.tcl flow/eco_steps.tcl flow/extract.tcl)
	$(call LAYOUT,flow/eco.tcl,$(LAYOUT_DIR)/11_eco.log)
	FLOW_HOLD_CORNER=SS FLOW_HOLD_NAME=11_eco_hold_ss $(call LAYOUT,flow/hold.tcl,$(LAYOUT_DIR)/11_hold_ss.log)
	FLOW_HOLD_INPUT=$(LAYOUT_DIR)/11_eco_hold_ss.odb $(call LAYOUT,flow/hold.tcl,$(LAYOUT_DIR)/11_hold.log)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def $(call content,scripts/merge_gds.py)
	python3 scripts/merge_gds.py --kit $(KIT_DIR) --def $(LAYOUT_DIR)/final.def --out $@ 2>&1 | tee $(LAYOUT_DIR)/final_gds.log

endif

# hand-off views: GDS, abstract LEF, netlist, one timing model a mode and corner (each
# written in a session of its own), SPEF and the constraints of every mode
VIEWS_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift capture
view_sdc = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(if $(filter capture,$(1)),$(CAPTURE_SDC),$(FUNC_SDC)))
# the functional models keep the names that they had before the test modes had models
view_lib = $(VIEWS_DIR)/$(TOP)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(mode),$(corner))))
VIEW_SDCS := $(patsubst %,$(VIEWS_DIR)/$(TOP)_%.sdc,$(VIEW_MODES))
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
	$(VIEW_LIBS) $(VIEWS_DIR)/$(TOP).spef $(VIEW_SDCS) \
	$(VIEWS_DIR)/$(TOP)_scan_chains.txt $(VIEWS_DIR)/$(TOP)_pins.csv

$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(LAYOUT_DIR)/final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef: $(LAYOUT_DIR)/11_eco.odb $(call content,flow/views.tcl)
	mkdir -p $(VIEWS_DIR)
	VIEW_STEP=lef $(call LAYOUT,flow/views.tcl,$(VIEWS_DIR)/lef.log)

# $(call view_lib_rule,mode,corner)
define view_lib_rule
$(call view_lib,$(1),$(2)): $(LAYOUT_DIR)/11_eco.odb $(call content,flow/views.tcl $(call view_sdc,$(1)))
	mkdir -p $(VIEWS_DIR)
	VIEW_STEP=lib VIEW_MODE=$(1) VIEW_CORNER=$(2) $(call LAYOUT,flow/views.tcl,$(VIEWS_DIR)/lib_$(1)_$(2).log)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_lib_rule,$(mode),$(corner)))))

$(VIEWS_DIR)/$(TOP).spef $(VIEW_SDCS) &: $(LAYOUT_DIR)/11_eco.odb \
		$(call content,flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC))
	mkdir -p $(VIEWS_DIR)
	VIEW_STEP=spef_sdc $(call LAYOUT,flow/views.tcl,$(VIEWS_DIR)/spef_sdc.log)

# scan chains traced from the routed netlist and compared with the chain summary
$(VIEWS_DIR)/$(TOP)_scan_chains.txt: $(LAYOUT_DIR)/final.v $(KIT_DIR)/kit.tcl $(call content,scripts/scan_chains.py scripts/netlist.py)
	mkdir -p $(VIEWS_DIR)
	python3 scripts/scan_chains.py --netlist $< --lef $(KIT_DIR)/lef/*.lef --top $(TOP) --summary $(CHAIN_FILE) --out $@

$(VIEWS_DIR)/$(TOP)_pins.csv: $(LAYOUT_DIR)/final.def $(call content,scripts/pin_map.py)
	mkdir -p $(VIEWS_DIR)
	python3 scripts/pin_map.py --def $< --out $@

views: $(VIEW_FILES)

# generated parts of the integration notes, from the frozen layout's views and the sign-off record
DOC_LAYOUT_RUN := R22
DOC_RECORD_RUNS := $(TOP)=frozen:S52 $(TOP)_eco=kit-update:S53 $(TOP)_sector_enable=sector-enable:S54

integration_doc:
	$(call need_layout,$(addprefix $(VIEWS_DIR)/$(TOP),_pins.csv _scan_chains.txt .lef _TT.lib))
	python3 scripts/integration_doc.py --doc doc/integration.rst --pins $(VIEWS_DIR)/$(TOP)_pins.csv \
	  --chains $(VIEWS_DIR)/$(TOP)_scan_chains.txt --lef $(VIEWS_DIR)/$(TOP).lef --liberty $(VIEWS_DIR)/$(TOP)_TT.lib \
	  --record runs/signoff.csv --runs $(DOC_RECORD_RUNS) --top $(TOP) --layout-run $(DOC_LAYOUT_RUN)

cts: $(LAYOUT_DIR)/7_cts.odb
route_global: $(LAYOUT_DIR)/8_route_global.odb
route_detail: $(LAYOUT_DIR)/9_route_detail.odb
finish: $(LAYOUT_DIR)/10_final.odb
eco: $(LAYOUT_DIR)/final.def
gds: $(LAYOUT_DIR)/final.gds

.PHONY: cts route_global route_detail finish eco gds views integration_doc

# open layout tool for checks and pictures
OPEN_LAYOUT := openroad -exit -no_init

# checks of the placed design against the floorplan and scan targets
CHECK_DEF ?= $(LAYOUT_DIR)/6_place_detail.def

check_floorplan: $(LAYOUT_DIR)/6_place_detail.odb
	CHECK_DEF=$(CHECK_DEF) $(OPEN_LAYOUT) scripts/check_floorplan.tcl

check_floorplan_faults: $(LAYOUT_DIR)/6_place_detail.odb
	bash tests/check_floorplan_bad.sh

place_global_faults: $(LAYOUT_DIR)/3_scan_swap.odb
	LAYOUT_RUN="$(LAYOUT_RUN)" bash tests/place_global_bad.sh

# layout picture for the README
picture: $(LAYOUT_DIR)/6_place_detail.odb
	LAYOUT_PICTURE=$(LAYOUT_DIR)/layout.png QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT) scripts/layout_picture.tcl

# routed design before fill, with the clock trees' wires
picture_routed: $(LAYOUT_DIR)/9_route_detail.odb
	LAYOUT_PICTURE=$(LAYOUT_DIR)/layout_routed.png LAYOUT_PICTURE_DEF=$(LAYOUT_DIR)/9_route_detail.def \
	  LAYOUT_PICTURE_NETS=clock QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT) scripts/layout_picture.tcl

# equivalence of the placed netlist, with scan
equivalence_placed: $(LAYOUT_DIR)/6_place_detail.odb
	$(MAKE) equivalence EQ_NETLIST=$(LAYOUT_DIR)/6_place_detail.v EQ_CONSTANTS="{scan_enable: 0}" EQ_REMOVED_PORTS=scan_out

# sign-off: function checks on the sources, and the early checks on the placed design
SIGNOFF_CONFIG := signoff/$(TOP).toml

signoff_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the same on the sector-enable design, whose sources make lays from the patches; its
# configuration names the update kit's extraction rules, so those views are made first
signoff_function_sector_enable: build/kit/update/kit.tcl
	$(MAKE) --no-print-directory sector_enable_sources
	signoff run signoff/$(TOP)_sector_enable.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_sector_enable

signoff_early: $(LAYOUT_DIR)/6_place_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/6_place_detail.def --out build/signoff/early

model_test:
	python3 -m pytest -q -p no:cacheprovider model

# the checks of continuous integration, in order
CI_STEPS := model_test xcheck sim sim_faults sim_axi_reset_entry sim_axi_reset_entry_faults sim_scan_reload sim_scan_reload_faults sim_banks sim_banks_faults signoff_function \
	model_test_sector_enable sim_sector_enable sim_axi_reset_entry_sector_enable signoff_function_sector_enable place_global place equivalence_placed scan_reload_placed signoff_early check_floorplan check_floorplan_faults check_scan_enable_placed place_global_faults

ci:
	bash scripts/run_steps.sh $(CI_STEPS)

.PHONY: xcheck check_floorplan check_floorplan_faults place_global_faults picture picture_routed equivalence_placed signoff_function signoff_function_sector_enable signoff_early model_test ci

# own checks of the routed design, beside sign-off
# Like sign-off they judge what is built and build nothing, so a missing layout fails them.
OWN_CHECKS_DIR := build/own_checks
CELL_MODELS_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# the chain summary as the clock-tree stage writes it again after the re-order
CHAIN_FILE := $(LAYOUT_DIR)/7_scan_chains.txt
CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func shift capture
need_layout = @for file in $(1); do test -f $$file || { echo "FAIL: no $$file"; exit 1; }; done

# slew, insertion delay and axi_clk balance of the clock trees, one run a corner and mode
check_clock_tree:
	$(call need_layout,$(LAYOUT_DIR)/11_eco.odb)
	mkdir -p $(OWN_CHECKS_DIR)/clock_tree
	failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    log=$(OWN_CHECKS_DIR)/clock_tree/$${corner}_$${mode}.log; \
	    CHECK_CORNER=$$corner CHECK_MODE=$$mode $(LAYOUT_RUN) scripts/check_clock_tree.tcl > $$log 2>&1 \
	      || { echo "clock tree check $$corner $$mode: exit $$?"; failed=1; }; \
	    grep -E '^(tree|slew|insertion|crossing|PASS|FAIL)' $$log || failed=1; \
	  done; \
	done; \
	exit $$failed

check_clock_tree_faults:
	$(call need_layout,$(LAYOUT_DIR)/11_eco.odb)
	LAYOUT_RUN="$(LAYOUT_RUN)" bash tests/check_clock_tree_bad.sh

# scan_enable's loads timed for setup and hold in the shift mode, at the slow and the fast corner
SCAN_ENABLE_CORNERS := SS FF
check_scan_enable:
	$(call need_layout,$(LAYOUT_DIR)/11_eco.odb)
	mkdir -p $(OWN_CHECKS_DIR)/scan_enable
	failed=0; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	  log=$(OWN_CHECKS_DIR)/scan_enable/$$corner.log; \
	  CHECK_CORNER=$$corner $(LAYOUT_RUN) scripts/check_scan_enable.tcl > $$log 2>&1 \
	    || { echo "scan_enable check $$corner: exit $$?"; failed=1; }; \
	  grep -E '^(timing|loads|timed|ends|slack|time|PASS|FAIL)' $$log || failed=1; \
	done; \
	exit $$failed

# mean clock arrival of the receive, output and other registers of each clock against the
# mean of all its registers, at SS and FF (information, no limit)
port_register_groups:
	$(call need_layout,$(LAYOUT_DIR)/11_eco.odb)
	mkdir -p $(OWN_CHECKS_DIR)/port_register_groups
	for corner in SS FF; do \
	  log=$(OWN_CHECKS_DIR)/port_register_groups/$$corner.log; \
	  CHECK_CORNER=$$corner CHECK_CHAINS=$(CHAIN_FILE) $(LAYOUT_RUN) scripts/port_register_groups.tcl > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	  grep '^group' $$log || exit 1; \
	done

# the same on the placed design with ideal clocks, in continuous integration
check_scan_enable_placed: $(LAYOUT_DIR)/6_place_detail.odb
	mkdir -p $(OWN_CHECKS_DIR)/scan_enable
	CHECK_DB=$(LAYOUT_DIR)/6_place_detail.odb CHECK_PARASITICS=placement CHECK_CORNER=SS \
	  $(LAYOUT_RUN) scripts/check_scan_enable.tcl > $(OWN_CHECKS_DIR)/scan_enable/placed.log 2>&1; \
	status=$$?; \
	grep -E '^(timing|loads|timed|ends|slack|time|PASS|FAIL)' $(OWN_CHECKS_DIR)/scan_enable/placed.log; \
	test $$status -eq 0 && grep -q '^PASS' $(OWN_CHECKS_DIR)/scan_enable/placed.log

check_scan_enable_faults:
	$(call need_layout,$(LAYOUT_DIR)/11_eco.odb $(LAYOUT_DIR)/6_place_detail.odb)
	LAYOUT_RUN="$(LAYOUT_RUN)" WORK_DIR=$(OWN_CHECKS_DIR)/scan_enable_bad bash tests/check_scan_enable_bad.sh

# SLVT share of the routed netlist
check_slvt:
	$(call need_layout,$(LAYOUT_DIR)/final.v)
	python3 scripts/check_slvt.py $(LAYOUT_DIR)/final.v

check_slvt_faults:
	$(call need_layout,$(LAYOUT_DIR)/final.v)
	bash tests/check_slvt_bad.sh

# scan shift through every chain of the routed netlist
# The platform's cell models are RVT only, so run-time copies are renamed to the LVT and
# SLVT cells. The SLVT copy also renames the shared primitives and their guards, which
# would otherwise be skipped as already defined.
SCAN_DIR := $(OWN_CHECKS_DIR)/scan
SCAN_CELLS := $(SCAN_DIR)/cells_lvt.v $(SCAN_DIR)/cells_slvt.v
SCAN_FILES = $(SCAN_CELLS) $(wildcard sim/fakeram7_*.sv) $(LAYOUT_DIR)/final.v tb/scan_shift_tb.sv

$(SCAN_DIR)/cells_lvt.v:
	mkdir -p $(SCAN_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS_DIR)/asap7sc7p5t_*.v $(CELL_MODELS_DIR)/empty.v > $@

$(SCAN_DIR)/cells_slvt.v:
	mkdir -p $(SCAN_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g; s/altos_/slvt_altos_/g' $(CELL_MODELS_DIR)/asap7sc7p5t_*.v $(CELL_MODELS_DIR)/empty.v > $@

scan_shift: $(SCAN_CELLS)
	$(call need_layout,$(LAYOUT_DIR)/final.v $(CHAIN_FILE))
	$(call SIMULATE_NETLIST,scan_shift_tb,$(SCAN_FILES) +chains=$(CHAIN_FILE),1) 2>&1 | tee $(SCAN_DIR)/scan_shift.log

# the table reload bench on a netlist with scan chains, whose shifts fill every flip-flop with
# scan data: the routed netlist, and in continuous integration the placed one
# $(call reload_netlist,netlist,log)
reload_netlist = $(call reload_run,$(call SIMULATE_NETLIST,scan_reload_tb,$(SCAN_CELLS) $(wildcard sim/fakeram7_*.sv) \
	$(1) $(RELOAD_FILES),$(SEED)),$(2))

scan_reload_netlist: $(SCAN_CELLS)
	$(call need_layout,$(LAYOUT_DIR)/final.v)
	mkdir -p $(OWN_CHECKS_DIR)/scan_reload
	$(call reload_netlist,$(LAYOUT_DIR)/final.v,$(OWN_CHECKS_DIR)/scan_reload/routed.log)

scan_reload_placed: $(SCAN_CELLS)
	$(call need_layout,$(LAYOUT_DIR)/6_place_detail.v)
	mkdir -p $(OWN_CHECKS_DIR)/scan_reload
	$(call reload_netlist,$(LAYOUT_DIR)/6_place_detail.v,$(OWN_CHECKS_DIR)/scan_reload/placed.log)

scan_shift_faults: $(SCAN_CELLS)
	$(call need_layout,$(LAYOUT_DIR)/final.v $(CHAIN_FILE))
	SIMULATE_SCAN="$(call SIMULATE_NETLIST,scan_shift_tb,$(SCAN_FILES),1)" bash tests/scan_shift_bad.sh

# full sign-off, then the own checks and the floorplan check; every step runs, and any failure fails
# SIGNOFF_ARGS passes --record or --release to both whole sign-offs
SIGNOFF_ARGS ?=

signoff_full:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

# the floorplan check on the placement as it stands, which is never rebuilt for sign-off
check_floorplan_built:
	$(call need_layout,$(LAYOUT_DIR)/6_place_detail.odb $(CHECK_DEF))
	$(MAKE) --no-print-directory -o $(LAYOUT_DIR)/6_place_detail.odb check_floorplan

# cell and macro area of the placed and the routed layout
AREA_STAGES := 6_place_detail 11_eco
area:
	$(call need_layout,$(patsubst %,$(LAYOUT_DIR)/%.odb,$(AREA_STAGES)))
	mkdir -p $(OWN_CHECKS_DIR)
	for stage in $(AREA_STAGES); do \
	  AREA_DB=$(LAYOUT_DIR)/$$stage.odb $(LAYOUT_RUN) scripts/area_report.tcl > $(OWN_CHECKS_DIR)/area_$$stage.log 2>&1 || exit 1; \
	  sed -n '/^area of/,$$p' $(OWN_CHECKS_DIR)/area_$$stage.log; \
	done

# the hand-off views read back as the integrating level reads them
# The GDS is opened through KLayout's Python module, which PYTHON_EXE has.
CHECK_PYTHON := $(or $(PYTHON_EXE),python3)

check_views:
	$(CHECK_PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --def $(LAYOUT_DIR)/final.def --kit $(KIT_DIR) \
	  --top $(TOP) --work $(OWN_CHECKS_DIR)/views --jobs $(THREADS)

check_views_faults:
	LAYOUT_DIR=$(LAYOUT_DIR) KIT_DIR=$(KIT_DIR) CHECK_PYTHON=$(CHECK_PYTHON) CHECK_JOBS=$(THREADS) WORK_DIR=$(OWN_CHECKS_DIR)/views_bad \
	  bash tests/check_views_bad.sh

# hold buffers by the class of their endpoints, with each class's hold timing, at FF and SS
# in every mode
HOLD_CORNERS := FF SS
hold_report:
	$(call need_layout,$(LAYOUT_DIR)/11_eco.odb $(LAYOUT_DIR)/11_eco.spef)
	mkdir -p $(OWN_CHECKS_DIR)/hold
	for corner in $(HOLD_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    log=$(OWN_CHECKS_DIR)/hold/$${corner}_$${mode}.log; \
	    HOLD_DB=$(LAYOUT_DIR)/11_eco.odb HOLD_SPEF=$(LAYOUT_DIR)/11_eco.spef HOLD_CORNER=$$corner HOLD_MODE=$$mode \
	      $(LAYOUT_RUN) scripts/hold_classes.tcl > $$log 2>&1 || exit 1; \
	    sed -n '/^hold buffers of/,/^mean clock arrival/p' $$log; \
	  done; \
	done

# the hold report refuses parasitics that are not of the layout: here the final SPEF with one
# cell-driven net's parasitics left out, as a SPEF of an earlier state leaves out new nets
hold_report_faults:
	$(call need_layout,$(LAYOUT_DIR)/11_eco.odb $(LAYOUT_DIR)/11_eco.spef)
	mkdir -p $(OWN_CHECKS_DIR)/hold_bad
	python3 scripts/spef_drop_net.py $(LAYOUT_DIR)/11_eco.spef $(OWN_CHECKS_DIR)/hold_bad/dropped.spef
	! HOLD_DB=$(LAYOUT_DIR)/11_eco.odb HOLD_SPEF=$(OWN_CHECKS_DIR)/hold_bad/dropped.spef HOLD_CORNER=FF HOLD_MODE=func \
	  $(LAYOUT_RUN) scripts/hold_classes.tcl > $(OWN_CHECKS_DIR)/hold_bad/func.log 2>&1
	grep -h 'is not of this layout' $(OWN_CHECKS_DIR)/hold_bad/func.log
	@echo "PASS: the hold report refuses a SPEF with one net's parasitics left out"

# the flow's hold slack against sign-off's on each mode's worst 100 hold ends at FF, on the
# parasitics of the flow's last hold repair (the last whole sign-off's tables)
SIGNOFF_TIMING := build/signoff/$(TOP)/timing
SLACK_SPEF ?= $(LAYOUT_DIR)/11_eco.spef
flow_slacks:
	$(call need_layout,$(LAYOUT_DIR)/11_eco.odb $(foreach mode,$(CLOCK_MODES),$(SIGNOFF_TIMING)/$(mode)/FF/sta.tsv))
	mkdir -p $(OWN_CHECKS_DIR)/flow_slacks
	failed=0; \
	for mode in $(CLOCK_MODES); do \
	  log=$(OWN_CHECKS_DIR)/flow_slacks/$$mode.log; \
	  SLACK_MODE=$$mode SLACK_SIGNOFF=$(SIGNOFF_TIMING)/$$mode/FF/sta.tsv SLACK_SPEF=$(SLACK_SPEF) \
	    $(LAYOUT_RUN) scripts/flow_slacks.tcl > $$log 2>&1; \
	  grep -h '^\(PASS\|FAIL\) flow_slacks' $$log || { echo "FAIL flow_slacks $$mode: no verdict ($$log)"; failed=1; }; \
	  grep -q '^PASS flow_slacks' $$log || failed=1; \
	done; \
	exit $$failed

# the router's own extraction reads these ends several ps apart from sign-off, so the check
# must fail on it
flow_slacks_faults:
	! $(MAKE) --no-print-directory flow_slacks SLACK_SPEF=router OWN_CHECKS_DIR=$(OWN_CHECKS_DIR)/flow_slacks_bad \
	  > $(OWN_CHECKS_DIR)/flow_slacks_bad.log 2>&1
	cat $(OWN_CHECKS_DIR)/flow_slacks_bad.log
	grep -q '^FAIL flow_slacks [a-z]* FF: [1-9]' $(OWN_CHECKS_DIR)/flow_slacks_bad.log
	@echo "PASS: the flow's hold figure on the router's own extraction fails the comparison with sign-off"

.PHONY: hold_report hold_report_faults flow_slacks flow_slacks_faults

# kit-update ECO on the frozen routed database, timed without the claim-loop margin that
# the frozen design keeps for it
UPDATE_KIT := build/kit/update
UPDATE_DIR := build/pnr_update
UPDATE_ENV := CLAIM_LOOP_MARGIN=0 FLOW_KIT=$(UPDATE_KIT) FLOW_RESULTS=$(UPDATE_DIR)

# Like the layout stages, these are rules only where the frozen layout is LAYOUT_DIR. In the
# sub-make on the ECO's layout they would make the ECO's database its own start.
ifeq ($(LAYOUT_RULES),1)

$(UPDATE_DIR)/10_kit_update.odb: $(LAYOUT_DIR)/11_eco.odb $(UPDATE_KIT)/kit.tcl $(call content,eco/kit_update.tcl flow/eco_steps.tcl)
	mkdir -p $(UPDATE_DIR)
	$(UPDATE_ENV) FLOW_ECO_START=$(LAYOUT_DIR)/11_eco.odb $(call LAYOUT,eco/kit_update.tcl,$(UPDATE_DIR)/10_kit_update.log)

$(UPDATE_DIR)/11_eco.odb $(UPDATE_DIR)/final.def $(UPDATE_DIR)/final.v &: $(UPDATE_DIR)/10_kit_update.odb $(call content,flow/eco.tcl flow/hold.tcl flow/eco_steps.tcl flow/extract.tcl)
	$(UPDATE_ENV) FLOW_ECO_CLOCK_TREE_HELD=1 FLOW_ECO_INPUT=$(UPDATE_DIR)/10_kit_update.odb $(call LAYOUT,flow/eco.tcl,$(UPDATE_DIR)/11_eco.log)
	$(UPDATE_ENV) FLOW_HOLD_CORNER=SS FLOW_HOLD_NAME=11_eco_hold_ss $(call LAYOUT,flow/hold.tcl,$(UPDATE_DIR)/11_hold_ss.log)
	$(UPDATE_ENV) FLOW_HOLD_INPUT=$(UPDATE_DIR)/11_eco_hold_ss.odb $(call LAYOUT,flow/hold.tcl,$(UPDATE_DIR)/11_hold.log)

$(UPDATE_DIR)/final.gds: $(UPDATE_DIR)/final.def $(call content,scripts/merge_gds.py)
	python3 scripts/merge_gds.py --kit $(UPDATE_KIT) --def $(UPDATE_DIR)/final.def --out $@ 2>&1 | tee $(UPDATE_DIR)/final_gds.log

endif

kit_update: $(UPDATE_DIR)/final.gds

# the own checks and views again on the ECO's layout
ECO_OVERRIDES := LAYOUT_DIR=$(UPDATE_DIR) KIT_VARIANT=update CHAIN_FILE=$(CHAIN_FILE) \
	OWN_CHECKS_DIR=$(OWN_CHECKS_DIR)/update CLAIM_LOOP_MARGIN=0 LAYOUT_RULES=0

eco_views: $(UPDATE_DIR)/final.gds
	$(MAKE) --no-print-directory views $(ECO_OVERRIDES)

eco_check_clock_tree eco_check_scan_enable eco_port_register_groups eco_check_slvt eco_scan_shift eco_scan_reload_netlist eco_check_views eco_hold_report: eco_%:
	$(MAKE) --no-print-directory $* $(ECO_OVERRIDES)

check_kit_update:
	$(call need_layout,$(LAYOUT_DIR)/final.def $(UPDATE_DIR)/final.def)
	python3 scripts/check_kit_update.py --start $(LAYOUT_DIR)/final.def --eco $(UPDATE_DIR)/final.def \
	  --macros fakeram7_64x256 fakeram7_256x32

check_kit_update_faults:
	START_LAYOUT=$(LAYOUT_DIR) ECO_LAYOUT=$(UPDATE_DIR) bash tests/check_kit_update_bad.sh

ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml

signoff_eco:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

.PHONY: kit_update eco_views eco_check_clock_tree eco_check_scan_enable eco_check_slvt eco_scan_shift eco_scan_reload_netlist eco_check_views eco_hold_report check_kit_update check_kit_update_faults signoff_eco

# rebuilds what is out of date from the sources to GDS first, the ECO included
SIGNOFF_STEPS := signoff_full check_clock_tree check_scan_enable check_scan_enable_faults check_slvt scan_shift scan_reload_netlist check_floorplan_built area hold_report hold_report_faults check_views \
	signoff_eco eco_check_clock_tree eco_check_scan_enable eco_check_slvt eco_scan_shift eco_scan_reload_netlist eco_check_views check_kit_update

signoff: $(LAYOUT_DIR)/final.gds $(VIEW_FILES) $(UPDATE_DIR)/final.gds eco_views
	bash scripts/run_steps.sh $(SIGNOFF_STEPS)

.PHONY: port_register_groups check_scan_enable check_scan_enable_placed check_scan_enable_faults check_clock_tree check_clock_tree_faults check_slvt check_slvt_faults scan_shift scan_shift_faults scan_reload_netlist scan_reload_placed signoff_full check_floorplan_built area check_views check_views_faults signoff

# the sector-enable ECO on the kit-update ECO's layout
include eco/sector_enable.mk
