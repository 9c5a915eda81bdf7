#!/bin/sh
# Proves the shift shadow and the depth FIFO of release 1.3 against release 1.2 (commit e29fd2c).
#   sh formal/release13/south.sh shadow|fifo|fifo_bmc|fifo_full [SOURCE_ROOT]
# SOURCE_ROOT holds the rtl/ tree to compare (default: the repository's work tree).
# Work and logs go to build/release13/<proof>/ (or build/release13/<proof>-<tag> with a SOURCE_ROOT).
# Exit status 0 only when the proof passes.
set -eu
proof=${1:?usage: south.sh shadow|fifo|fifo_bmc|fifo_full [SOURCE_ROOT]}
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
cp "$here"/stubs.sv "$here"/icg_model.sv "$here"/shadow_equiv.ys "$here"/fifo.sby "$here"/fifo_miter.sv "$work/"
cd "$work"
start=$(date +%s)
case $proof in
  shadow)
    status=0
    yosys -q -l shadow.log shadow_equiv.ys > /dev/null 2>&1 || status=$?
    grep -h "Equivalence successfully proven\|Unproven \$equiv\|ERROR" shadow.log | tail -n 3
    ;;
  fifo|fifo_bmc|fifo_full)
    # Narrow the 256 data bits of each copy to 8, and stop if a full width is left
    for tree in old new; do
      sed -e 's/\[255:0\]/[7:0]/g' -e 's/\[256:0\]/[8:0]/g' -e 's/{257{/{9{/g' -e 's/\[256\]/[8]/g' \
        "$tree/rtl/top/hacc_depth_fifo.sv" > "$tree/rtl/top/hacc_depth_fifo_narrow.sv"
      if grep -n '25[5-7]' "$tree/rtl/top/hacc_depth_fifo_narrow.sv"; then
        echo "$tree: a width of 255 to 257 is left after narrowing" >&2
        exit 2
      fi
    done
    task=prove
    if [ "$proof" = fifo_bmc ]; then task=bmc; fi
    if [ "$proof" = fifo_full ]; then task=full; fi
    status=0
    sby -f fifo.sby $task > fifo.log 2>&1 || status=$?
    grep -h "summary: engine\|summary:   failed assertion fifo_miter.a_\|DONE" fifo.log | awk '!seen[$0]++' | tail -n 5
    ;;
  *)
    echo "unknown proof: $proof" >&2
    exit 2
    ;;
esac
echo "$proof: $( [ $status -eq 0 ] && echo PASS || echo "FAIL (status $status)" ) in $(( $(date +%s) - start )) s, log in $work"
exit $status
