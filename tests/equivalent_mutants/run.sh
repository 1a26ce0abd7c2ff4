#!/usr/bin/env bash
# Exhaustive check that sign-off's lane mutant 27 (bit 1 of real_stage2[0] stuck at 0 in the
# level's final adder) changes no level. --bit N sticks another bit at 0 instead: --bit 16 must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

bit=1
while [ $# -gt 0 ]; do
  case $1 in
    --bit) bit=${2:?usage: tests/equivalent_mutants/run.sh [--bit N]}; shift 2 ;;
    *) echo "usage: tests/equivalent_mutants/run.sh [--bit N]"; exit 2 ;;
  esac
done
if ! command -v verilator > /dev/null; then
  echo "FAIL verilator is not installed"
  exit 1
fi

out=build/equivalent_mutants/bit_$bit
rm -rf "$out"
mkdir -p "$out"

# changed copy of the level
pattern='real_sum <= real_stage2[0] + real_stage2[1];'
if [ "$(grep -cF "$pattern" rtl/lane_bin_level.sv)" != 1 ]; then
  echo "FAIL the level's adder is not found in rtl/lane_bin_level.sv"
  exit 1
fi
sed -e 's/^module lane_bin_level (/module lane_bin_level_changed (/' \
    -e "s/real_sum <= real_stage2\[0\] + real_stage2\[1\];/real_sum <= (real_stage2[0] \& ~26'd$((1 << bit))) + real_stage2[1];/" \
    rtl/lane_bin_level.sv > "$out/lane_bin_level_changed.sv"
if cmp -s rtl/lane_bin_level.sv "$out/lane_bin_level_changed.sv" || ! grep -q lane_bin_level_changed "$out/lane_bin_level_changed.sv"; then
  echo "FAIL the changed copy was not made"
  exit 1
fi

if ! verilator --binary --timing -j 4 -Wno-fatal -O2 --top-module level_sweep -Mdir "$out/obj" -o level_sweep \
    rtl/lane_bfly_compress.sv rtl/lane_bin_level.sv "$out/lane_bin_level_changed.sv" \
    tests/equivalent_mutants/level_sweep.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL the sweep did not build"
  exit 1
fi
"$out/obj/level_sweep" | tee "$out/sweep.log"
if grep -q "^compared 67108860 cycles, 0 differ$" "$out/sweep.log"; then
  echo "EQUIVALENT PASS bit $bit of real_stage2[0] stuck at 0 changes no level"
  exit 0
fi
echo "EQUIVALENT FAIL bit $bit of real_stage2[0] stuck at 0"
exit 1
