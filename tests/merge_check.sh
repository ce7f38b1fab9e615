#!/bin/sh
# Compares the RTL, testbench and test benches of a commit with release 1.1's patched copy:
# the sources of the release commit with its eco/status.patch applied, as its build made them.
# usage: tests/merge_check.sh MERGED_COMMIT [RELEASE_COMMIT]
set -eu
merged=$1
release=${2:-9bdd383}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/patched" "$work/merged"
git archive "$release" rtl tb tests eco/status.patch | tar -x -C "$work/patched"
patch -s -d "$work/patched" -p1 < "$work/patched/eco/status.patch"
git archive "$merged" rtl tb tests | tar -x -C "$work/merged"

files=$( (cd "$work/patched" && ls rtl/*.sv tb/*.sv tests/*.sv; cd "$work/merged" && ls rtl/*.sv tb/*.sv tests/*.sv) | sort -u)
count=0
for file in $files; do
  if ! cmp -s "$work/patched/$file" "$work/merged/$file"; then
    echo "differs: $file"
    diff "$work/patched/$file" "$work/merged/$file" || true
    count=$((count + 1))
  fi
done
if [ "$count" -eq 0 ]; then
  echo "PASS: $(echo "$files" | wc -w) files of $merged equal release $release's patched copy"
else
  echo "FAIL: $count of the files differ between $merged and release $release's patched copy"
  exit 1
fi
