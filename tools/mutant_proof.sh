#!/bin/sh
# mutant_proof.sh LABEL equivalent|different WORK_DIR STAGES_DIR NETLIST RTL..
# Compares a mutated copy of the RTL with the netlist of the true RTL and
# prints one line. Only the expected verdict passes: a proof (exit 0) for
# equivalent, a difference found (exit 1) for different. No answer, a
# time-out or a crash fails either way.
label=$1 expect=$2 work=$3 stages=$4 netlist=$5
shift 5

case $expect in
  equivalent) wanted="EQUIVALENT (exit 0)" wanted_status=0 ;;
  different) wanted="NOT-EQUIVALENT (exit 1)" wanted_status=1 ;;
  *) echo "mutant_proof.sh: unknown expectation $expect" >&2; exit 2 ;;
esac

# The checker's own budget ends the run first. The time-out only catches
# a run that hangs past it.
budget=${BUDGET_WALL_S:-300}
start=$(date +%s)
status=0
BUDGET_WALL_S=$budget timeout $((budget * 2)) tools/equivalence.sh tile_pair "$work" "$stages" synth "$netlist" "$@" \
  > "$work.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))

log=$work/eqcheck.log
verdict=$(sed -n 's/.*Verdict: \([A-Z-]* (exit [0-9]*)\).*/\1/p' "$log" 2>/dev/null | head -1)
port=$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' "$log" 2>/dev/null | head -1)
[ -n "$port" ] && found="$verdict at $port" || found=$verdict

if [ "$status" = "$wanted_status" ] && [ "$verdict" = "$wanted" ] && { [ "$expect" = equivalent ] || [ -n "$port" ]; }; then
  echo "$label: $found, as required ($seconds s)"
  exit 0
fi
[ "$status" = 124 ] && found="a time-out after $seconds s"
[ -z "$found" ] && found="no verdict (exit $status), see $work.log"
echo "$label: FAIL, required $wanted, got $found ($seconds s, $log)"
exit 1
