#!/usr/bin/env bash
# Line and branch coverage of the RTL over every run of a level's bench, to find what the runs miss.
# Usage: tests/coverage/run.sh dmt_lane|dmt_top [+test=NAME ...]
set -euo pipefail
shopt -s nullglob
cd "$(dirname "$0")/../.."

design=${1:?usage: tests/coverage/run.sh dmt_lane|dmt_top [+test=NAME ...]}
shift
jobs=${COVERAGE_JOBS:-4}

# sources, top and runs from the design file, as tb/run.sh takes them
eval "$(python3 - "designs/$design.json" <<'PY'
import glob, json, shlex, sys
d = json.load(open(sys.argv[1]))
b = d["bench"]
files = []
for pattern in d["files"] + b.get("files", []):
    files += [f for f in sorted(glob.glob(pattern)) if f not in files]
models = sorted(glob.glob("models/*.v") + glob.glob("models/*.sv"))
files = [m for m in models if m not in files] + files
rtl = []
for pattern in d["files"]:
    rtl += [f for f in sorted(glob.glob(pattern)) if f not in rtl]
print("top=" + shlex.quote(b["top"]))
print("files=(" + " ".join(shlex.quote(f) for f in files) + ")")
print("rtl=(" + " ".join(shlex.quote(f) for f in rtl) + ")")
print("incs=(" + " ".join(shlex.quote("-I" + i) for i in d.get("inc", []) + b.get("inc", [])) + ")")
print("runs=(" + " ".join(shlex.quote(p) for p in b["plusargs"]) + ")")
print("period=" + shlex.quote(str(d["clocks"][0]["period_ns"])))
PY
)"
if [ $# -gt 0 ]; then runs=("$@"); fi

work=build/coverage/$design
mkdir -p "$work"
rm -f "$work"/*.dat "$work"/run.*.log

# build, unless the binary is newer than every source
newer=$(find "${files[@]}" tb/*.svh -newer "$work/$top" 2>/dev/null | head -1 || true)
if [ ! -x "$work/$top" ] || [ -n "$newer" ]; then
  verilator --binary --timing --coverage-line -Wno-fatal -j 4 --top-module "$top" "${incs[@]}" "${files[@]}" \
    --Mdir "$work/obj" -o "../$top" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
fi

# runs, a few at a time (a failing run makes the figures meaningless, so it fails the script)
failed=0
pids=()
names=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  read -r -a arguments <<< "$run"
  "$work/$top" "${arguments[@]}" "+period_ns=$period" "+verilator+coverage+file+$work/$name.dat" \
    > "$work/run.$name.log" 2>&1 &
  pids+=($!)
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
done
for i in "${!pids[@]}"; do
  wait "${pids[$i]}" || true
  log="$work/run.${names[$i]}.log"
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && [ -f "$work/${names[$i]}.dat" ]; then
    echo "${names[$i]} PASS"
  else
    echo "${names[$i]} FAIL (see $log)"
    failed=1
  fi
done

python3 tests/coverage/report.py --rtl "${rtl[@]}" --out "$work" -- "$work"/*.dat || failed=1
exit $failed
