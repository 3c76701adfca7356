#!/bin/bash
# GDS merge cases

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
PYTHON=${PYTHON:-python3}
SOURCE=${1:-$ROOT/build/pnr/final.def}
FOLDER=${2:-$ROOT/build/units/gds}
misses=0

# make the cases
echo "gds cases: cutting a window from $SOURCE into $FOLDER"
if ! $PYTHON "$ROOT/tests/cases/gds/make_cases.py" "$SOURCE" "$FOLDER"; then
  echo "FAIL gds cases: no cases made"
  exit 1
fi

# merge the good window
echo "gds cases: good.def must pass"
if $PYTHON "$ROOT/flow/gds.py" --def "$FOLDER/good.def" --gds "$FOLDER/good.gds" > "$FOLDER/good.log" 2>&1 \
    && grep -q '^gds: PASS' "$FOLDER/good.log"; then
  grep -E 'empty cell|vias placed' "$FOLDER/good.log"
else
  tail -n 20 "$FOLDER/good.log"
  echo "MISS gds cases: good.def was refused"
  misses=$((misses + 1))
fi

# refuse each bad window for its own reason
for item in "no_layout:has no layout after the merge" "lost_via:placed in the GDS, 1 in the DEF"; do
  name=${item%%:*}
  message=${item#*:}
  echo "gds cases: $name.def must fail"
  if $PYTHON "$ROOT/flow/gds.py" --def "$FOLDER/$name.def" --gds "$FOLDER/$name.gds" > "$FOLDER/$name.log" 2>&1; then
    echo "MISS gds cases: $name.def was passed"
    misses=$((misses + 1))
  elif grep -q "^gds: FAIL .*$message" "$FOLDER/$name.log" && [ ! -e "$FOLDER/$name.gds" ]; then
    grep '^gds: FAIL' "$FOLDER/$name.log" | head -n 1
  else
    tail -n 20 "$FOLDER/$name.log"
    echo "MISS gds cases: $name.def failed for another reason"
    misses=$((misses + 1))
  fi
done

# judge
if [ "$misses" -ne 0 ]; then
  echo "FAIL gds cases: $misses misses, logs in $FOLDER"
  exit 1
fi
echo "PASS gds cases"
