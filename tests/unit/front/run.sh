#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/unit/front"
lanes_list=${LANES_LIST:-"2 4"}

mkdir -p "$build"
python3 "$here/gen_vectors.py" "$build" "${SEED:-1}"

status=0
for lanes in $lanes_list; do
  for bench in start llr; do
    case $bench in
      start) sources="$root/rtl/mdet_gram_mf.sv $root/rtl/mdet_valid_copy.sv $root/rtl/mdet_prior_map.sv $here/mdet_clock_gate.sv" ;;
      llr)   sources="$root/rtl/mdet_llr_gen.sv" ;;
    esac
    work="$build/obj_${bench}_$lanes"
    log="$build/${bench}_$lanes.log"
    verilator --binary --timing -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
      -GLANES="$lanes" -GVECTORS="\"$build/$bench.hex\"" \
      --top-module "tb_$bench" --Mdir "$work" -o "tb_$bench" \
      $sources "$here/tb_$bench.sv" > "$build/${bench}_${lanes}_build.log" 2>&1 || {
        echo "tb_$bench LANES=$lanes: build failed, see $build/${bench}_${lanes}_build.log"
        status=1
        continue
      }
    "$work/tb_$bench" > "$log" 2>&1 || true
    grep -E "^(LANES|UNIT|ERROR)" "$log" | head -n 6 | sed "s/^/tb_$bench LANES=$lanes: /"
    if ! grep -q "^UNIT PASS" "$log"; then
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
fi
exit $status
