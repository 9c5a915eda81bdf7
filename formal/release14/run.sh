#!/bin/sh
# Proves release 1.4's RTL against release 1.3's (commit 7836ac6).
#   sh formal/release14/run.sh slice|confidence|route|conf_min|registers|bridge [SOURCE_ROOT]
set -eu
proof=${1:?usage: run.sh slice|confidence|route|conf_min|registers|bridge [SOURCE_ROOT]}
here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
src=$(cd "${2:-$root}" && pwd)

# Source trees
work=$root/build/release14/$proof
if [ "$src" != "$root" ]; then work=$work-$(basename "$src"); fi
rm -rf "$work"
mkdir -p "$work/old" "$work/new"
git -C "$root" archive 7836ac6 rtl | tar -x -C "$work/old"
cp -r "$src/rtl" "$work/new/"
cp "$here"/*.ys "$here"/*.tcl "$here"/*.sby "$here"/*.sv "$here"/*.txt "$work/"
cp "$here"/../release13/stubs.sv "$here"/../release13/icg_model.sv "$work/"
cd "$work"

# A proof that runs past 10 minutes counts as failed.
start=$(date +%s)
status=0
case $proof in
  slice|confidence|bridge)
    timeout 600 yosys -q -l "$proof.log" "${proof}_equiv.ys" > /dev/null 2>&1 || status=$?
    grep -h "Of those cells\|ERROR" "$proof.log" | tail -n 2
    ;;
  route)
    timeout 600 yosys -q -l route.log -c route_equiv.tcl > /dev/null 2>&1 || status=$?
    awk '/^hacc_.*:$/ { name = $1 } /Of those cells/ { print name $0 } /ERROR/' route.log
    ;;
  conf_min|registers)
    sby -f "$proof.sby" > "$proof.log" 2>&1 || status=$?
    grep -h "summary: engine\|summary:   failed\|DONE" "$proof.log" | awk '!seen[$0]++' | tail -n 5
    ;;
  *)
    echo "unknown proof: $proof" >&2
    exit 2
    ;;
esac
echo "$proof: $( [ $status -eq 0 ] && echo PASS || echo "FAIL (status $status)" ) in $(( $(date +%s) - start )) s, log in $work"
exit $status
