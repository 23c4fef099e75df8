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
    "$root/rtl/mdet_reciprocal.sv" "$root/rtl/mdet_valid_copy.sv" "$root/rtl/mdet_inversion.sv" "$root/tests/unit/inversion/tb_inversion.sv" \
    > "$build/build_l$lanes.log" 2>&1
  (cd "$build/vectors" && "$build/obj_l$lanes/Vtb_inversion" +count="$count") > "$build/run_l$lanes.log" 2>&1 || true
  grep -E "^LANES|UNIT" "$build/run_l$lanes.log"
  if ! grep -q "^UNIT PASS" "$build/run_l$lanes.log"; then
    status=1
  fi
done

# Random power-up state with valids before the first reset, at LANES 2.
verilator --binary --timing --assert -j 2 -Wno-fatal -GLANES=2 --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
  --top-module tb_inversion -Mdir "$build/obj_powerup" \
  "$root/rtl/mdet_reciprocal.sv" "$root/rtl/mdet_valid_copy.sv" "$root/rtl/mdet_inversion.sv" "$root/tests/unit/inversion/tb_inversion.sv" \
  > "$build/build_powerup.log" 2>&1
for seed in 1 2 3 4 5 6 7 8; do
  (cd "$build/vectors" && "$build/obj_powerup/Vtb_inversion" +count=200 +powerup +verilator+rand+reset+2 +verilator+seed+"$seed") \
    > "$build/run_powerup_$seed.log" 2>&1 || true
  echo "POWER-UP seed $seed: $(grep -E "^LANES|Assertion failed" "$build/run_powerup_$seed.log" | head -1)"
  if ! grep -q "^UNIT PASS" "$build/run_powerup_$seed.log"; then
    status=1
  fi
done
exit $status
