#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/lane"
mkdir -p "$build"

python3 "$root/tests/unit/lane/gen_vectors.py" --out "$build/vectors" --count "${COUNT:-600}" --seed "${SEED:-1}"

status=0
for lanes in ${LANES_LIST:-1 2 4}; do
  work="$build/sim_l$lanes"
  rm -rf "$work"
  verilator --binary --timing -j 2 -Wno-fatal -O2 \
    -GLANES="$lanes" --top-module lane_tb --Mdir "$work" \
    "$root/rtl/mdet_lane.sv" "$root/rtl/mdet_min_search.sv" "$root/tests/unit/lane/lane_tb.sv" \
    > "$work.build.log" 2>&1 || { tail -20 "$work.build.log"; echo "LANES=$lanes: build failed"; status=1; continue; }
  "$work/Vlane_tb" +vectors="$build/vectors" | tee "$work.log"
  grep -q "^UNIT PASS" "$work.log" || status=1
done

exit $status
