#!/usr/bin/env bash
# Runs the bench at LANES = 6 and 12 from build copies of olf_tb.sv
set -u
cd "$(dirname "$0")/.."

tools_mk=${TOOLS_MK:-tools/tools.mk}
if [ ! -f "$tools_mk" ]; then
  echo "run_lanes: $tools_mk not found" >&2
  exit 2
fi

runs=("+test=workload" "+test=stalls +seed=1" "+test=stalls +seed=2" "+test=pictures" "+test=sweep"
      "+test=backlog" "+test=core_reset" "+test=bus_reset" "+test=registers" "+test=widths +seed=1"
      "+test=input_errors" "+test=patterns +seed=1")
if [ $# -gt 0 ]; then
  runs=("$@")
fi

last_line() {
  grep -v '^[[:space:]]*$' "$1" 2>/dev/null | tail -n 1
}

status=0
for lanes in 6 12; do
  work=${LANES_WORK:-build/tb}/lanes$lanes
  rm -rf "$work"
  mkdir -p "$work"

  # The committed bench keeps the default; only this copy sets LANES
  sed "s/^\([[:space:]]*\)olf dut (/\1olf #(.LANES($lanes)) dut (/" tb/olf_tb.sv > "$work/olf_tb.sv"
  if ! grep -q "olf #(.LANES($lanes)) dut (" "$work/olf_tb.sv"; then
    echo "LANES=$lanes: the instance line 'olf dut (' was not found in tb/olf_tb.sv"
    exit 1
  fi
  python3 -c "import json, sys; d = json.load(open('design.json')); \
print('\n'.join(d['files'] + [sys.argv[1] if f == 'tb/olf_tb.sv' else f for f in d['bench']['files']]))" \
    "$work/olf_tb.sv" > "$work/files.f" || exit 2
  printf '%s +period_ns=0.943\n' "${runs[@]}" > "$work/runs.txt"

  make -s -f "$tools_mk" sim-batch SIM_FILELIST="$work/files.f" SIM_TOP=olf_tb \
    SIM_ROWS="$work/runs.txt" SIM_OUT="$work/out"

  index=0
  for run in "${runs[@]}"; do
    log=$work/out/$index.log
    if [ "$(cat "$work/out/$index.status" 2>/dev/null)" = 0 ] && [ "$(last_line "$log")" = "BENCH PASS" ] \
       && ! grep -q 'BENCH FAIL' "$log"; then
      echo "LANES=$lanes $run: PASS"
    else
      echo "LANES=$lanes $run: FAIL (see $log)"
      grep '^FAIL' "$log" | head -n 3
      status=1
    fi
    index=$((index + 1))
  done

  figure=$(grep -h '^FIGURE cycles_per_mb ' "$work"/out/*.log 2>/dev/null | head -n 1 | awk '{print $3}')
  echo "LANES=$lanes cycles_per_mb ${figure:-none}"
  if [ -z "$figure" ] && printf '%s\n' "${runs[@]}" | grep -q 'test=workload'; then
    status=1
  fi
done
exit $status
