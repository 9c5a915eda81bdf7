#!/bin/sh
# Proves release 1.3's RTL against release 1.2's (commit e29fd2c).
#   sh formal/release13/run.sh slice|capture|capture_bmc [SOURCE_ROOT]
# SOURCE_ROOT holds the rtl/ tree to compare (default: the repository's work tree).
# Work and logs go to build/release13/<proof>/ (or build/release13/<proof>-<tag> with a SOURCE_ROOT).
# Exit status 0 only when the proof passes.
set -eu
proof=${1:?usage: run.sh slice|capture|capture_bmc [SOURCE_ROOT]}
here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
src=${2:-$root}
src=$(cd "$src" && pwd)
work=$root/build/release13/$proof
if [ "$src" != "$root" ]; then work=$work-$(basename "$src"); fi
rm -rf "$work"
mkdir -p "$work/old" "$work/new"
git -C "$root" archive e29fd2c rtl | tar -x -C "$work/old"
cp -r "$src/rtl" "$work/new/"
cp "$here"/stubs.sv "$here"/icg_model.sv "$here"/capture_miter.sv "$here"/slice_equiv.ys "$here"/capture.sby "$work/"
cd "$work"
start=$(date +%s)
case $proof in
  slice)
    status=0
    yosys -q -l slice.log slice_equiv.ys > /dev/null 2>&1 || status=$?
    grep -h "Equivalence successfully proven\|unproven \$equiv\|ERROR" slice.log | tail -n 3
    ;;
  capture|capture_bmc)
    task=prove
    if [ "$proof" = capture_bmc ]; then task=bmc; fi
    status=0
    sby -f capture.sby $task > capture.log 2>&1 || status=$?
    grep -h "summary: engine\|summary:   failed\|DONE" capture.log | tail -n 5
    ;;
  *)
    echo "unknown proof: $proof" >&2
    exit 2
    ;;
esac
echo "$proof: $( [ $status -eq 0 ] && echo PASS || echo "FAIL (status $status)" ) in $(( $(date +%s) - start )) s, log in $work"
exit $status
