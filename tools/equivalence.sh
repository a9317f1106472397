#!/bin/sh
# equivalence.sh TOP WORK_DIR STAGES_DIR synth|placed NETLIST_OR_ODB RTL..
# Proves a synthesized netlist, or a placed database with scan_en held at 0
# and the scan outputs taken off, equal to the RTL. Only a proof passes.
# CLOCKS (default clk) and BLACK_BOXES (module names) in the environment
# serve a design with several clocks or with macros. BUDGET_WALL_S bounds
# the checker's run (default 3600 s).
set -e
top=$1 work=$2 stages=$3 kind=$4 design=$5
shift 5

libs=""
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
for vt in L SL; do
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
  for group in AO_ INVBUF_ OA_ SIMPLE_; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_2*.lib.gz)"
  done
done

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
clocks=${CLOCKS:-clk}

remove=""
constants=""
case $kind in
  synth)
    cp "$design" "$work/in/net.v"
    ;;
  placed)
    NETLIST_OUT="$work/in/net.v" DATABASE=$(realpath "$design") \
      laypnr -exit -no_init tools/hooks/placed_netlist.tcl > "$work/netlist.log" 2>&1
    remove="--remove-port scan_out"
    constants="constants: {scan_en: 0}"
    ;;
  *) echo "equivalence.sh: unknown kind $kind" >&2; exit 2 ;;
esac

gatesyn ref --top "$top" $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) $remove \
  $(for box in $BLACK_BOXES; do printf -- '--blackbox %s ' "$box"; done) \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" 2> "$work/ref.log"

# The stages name the boxes but hold no module for them, and the checker
# drops stages that it cannot read, so each copy gets the boxes' ports.
if [ -n "$BLACK_BOXES" ]; then
  for stage in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
  done
fi

# An x, an undriven net or a full or parallel case in the RTL lets any value
# pass there; with none of them the netlist must match every value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equivalence.sh: the RTL leaves values open, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " $libs | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  printf "clock: ["
  printf "'%s', " $clocks | sed 's/, $//'
  echo "]"
  # Several clocks need the control rule off, which leaves glitches and
  # crossings between them unchecked.
  [ "$(echo $clocks | wc -w)" -gt 1 ] && echo "control_rule: off"
  echo "hints: ['in/stages']"
  [ -n "$constants" ] && echo "$constants"
  echo "budget_wall_s: ${BUDGET_WALL_S:-3600}"
  echo "threads: ${THREADS:-8}"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep "Verdict" eqcheck.log || tail -5 eqcheck.log
exit ${status:-0}
