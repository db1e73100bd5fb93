# synthesis
SYNTHESIZE = DESIGN_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) KIT_DIR=$(KIT_DIR) THREADS=$(SYNTH_THREADS) \
	SDC_FILE=$(FUNC_SDC) RTL_FILES="$(RTL_FILES)" gatesyn tools/synth.tcl

# equivalence
EQ_LIBERTY = $(wildcard $(KIT_DIR)/lib/asap7sc7p5t_*_LVT_SS_*.lib $(KIT_DIR)/lib/asap7sc7p5t_*_SLVT_SS_*.lib) \
	$(wildcard $(KIT_DIR)/lib/fakeram7_*.lib)
REFERENCE = gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBERTY)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
	--findings $(EQ_REFERENCE).findings -o $(EQ_REFERENCE) $(RTL_FILES)
EQUIVALENCE = THREADS=$(THREADS) tools/eqcheck/prove.sh $(EQ_DIR) $(TOP) $(EQ_REFERENCE) $(EQ_NETLIST) \
	"$(EQ_HINTS)" "$(EQ_CONSTANTS)" "$(EQ_REMOVED_PORTS)" $(EQ_LIBERTY)

# register-by-register comparison of two netlists: $(EQ_POINTS) DIR TOP NETLIST START BOXES CONSTANTS REMOVED LIBERTY...
EQ_POINTS = THREADS=$(THREADS) tools/eqcheck/points.sh
EQ_POINTS_SOURCES := tools/eqcheck/points.sh tools/eqcheck/common.sh

# one CNF file solved with a proof: $(SAT_SOLVE) CNF PROOF, exit 10 with a solution, 20 without
SAT_SOLVE = tools/eqcheck/sat.sh
SAT_SOLVE_SOURCES := tools/eqcheck/sat.sh

# layout: $(call LAYOUT,script,log)
# the layout scripts reach the router's own commands through these procs
export FLOW_HOOKS := tools/layout_hooks.tcl
LAYOUT = laypnr -exit -no_init -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1)

# simulation: $(call SIMULATE,top,files,seed)
SIMULATE = poppy sim --top $(1) --seed $(3) $(2)

# layout checks: tests/place_global_bad.sh takes the command line without the script
LAYOUT_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS)

# gate-level simulation with the cells' specify blocks off: $(call SIMULATE_NETLIST,top,files,seed)
SIMULATE_NETLIST = poppy sim --top $(1) --seed $(3) -nospecify $(2)
