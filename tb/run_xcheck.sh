#!/usr/bin/env bash
# Four-state reset check of olf's control outputs, with the run that must fail
set -u
cd "$(dirname "$0")/.."

tools_mk=${TOOLS_MK:-tools/tools.mk}
if [ ! -f "$tools_mk" ]; then
  echo "run_xcheck: $tools_mk not found" >&2
  exit 2
fi

work=${XCHECK_WORK:-build/tb/xcheck}
rm -rf "$work"
mkdir -p "$work"
python3 -c "import json; d = json.load(open('design.json')); \
print('\n'.join(d['files'] + [f for f in d['bench']['files'] if f != 'tb/olf_tb.sv'] + ['tb/reset_xcheck.sv']))" \
  > "$work/files.f" || exit 2

# Run 0 checks after reset has acted; run 1 checks from the first edge and must see unknown outputs
printf '%s\n' "+period_ns=0.943" "+before_reset +period_ns=0.943" > "$work/runs.txt"
make -s -f "$tools_mk" sim-batch SIM_FILELIST="$work/files.f" SIM_TOP=reset_xcheck \
  SIM_ROWS="$work/runs.txt" SIM_OUT="$work/out"

last_line() {
  grep -v '^[[:space:]]*$' "$1" 2>/dev/null | tail -n 1
}

status=0
if [ "$(cat "$work/out/0.status" 2>/dev/null)" = 0 ] && [ "$(last_line "$work/out/0.log")" = "BENCH PASS" ] \
   && ! grep -q 'BENCH FAIL' "$work/out/0.log"; then
  echo "reset check: PASS"
else
  echo "reset check: FAIL (see $work/out/0.log)"
  grep '^FAIL' "$work/out/0.log" | head -n 5
  status=1
fi
if grep -q 'BENCH FAIL' "$work/out/1.log" 2>/dev/null; then
  echo "check before reset: fails as it must"
else
  echo "check before reset: did not fail, so the reset check cannot see unknown values (see $work/out/1.log)"
  status=1
fi
exit $status
