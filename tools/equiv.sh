#!/bin/sh
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below. Only its exit 0 passes; 2 is no answer.
set -eu

mkdir -p "$EQUIV_DIR"
run=$(realpath "$EQUIV_DIR")
root=$(pwd)
rm -rf "$run/in"
mkdir -p "$run/in"
cp -r "$EQUIV_STAGES" "$run/in/stages"
cp "$EQUIV_NETLIST" "$run/in/netlist.v"

absolute() { case $1 in /*) printf '%s' "$1" ;; *) printf '%s/%s' "$root" "$1" ;; esac; }

# reference from the RTL, with the outputs that the netlist lacks taken off
libs=""
job_libs=""
for lib in $EQUIV_LIBS; do
  libs="$libs --lib $(absolute "$lib")"
  job_libs="$job_libs $(absolute "$lib")"
done
boxes=""
for box in $EQUIV_BLACKBOXES; do
  boxes="$boxes --blackbox $box"
done
removed=""
for port in $EQUIV_REMOVE; do
  removed="$removed --remove-port $port"
done
rtl=""
for file in $EQUIV_RTL; do
  rtl="$rtl $(absolute "$file")"
done
gatesyn ref --top "$EQUIV_TOP" $libs $boxes $removed --findings "$run/in/findings.txt" \
  -o "$run/in/reference.v" $rtl > "$run/reference.log" 2>&1 \
  || { tail -20 "$run/reference.log"; exit 1; }

# job: the clocks, the inputs held in functional mode, and a wall-clock budget
list() { printf '%s' "$1" | awk '{ for (i = 1; i <= NF; i++) printf "%s\x27%s\x27", (i > 1 ? ", " : ""), $i }'; }
constants=$(printf '%s' "$EQUIV_HOLD" | awk '{ for (i = 1; i <= NF; i++) { split($i, pair, "="); printf "%s%s: %s", (i > 1 ? ", " : ""), pair[1], pair[2] } }')
cat > "$run/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$(list "$job_libs")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(list "$EQUIV_CLOCKS")]
constants: {$constants}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $EQUIV_WALL
threads: ${THREADS:-4}
JOB

cd "$run"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equivalence: $EQUIV_TOP passes" ;;
  1) echo "equivalence: $EQUIV_TOP is not equivalent, see $run/report.json" ;;
  2) echo "equivalence: $EQUIV_TOP has no answer within $EQUIV_WALL s, which is no pass" ;;
  *) echo "equivalence: eqcheck stopped with exit $status, see $run/run.log" ;;
esac
exit $status
