#!/bin/bash
# The search for equal nets must stop, not copy or take nets unproved, when its solver or
# its inputs fail in each of these ways.
set -u
work=${WORK_DIR:-build/sector_enable/cones_bad}
mkdir -p $work
source tests/fault_cases.sh
case_width=160
for file in $NETLIST $START $POINTS; do
  [ -f $file ] || stop_cases "no $file"
done

cones() {
  local solver=$1 name=$2
  shift 2
  python3 scripts/sector_enable_cones.py --netlist $NETLIST --start $START --points $POINTS --lef $LEF \
    --top station_correlator --out $work/$name.tcl --report $work/$name.txt --liberty "$@" \
    --solver "$solver" --constant scan_enable=0 --work $work/$name --clock clk --clock axi_clk --clock scan_clk
}

# the inputs as built pass, so that each failure below is the fault's own
if cones "$SOLVER" as_built $LIBERTY > $work/as_built.log 2>&1; then
  echo "ok as_built: $(tail -n 1 $work/as_built.log | cut -c 1-$case_width)"
  passed=$((passed + 1))
else
  echo "not ok as_built: the inputs as built fail"
  failed=$((failed + 1))
fi

# solvers that give no answer
run_case missing_solver "the solver did not run" cones $work/no_such_solver missing_solver $LIBERTY
run_case silent_solver "the solver gave exit 0" cones true silent_solver $LIBERTY

# a claim of no solution without its proof
printf '#!/bin/bash\necho "s UNSATISFIABLE"\nexit 20\n' > $work/no_proof.sh
chmod +x $work/no_proof.sh
run_case no_proof "wrote no proof" cones $work/no_proof.sh no_proof $LIBERTY

# a solution without its values
printf '#!/bin/bash\necho "s SATISFIABLE"\nexit 10\n' > $work/no_values.sh
chmod +x $work/no_values.sh
run_case no_values "printed no values" cones $work/no_values.sh no_values $LIBERTY

# a library without the function of a cell that the cones use
for lib in $LIBERTY; do
  case $lib in
    *AO_LVT*) sed -E '/cell \(AO32x1_ASAP7_75t_L\)/,/cell \(/s/^(\s*)function\s*:.*$/\1direction : output;/' $lib \
      > $work/$(basename $lib) ;;
    *) cp $lib $work/$(basename $lib) ;;
  esac
done
run_case no_function "no function of AO32x1_ASAP7_75t_L" cones "$SOLVER" no_function $(for lib in $LIBERTY; do echo $work/$(basename $lib); done)

end_cases
