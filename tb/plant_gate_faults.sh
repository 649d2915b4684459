#!/usr/bin/env bash
# Plants one clock-gate fault at a time in a build copy of olf_xpose.sv and runs the bench on it
set -u
cd "$(dirname "$0")/.."

tools_mk=${TOOLS_MK:-tools/tools.mk}
if [ ! -f "$tools_mk" ]; then
  echo "plant_gate_faults: $tools_mk not found" >&2
  exit 2
fi

# Each fault: a name, the exact line of rtl/olf_xpose.sv that it replaces, and the line put in its place.
# A gate held open writes its registers every cycle, and an enable that never rises freezes them.
faults=(
  "band_position_open"
  "          .en      (luma_shift | band_hit[0][b][c]),"
  "          .en      ((b == 4 && c == 8) ? 1'b1 : (luma_shift | band_hit[0][b][c])),"

  "band_group_stuck"
  "          .en      (luma_shift),"
  "          .en      ((c == 10 && k == 1) ? 1'b0 : luma_shift),"

  "chroma_position_stuck"
  "            .en      (chroma_shift | band_hit[p+1][b][c]),"
  "            .en      ((b == 6 && p == 1 && c == 7) ? chroma_shift : (chroma_shift | band_hit[p+1][b][c])),"

  "luma_entry_stuck"
  "        .en      (group_enable[g]),"
  "        .en      ((e == 1 && g == 3) ? 1'b0 : group_enable[g]),"

  "held_open"
  "        .en      (luma_hold),"
  "        .en      ((h == 0 && g == 1) ? 1'b1 : luma_hold),"

  "chroma_bank_stuck"
  "        .en      (chroma_row == 4'(r) && (from_store || chroma_rb)),"
  "        .en      ((r == 3 && p == 1) ? 1'b0 : (chroma_row == 4'(r) && (from_store || chroma_rb))),"

  "carry_open"
  "      .en      (luma_shift & luma_carry),"
  "      .en      ((k == 5) ? 1'b1 : (luma_shift & luma_carry)),"
)

runs=("+test=patterns +seed=1" "+test=pictures" "+test=sweep" "+test=workload")

last_line() {
  grep -v '^[[:space:]]*$' "$1" 2>/dev/null | tail -n 1
}

status=0
for ((i = 0; i < ${#faults[@]}; i += 3)); do
  name=${faults[i]}
  original=${faults[i+1]}
  planted=${faults[i+2]}
  work=${FAULTS_WORK:-build/tb}/gate_faults/$name
  rm -rf "$work"
  mkdir -p "$work"

  ORIGINAL="$original" PLANTED="$planted" python3 - rtl/olf_xpose.sv "$work/olf_xpose.sv" <<'EOF'
import os, sys
text = open(sys.argv[1]).read()
lines = text.split("\n")
hits = [n for n, line in enumerate(lines) if line == os.environ["ORIGINAL"]]
if len(hits) != 1:
    sys.exit(f"the line to replace occurs {len(hits)} times")
lines[hits[0]] = os.environ["PLANTED"]
open(sys.argv[2], "w").write("\n".join(lines))
EOF
  if [ $? != 0 ]; then
    echo "$name: fault not planted"
    status=1
    continue
  fi

  python3 -c "import json, sys; d = json.load(open('design.json')); \
print('\n'.join([sys.argv[1] if f == 'rtl/olf_xpose.sv' else f for f in d['files']] + d['bench']['files']))" \
    "$work/olf_xpose.sv" > "$work/files.f" || exit 2
  printf '%s +period_ns=0.943\n' "${runs[@]}" > "$work/runs.txt"
  make -s -f "$tools_mk" sim-batch SIM_FILELIST="$work/files.f" SIM_TOP=olf_tb \
    SIM_ROWS="$work/runs.txt" SIM_OUT="$work/out" > "$work/batch.log" 2>&1

  # The fault is caught when a run ends without BENCH PASS
  caught=""
  index=0
  for run in "${runs[@]}"; do
    if [ "$(last_line "$work/out/$index.log")" != "BENCH PASS" ]; then
      caught="$caught ${run#+test=}"
    fi
    index=$((index + 1))
  done
  if [ -n "$caught" ]; then
    echo "$name: caught by$caught"
    grep -h '^FAIL' "$work"/out/*.log | head -n 1
  else
    echo "$name: NOT caught, every run passed"
    status=1
  fi
done
exit $status
