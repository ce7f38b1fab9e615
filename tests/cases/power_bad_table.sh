#!/bin/sh
# The partition's sign-off folder, linked file by file, with one input spoiled
# at a time. The power table must fail on each, with the message named here.
set -eu

signoff=${1:-build/signoff/xbar_bank}
out=${2:-build/power/cases}
table=$signoff/power/instances.tsv
mkdir -p "$out"
if [ ! -f "$table" ] || [ ! -f "$signoff/report.json" ]; then
  echo "FAIL power_bad_table: no sign-off report or instances.tsv in $signoff"
  exit 1
fi

# a copy of the folder whose files are links, but for the power folder
folder() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1/power"
  for entry in "$signoff"/*; do
    [ "$(basename "$entry")" = power ] || ln -s "$(cd "$(dirname "$entry")" && pwd)/$(basename "$entry")" "$out/$1/"
  done
  for entry in "$signoff"/power/*; do
    ln -s "$(cd "$(dirname "$entry")" && pwd)/$(basename "$entry")" "$out/$1/power/"
  done
  rm "$out/$1/power/instances.tsv"
}

passed=0
failed=0
expect() {
  name=$1
  message=$2
  if python3 tests/power_table.py --level "xbar_bank=$out/$name" "$out/$name.rst" > "$out/$name.log" 2>&1; then
    echo "FAIL power_bad_table $name: the table passed"
    failed=$((failed + 1))
  elif grep -q "^FAIL power-table: .*$message" "$out/$name.log"; then
    echo "PASS power_bad_table $name: $(grep '^FAIL' "$out/$name.log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL power_bad_table $name: failed without \"$message\""
    tail -3 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# a flop's row with its switching power cut off
folder damaged_line
row=$(grep -m1 -n '_DFF' "$table" | cut -d: -f1)
awk -F '\t' -v OFS='\t' -v row="$row" 'NR == row { NF = 4 } { print }' "$table" > "$out/damaged_line/power/instances.tsv"
expect damaged_line "line $row: cannot parse"

# a bank macro's row left out
folder dropped_row
grep -v '^u_unit1\.u_ram\.u_macro	' "$table" > "$out/dropped_row/power/instances.tsv"
expect dropped_row "no row for u_unit1.u_ram.u_macro"

# a bank macro's internal power doubled, with a total to match
folder wrong_total
awk -F '\t' -v OFS='\t' '$1 == "u_unit1.u_ram.u_macro" { $3 = sprintf("%.17g", $3 * 2); $6 = sprintf("%.17g", $3 + $4 + $5) } { print }' "$table" \
  > "$out/wrong_total/power/instances.tsv"
expect wrong_total "power_mw: table .* more than 0.1% apart"

# no instances.tsv at all
folder missing_file
expect missing_file "missing file .*instances.tsv"

# a report without its power figures
folder no_figures
ln -s "$(cd "$signoff/power" && pwd)/instances.tsv" "$out/no_figures/power/"
rm "$out/no_figures/report.json"
python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
report["figures"] = {key: value for key, value in report["figures"].items() if "power" not in key}
json.dump(report, open(sys.argv[2], "w"))' "$signoff/report.json" "$out/no_figures/report.json"
expect no_figures "no power figures"

# a bank macro's gated clock pin toggled in every cycle, as with no gate
folder ungated_edges
ln -s "$(cd "$signoff/power" && pwd)/instances.tsv" "$out/ungated_edges/power/"
rm "$out/ungated_edges/activity"
mkdir "$out/ungated_edges/activity"
sed 's|^set "::so::activity(u_unit0.u_ram.u_macro.clk)" {.*}$|set "::so::activity(u_unit0.u_ram.u_macro.clk)" {2.1322e+09 0.5}|' \
  "$signoff/activity/activity.tcl" > "$out/ungated_edges/activity/activity.tcl"
expect ungated_edges "u_unit0.u_ram.u_macro.clk: gated by .* more than its enable"

echo "power_bad_table: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
