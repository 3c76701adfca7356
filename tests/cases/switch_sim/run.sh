#!/bin/bash
# Clock switch simulation cases

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
PYTHON=${PYTHON:-python3}
DECKS=${1:-$ROOT/build/pnr/switch}
CLOCK_REPORT=${2:-$ROOT/build/pnr/reports/clock_func_a.rpt}
KIT=${3:-${PDK_ROOT:-/opt/pdk}/asap7}
CASE=$ROOT/tests/cases/switch_sim/weak_core_out.case
FOLDER=$DECKS/weak_core_out
mkdir -p "$FOLDER"

# run the weak output gate at every corner
echo "switch sim cases: $(basename "$CASE") must miss at ss, tt and ff"
$PYTHON "$ROOT/flow/switch_sim.py" --decks "$DECKS" --work "$FOLDER" --report "$FOLDER/switch_pulse.rpt" \
  --clock-report "$CLOCK_REPORT" --kit "$KIT" --case "$CASE" --pending /dev/null 2>&1 | tee "$FOLDER/run.log" | grep -E '^switch sim: (.* simulated in|.* with Gear integration|.. shortest high .*clock report|MISSED at|PASS at|ERROR)'
code=${PIPESTATUS[0]}

# pass only on a miss at every corner
if [ "$code" -eq 0 ]; then
  echo "switch sim cases: passed $(basename "$CASE")"
  exit 1
elif [ "$code" -eq 1 ] && grep -q '^switch sim: MISSED at ss, tt, ff$' "$FOLDER/switch_pulse.rpt"; then
  echo "switch sim cases: refused $(basename "$CASE") as it should"
else
  tail -n 20 "$FOLDER/run.log"
  echo "switch sim cases: failed on $(basename "$CASE") for another reason (exit $code)"
  exit 1
fi
