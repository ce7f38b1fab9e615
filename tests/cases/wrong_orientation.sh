#!/bin/sh
# The placed top with u_bank2 turned from MX to R0, which puts its pins on the
# die's left edge. The floorplan check must fail on it, and on that partition.
set -eu

placed=${1:-build/xbar/7_detail_place.def}
out=${2:-build/xbar/cases}
mkdir -p "$out"

sed -E 's/^( *- u_bank2 xbar_bank \+ [A-Z]+ \( [0-9]+ [0-9]+ \) )FS ;/\1N ;/' "$placed" > "$out/wrong_orientation.def"
if ! grep -Eq '^ *- u_bank2 xbar_bank .* N ;$' "$out/wrong_orientation.def"; then
  echo "FAIL wrong_orientation: $placed has no u_bank2 in MX to turn"
  exit 1
fi

if CHECK_LEVEL=top CHECK_DEF="$out/wrong_orientation.def" \
    openroad -no_init -no_splash -exit tests/check_floorplan.tcl > "$out/wrong_orientation.log" 2>&1; then
  echo "FAIL wrong_orientation: the check passed u_bank2 in R0"
  exit 1
fi
if ! grep -q '^FAIL u_bank2_orientation' "$out/wrong_orientation.log" || ! grep -q '^FAIL u_bank2_pins' "$out/wrong_orientation.log"; then
  echo "FAIL wrong_orientation: the check failed, but not on u_bank2"
  tail -5 "$out/wrong_orientation.log"
  exit 1
fi
grep '^FAIL' "$out/wrong_orientation.log"
echo "PASS wrong_orientation: the check fails on u_bank2 in R0"
