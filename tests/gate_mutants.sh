#!/bin/bash
# Runs the bench and the gate edge check on hand-made mutants of the memory clock gates,
# each in its own copy of HEAD.
# usage: tests/gate_mutants.sh  (GATE_MUTANTS_DIR moves the scratch folder from build/gate-mutants,
# GATE_MUTANTS_THREADS sets each run's threads, 4 by default)
set -u

cd "$(git rev-parse --show-toplevel)" || exit 2
commit=$(git rev-parse --short HEAD)
scratch=${GATE_MUTANTS_DIR:-build/gate-mutants}
parallel=3
threads=${GATE_MUTANTS_THREADS:-4}

# mutant list: name, file, lines to replace, replacement
names=() files=() olds=() news=()
mutant() {
  names+=("$1") files+=("$2") olds+=("$3") news+=("$4")
}

bank=rtl/xbar_bank_ram.sv
rob=rtl/xbar_rob_ram.sv

mutant "bank gate enable high" $bank \
  "    .enable     (enable)," \
  "    .enable     (1'b1),"
mutant "bank gate enable low" $bank \
  "    .enable     (enable)," \
  "    .enable     (1'b0),"
mutant "bank gate enable inverted" $bank \
  "    .enable     (enable)," \
  "    .enable     (!enable),"
mutant "bank gate enable one cycle late" $bank \
  $'  xbar_clock_gate u_gate (\n    .clk        (clk),\n    .enable     (enable),' \
  $'  logic enable_late;\n  always_ff @(posedge clk) enable_late <= enable;\n\n  xbar_clock_gate u_gate (\n    .clk        (clk),\n    .enable     (enable_late),'
mutant "bank gate test enable high" $bank \
  "    .test_enable(scan_en)," \
  "    .test_enable(1'b1),"
mutant "bank ce_in high, gate kept" $bank \
  "    .ce_in  (enable)" \
  "    .ce_in  (1'b1)"
mutant "rob write gate enable high" $rob \
  "    .enable     (write_enable)," \
  "    .enable     (1'b1),"
mutant "rob write gate enable low" $rob \
  "    .enable     (write_enable)," \
  "    .enable     (1'b0),"
mutant "rob write gate on read_enable" $rob \
  "    .enable     (write_enable)," \
  "    .enable     (read_enable),"
mutant "rob write gate on write or read" $rob \
  "    .enable     (write_enable)," \
  "    .enable     (write_enable | read_enable),"
mutant "rob rclk from gated write clock" $rob \
  "    .rclk     (clk)," \
  "    .rclk     (write_clk),"
mutant "rob write gate test enable high" $rob \
  "    .test_enable(scan_en)," \
  "    .test_enable(1'b1),"

echo "commit $commit, scratch $scratch, started $(date -u)"
if ! git diff --quiet HEAD -- rtl tb models designs signoff constraints; then
  echo "note: the working tree's sources differ from HEAD; the copies are of HEAD"
fi
if [ -n "$(git status --porcelain -- tests/gate_edges.sv tests/gates.mk Makefile)" ]; then
  echo "note: the edge check is the working tree's, which differs from HEAD's"
fi

# copies: 0 is the unedited baseline
rm -rf "$scratch"
mkdir -p "$scratch"
scratch=$(cd "$scratch" && pwd)
git archive HEAD > "$scratch/head.tar" || exit 2

for number in $(seq 0 ${#names[@]}); do
  dir=$scratch/$(printf %02d "$number")
  mkdir -p "$dir"
  tar -x -C "$dir" -f "$scratch/head.tar" || exit 2
  [ "$number" -eq 0 ] && continue

  index=$((number - 1))
  file=${files[$index]}
  cp "$dir/$file" "$dir/edit.orig"
  # whole lines, found exactly once, so that a reworded RTL line stops the script instead of moving the edit
  if ! python3 - "$dir/$file" "${olds[$index]}" "${news[$index]}" <<'EOF'
import sys
path, old, new = sys.argv[1:]
lines = open(path).read().split("\n")
old_lines = old.split("\n")
places = [i for i in range(len(lines)) if lines[i:i + len(old_lines)] == old_lines]
if len(places) != 1:
    sys.exit(f"{path}: the edit's lines are found {len(places)} times, not once:\n{old}")
start = places[0]
lines[start:start + len(old_lines)] = new.split("\n")
open(path, "w").write("\n".join(lines))
EOF
  then
    echo "mutant $number (${names[$index]}): edit does not apply, nothing was run"
    exit 1
  fi
  diff -u "$dir/edit.orig" "$dir/$file" > "$dir/edit.diff"
  rm "$dir/edit.orig"
done
rm "$scratch/head.tar"

# the edge check runs from this tree on the copy's design and testbench
run_checks() {
  (cd "$1" && signoff run signoff/xbar.toml -j $threads --only bench --out "$1/out") > "$1/signoff.log" 2>&1
  echo $? > "$1/signoff.rc"
  rm -rf "$1/out/bench/obj" "$1/out/design/obj"
  make -s --no-print-directory check-gate-edges GATE_EDGES_SOURCE="$1" GATE_EDGES_DIR="$1/edges" THREADS=$threads \
    > "$1/edges.log" 2>&1
  echo $? > "$1/edges.rc"
}

# prints pass, caught RUNS, or error REASON
judge() {
  python3 - "$1" <<'EOF'
import json, sys
from pathlib import Path
root = Path(sys.argv[1])
rc = (root / "signoff.rc").read_text().strip()
report = root / "out/report.json"
try:
    bench = json.loads(report.read_text())["checks"]["bench"]
    items, status = bench["items"], bench["status"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"error no bench report ({type(error).__name__} {error}), signoff exit {rc}")
    sys.exit()
plusargs = json.loads((root / "designs/xbar.json").read_text())["bench"]["plusargs"]
runs = [item for item in items if item["name"].startswith("run/")]
unjudged = [item["name"] for item in items if item.get("status") not in ("pass", "fail")]
failed = [item["name"].removeprefix("run/").removeprefix("test=") for item in items if item["status"] == "fail"]
if rc not in ("0", "1") or len(runs) != len(plusargs) or unjudged or (status == "fail") != bool(failed):
    print(f"error signoff exit {rc}, bench {status}, {len(runs)} of {len(plusargs)} runs reported,"
          f" unjudged items: {' '.join(unjudged) or 'none'}")
    sys.exit()
print("caught " + " ".join(failed) if failed else "pass")
EOF
}

# the same for the edge check: caught names each failed run with its faults
judge_edges() {
  python3 - "$1" <<'EOF'
import re, sys
from pathlib import Path
root = Path(sys.argv[1])
rc = (root / "edges.rc").read_text().strip()
try:
    runs = (root / "edges/runs.txt").read_text().split()
    results = {run: ((root / f"edges/{run}.rc").read_text().strip(), (root / f"edges/{run}.log").read_text())
               for run in runs}
except OSError as error:
    print(f"error no edge result ({error}), make exit {rc}")
    sys.exit()
failed = []
for run, (code, log) in results.items():
    verdicts = re.findall(r"^gate edges (PASS|FAIL)$", log, re.M)
    faults = re.findall(r"^gate edges fault: (.*)$", log, re.M)
    if (code, verdicts, bool(faults)) == ("0", ["PASS"], False):
        continue
    if (code, verdicts, bool(faults)) != ("1", ["FAIL"], True):
        print(f"error edge run {run}: simulation exit {code}, verdict {' '.join(verdicts) or 'none'}, {len(faults)} faults")
        sys.exit()
    failed.append(f"{run} ({'; '.join(faults)})")
# make exits with 2 when the recipe fails
if not runs or rc != ("2" if failed else "0"):
    print(f"error make exit {rc}, {len(failed)} of {len(runs)} edge runs failed")
    sys.exit()
print("caught " + " ".join(failed) if failed else "pass")
EOF
}

# baseline alone first
run_checks "$scratch/00"
bench=$(judge "$scratch/00")
edges=$(judge_edges "$scratch/00")
if [ "$bench" != pass ] || [ "$edges" != pass ]; then
  echo "baseline: bench $bench, edges $edges"
  echo "see $scratch/00/signoff.log and $scratch/00/edges.log; no mutant was run"
  exit 1
fi
echo "baseline: every bench run and every edge run passes"

for number in $(seq 1 ${#names[@]}); do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  run_checks "$scratch/$(printf %02d "$number")" &
done
wait

caught=0
errors=0
for number in $(seq 1 ${#names[@]}); do
  dir=$scratch/$(printf %02d "$number")
  bench=$(judge "$dir")
  edges=$(judge_edges "$dir")
  if [[ $bench == error* || $edges == error* ]]; then
    result="NOT JUDGED:"
    [[ $bench == error* ]] && result+=" bench ${bench#error }"
    [[ $edges == error* ]] && result+=" edges ${edges#error }"
    errors=$((errors + 1))
  elif [[ $bench == caught* || $edges == caught* ]]; then
    result="caught by"
    [[ $bench == caught* ]] && result+=" bench: ${bench#caught }"
    [[ $bench == caught* && $edges == caught* ]] && result+=" and"
    [[ $edges == caught* ]] && result+=" edges: ${edges#caught }"
    caught=$((caught + 1))
  else
    result=SURVIVED
  fi
  printf '%2d %-34s %s\n' "$number" "${names[$((number - 1))]}" "$result"
done

echo
echo "$caught of ${#names[@]} caught"
echo "finished $(date -u)"
if [ "$errors" -gt 0 ]; then
  echo "$errors mutants could not be judged"
  exit 1
fi
