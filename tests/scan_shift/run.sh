#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched netlist, in Icarus with the kit's cells
set -uo pipefail
shopt -s nullglob
cd "$(dirname "$0")/../.."

usage="usage: tests/scan_shift/run.sh [--fault cut|enable] [--simulator icarus|verilator] --top NAME NETLIST|DATABASE..."
top=""
fault=""
simulator=icarus
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=${2:?$usage}; shift 2 ;;
    --fault) fault=${2:?$usage}; shift 2 ;;
    --simulator) simulator=${2:?$usage}; shift 2 ;;
    -*) echo "$usage"; exit 2 ;;
    *) netlists+=("$1"); shift ;;
  esac
done
if [ -z "$top" ] || [ ${#netlists[@]} -eq 0 ] || [[ ! $simulator =~ ^(icarus|verilator)$ ]]; then
  echo "$usage"
  exit 2
fi
for file in "${netlists[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL netlist $file not found"
    echo "SCAN SHIFT FAIL"
    exit 1
  fi
done
for tool in iverilog vvp verilator yosys python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool is not installed"
    exit 1
  fi
done

out=build/scan_shift/$top${fault:+.fault_$fault}
rm -rf "$out"
mkdir -p "$out/netlist"

# Netlist copies, written by OpenROAD for a placed database
copies=()
for file in "${netlists[@]}"; do
  name=$(basename "$file")
  if [[ $file == *.odb ]]; then
    copy=$out/netlist/${name%.odb}.v
    if ! DATABASE=$file NETLIST=$copy openroad -no_init -exit -threads 1 -log "$out/export.log" \
        tests/scan_shift/export_netlist.tcl > /dev/null 2>&1 || [ ! -s "$copy" ]; then
      echo "FAIL OpenROAD could not write the netlist of $file (see $out/export.log)"
      echo "SCAN SHIFT FAIL"
      exit 1
    fi
  else
    copy=$out/netlist/$name
    cp "$file" "$copy"
  fi
  copies+=("$copy")
done

# Cell models
# Yosys writes a functional model of every kit cell from the typical Liberty of each threshold
# voltage. It leaves out the clock gates, which scan_chains.py models with the cell's latch.
cells=build/scan_shift/cells.v
if [ ! -s "$cells" ]; then
  liberty=()
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      found=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*)
      if [ ${#found[@]} -eq 0 ]; then
        echo "FAIL no $group $vt Liberty in the kit"
        exit 1
      fi
      liberty+=("${found[0]}")
    done
  done
  if ! yosys -q -l build/scan_shift/cells.log -p "read_liberty -ignore_miss_func ${liberty[*]}; \
      write_verilog -noattr $cells.tmp" > /dev/null 2>&1; then
    echo "FAIL Yosys could not read the kit's Liberty (see build/scan_shift/cells.log)"
    exit 1
  fi
  mv "$cells.tmp" "$cells"
fi
models=(models/*.v models/*.sv)

# Chains from the netlist
trace=(python3 tests/scan_shift/scan_chains.py --top "$top" --cells "$cells" "${models[@]}"
       --extra "$out/extra_cells.v")
if [ -n "$fault" ]; then
  if ! "${trace[@]}" --fault "$fault" "${copies[@]}"; then
    echo "SCAN SHIFT FAIL"
    exit 1
  fi
fi
"${trace[@]}" --chains "$out/chains.hex" --instance "$out/dut.svh" --flops "$out/flops.txt" \
  "${copies[@]}" | tee "$out/trace.log"
traced=${PIPESTATUS[0]}
if [ ! -s "$out/chains.hex" ]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi

# Shift simulation, run even when a chain is broken so that the break shows at the port too.
# Icarus is four-state and also shows that no flop is known before the pattern reaches it.
# Verilator is two-state and much faster on a whole top level.
sources=("$cells" "$out/extra_cells.v" "${models[@]}" "${copies[@]}" tests/scan_shift/scan_shift_tb.sv)
if [ $simulator = icarus ]; then
  iverilog -g2012 -I "$out" -o "$out/sim.vvp" -s scan_shift_tb "${sources[@]}" > "$out/compile.log" 2>&1
  built=$?
  run=(vvp -n "$out/sim.vvp" "+chains=$out/chains.hex")
else
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module scan_shift_tb \
    -I"$out" --Mdir "$out/obj" -o scan_shift_tb "${sources[@]}" > "$out/compile.log" 2>&1
  built=$?
  run=("$out/obj/scan_shift_tb" "+chains=$out/chains.hex" +two_state)
fi
if [ $built -ne 0 ]; then
  tail -20 "$out/compile.log"
  echo "FAIL $simulator could not build the netlist (see $out/compile.log)"
  echo "SCAN SHIFT FAIL"
  exit 1
fi
timeout 3600 "${run[@]}" > "$out/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$out/sim.log"
if [ $status -ne 0 ] || [ $traced -ne 0 ] || ! grep -q "^PASS .* chains shifted" "$out/sim.log"; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"
