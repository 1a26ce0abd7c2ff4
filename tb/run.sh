#!/usr/bin/env bash
# Build a bench once with Verilator and run each of its runs, as the sign-off bench check does.
# Usage: tb/run.sh dmt_lane|dmt_top [+test=NAME ...]
set -euo pipefail
shopt -s nullglob
cd "$(dirname "$0")/.."

design=${1:?usage: tb/run.sh dmt_lane|dmt_top [+test=NAME ...]}
shift
limit_s=40

# sources, top and runs come from designs/NAME.json when it exists
if [ -f "designs/$design.json" ]; then
  eval "$(python3 - "designs/$design.json" <<'EOF'
import glob, json, shlex, sys
d = json.load(open(sys.argv[1]))
b = d["bench"]
files = []
for pattern in d["files"] + b.get("files", []):
    files += [f for f in sorted(glob.glob(pattern)) if f not in files]
inc = d.get("inc", []) + b.get("inc", [])
# the macro models are added by the sign-off tool, so add any that the list lacks
models = sorted(glob.glob("models/*.v") + glob.glob("models/*.sv"))
files = [m for m in models if m not in files] + files
print("top=" + shlex.quote(b["top"]))
print("files=(" + " ".join(shlex.quote(f) for f in files) + ")")
print("incs=(" + " ".join(shlex.quote("-I" + i) for i in inc) + ")")
print("runs=(" + " ".join(shlex.quote(p) for p in b["plusargs"]) + ")")
print("period=" + shlex.quote(str(d["clocks"][0]["period_ns"])))
EOF
)"
else
  top=${design}_tb
  files=(models/*.v models/*.sv rtl/*.sv tb/dmt_tb_*.sv "tb/${design}_tb.sv")
  incs=(-Itb)
  period=1.0
  case $design in
    dmt_lane) runs=(+test=workload +test=tonemaps +test=training +test=commit +test=late_host +test=rx_stall
                    +test=reset +test=regs +test=loop +test=rx_offset_window) ;;
    dmt_top) runs=(+test=workload +test=training +test=rx_stall +test=core_reset +test=fabric_reset +test=regs
                   +test=rx_saturation +test=converter_reset) ;;
    *) echo "unknown design $design"; exit 2 ;;
  esac
fi
if [ $# -gt 0 ]; then runs=("$@"); fi

build=build/tb/$design
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -j 4 --top-module "$top" "${incs[@]}" "${files[@]}" \
  --Mdir "$build/obj" -o "../$top" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  read -r -a arguments <<< "$run"
  "$build/$top" "${arguments[@]}" "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  printf '%-24s %s %6.1f s (cpu %s s)\n' "$name" "$result" "$seconds" "${cpu:-?}"
  grep -e '^FIGURE' "$log" | sed 's/^/    /' || true
  if [ $result = FAIL ]; then grep -e 'BENCH FAIL' -e '%Error' "$log" | head -5 | sed 's/^/    /' || true; fi
done

printf 'total %.1f s for %d runs, %d failed\n' "$total" "${#runs[@]}" "$failed"
if [ "$(echo "$total > $limit_s" | bc)" = 1 ]; then
  echo "runs take more than $limit_s s together"
  failed=$((failed + 1))
fi
[ $failed -eq 0 ]
