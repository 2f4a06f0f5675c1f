# Tool commands

# Synthesis
define synthesize
env TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL="$(DESIGN_FILES)" SYNTH_LIBERTY="$(LIBERTY)" \
  SYNTH_SDC="$(FUNC_SDC) $(SYNTH_MARGIN_SDC)" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_RESETS="$(SYNTH_RESETS)" \
  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BY_MODULE=$(SYNTH_BY_MODULE) \
  SYNTH_CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS) SYNTH_CLOCK_GATE_CELL=$(SYNTH_CLOCK_GATE_CELL) \
  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
endef

# Simulator
SIMULATE = poppy sim --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) --seed 1

# Simulator for the project's own checks, as $(call check_simulate,TOP)
# Registers and memories start at X. Netlists add CHECK_NETLIST_OPTIONS, which
# run the kit's cell models without their timing blocks.
check_simulate = poppy sim --top $(1) --timescale $(BENCH_TIMESCALE) --seed 1
CHECK_NETLIST_OPTIONS = -nospecify

# Simulator for the long runs, as $(call long_simulate,TOP)
# Left alone it starts a thread for every core. Three simulating and building
# threads and the main one keep a run within four.
long_simulate = $(call check_simulate,$(1)) --threads 3 --build-threads 3

# Place and route
ROUTER = laypnr -no_init -no_splash -exit

# Settings of the router's timer for the timing views, sourced before extraction
TIMING_VIEW_HOOK := tools/timing_view.tcl

# Equivalence
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. Where the reference
# holds an x (a read past the end of a vector, say), the netlist may take any
# value there, so the job turns golden_x to dont_care.
define prove_equivalence
@rm -rf $(EQUIV_WORK) && mkdir -p $(EQUIV_WORK)/in
gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
  --findings $(EQUIV_WORK)/in/ref.findings -o $(EQUIV_WORK)/in/ref.v $(DESIGN_FILES) > $(EQUIV_WORK)/ref.log 2>&1
@python3 scripts/drop_output.py $(EQUIV_NETLIST) $(SCAN_OUTPUTS) > $(EQUIV_WORK)/in/net.v
@if [ -d $(SYNTH_DIR)/hints ]; then cp -r $(SYNTH_DIR)/hints $(EQUIV_WORK)/in/stages; else cp -r $(SYNTH_DIR)/stages $(EQUIV_WORK)/in/stages; fi
@libs=$$(for lib in $(EQUIV_LIBERTY); do printf "'%s', " "$$(readlink -f $$lib)"; done); \
  clocks=$$(for clock in $(CLOCKS); do printf "'%s', " $$clock; done); \
  constants=$$(for port in $(SCAN_ENABLES); do printf "%s: 0, " $$port; done); \
  golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_WORK)/in/ref.findings && golden_x=dont_care; \
  sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$${libs%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
    -e "s|@CONSTANTS@|$${constants%, }|" -e "s|@GOLDEN_X@|$$golden_x|" tools/equiv.yaml > $(EQUIV_WORK)/job.yaml; \
  sed -n 's/^# the job needs \([a-z_]*\): \(.*\)$$/\1: \2/p' $(EQUIV_WORK)/in/stages/hints.lec >> $(EQUIV_WORK)/job.yaml
cd $$(readlink -f $(EQUIV_WORK)); status=0; eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
  grep -h 'Verdict' eqcheck.log || tail -5 eqcheck.log; \
  test $$status -eq 0 || { echo "equiv: the checker ended with exit $$status, see $(EQUIV_WORK)/eqcheck.log"; exit 1; }
endef

# Map a small module onto the spare cell types alone, as
# $(call map_spares,TOP,VERILOG,NETLIST,TYPES): every other cell of the slow
# LVT libraries is left out.
define map_spares
gatesyn --top $(1) $(addprefix --lib ,$(CELL_LIBERTY)) \
  $$(grep -h '^ *cell *(' $(CELL_LIBERTY) | sed 's/.*( *"\{0,1\}\([A-Za-z0-9_]*\).*/\1/' | sort -u | \
    grep -vxF $(addprefix -e ,$(4)) | sed 's/^/--dont-use /') \
  -o $(3) $(2) > $(3).log 2>&1 || { tail -n 5 $(3).log; exit 1; }
@grep -h 'FLOW-040' $(3).log || true
endef
