#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/inversion
count=${COUNT:-3000}
mkdir -p "$build"

python3 "$root/tests/unit/inversion/gen_vectors.py" --out "$build/vectors" --count "$count" --seed "${SEED:-1}"

# Split the large evaluation function and cap the compiler's memory, since one
# unsplit function can take tens of gigabytes in the C++ compiler.
ulimit -v 16000000

status=0
for lanes in 1 2 4; do
  verilator --binary --timing --assert -j 2 -Wno-fatal -GLANES="$lanes" --output-split-cfuncs 1000 --top-module tb_inversion \
    -Mdir "$build/obj_l$lanes" \
    "$root/rtl/mdet_reciprocal.sv" "$root/rtl/mdet_inversion.sv" "$root/tests/unit/inversion/tb_inversion.sv" \
    > "$build/build_l$lanes.log" 2>&1
  (cd "$build/vectors" && "$build/obj_l$lanes/Vtb_inversion" +count="$count") > "$build/run_l$lanes.log" 2>&1 || true
  grep -E "^LANES|UNIT" "$build/run_l$lanes.log"
  if ! grep -q "^UNIT PASS" "$build/run_l$lanes.log"; then
    status=1
  fi
done
exit $status
