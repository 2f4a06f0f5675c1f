# Tool commands for the grade's remap engine

# Equivalence checker on the two remap engines, as $(engine_equivalence)
# The golden is a reference of the released engine, the candidate the grade's
# engine as generic gates in $(ENGINE_EQUIV_WORK)/in/grade.v. Registers are
# free and the outputs are judged after ENGINE_DEPTH ticks, because the grade
# moves logic across them. The checker runs in the real folder with its
# inputs one level below. It runs a certificate checker beside its search, so
# the job asks for three search threads to stay within four.
define engine_equivalence
gatesyn ref --top engine_top --findings $(ENGINE_EQUIV_WORK)/in/released.findings -o $(ENGINE_EQUIV_WORK)/in/released.v \
  $(ENGINE_EQUIV_WORK)/engine_top.v $(ENGINE_RELEASED_FILES) > $(ENGINE_EQUIV_WORK)/ref.log 2>&1
sed 's/@SETTLE@/$(ENGINE_DEPTH)/' tools/grade_engine_equiv.yaml > $(ENGINE_EQUIV_WORK)/job.yaml
cd $$(readlink -f $(ENGINE_EQUIV_WORK)); status=0; eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
  grep -h 'Verdict' eqcheck.log || tail -n 5 eqcheck.log; \
  test $$status -eq 0 || { echo "engine-equiv: the checker ended with exit $$status, see $(ENGINE_EQUIV_WORK)/eqcheck.log"; exit 1; }
endef
