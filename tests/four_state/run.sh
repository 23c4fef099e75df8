#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build="$root/build/four_state"
start=$(date +%s)

fail() {
  printf 'FAIL  %-22s %s\n' "$1" "$2"
  echo "FOUR-STATE FAIL"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"

# ELABORATION
# Icarus cannot read the lane's unpacked array parameters or the prior mapper's table
# function, and it never updates one divider operand of the inversion, whose LLRs then
# stay unknown. The RTL is therefore elaborated by read_slang and simulated as Verilog.
sources=()
for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json"); do
  sources+=("$rtl/$(basename "$file")")
done
models=("$root/tb/sim_models/fakeram_256x128.sv" "$root/tb/sim_models/fakeram7_2048x39.sv" "$root/tb/sim_models/icg_asap7.sv")
yosys -q -l "$build/elaborate.log" \
  -p "read_slang --top mdet ${sources[*]} ${models[*]}; hierarchy -check -top mdet; bwmuxmap; write_verilog -noattr $build/mdet.v" \
  > /dev/null 2>&1 || fail four_state_build "read_slang failed, see $build/elaborate.log"

# SIMULATION
iverilog -g2012 -o "$build/four_state.vvp" -s tb_four_state "$build/mdet.v" "$here/tb_four_state.sv" \
  > "$build/compile.log" 2>&1 || fail four_state_build "Icarus failed, see $build/compile.log"
timeout 600 vvp -n "$build/four_state.vvp" > "$build/sim.log" 2>&1 ||
  fail four_state_run "vvp failed or ran past 10 minutes, see $build/sim.log"

# RTL assertions report through Icarus as errors at a line of the elaborated netlist.
grep -E "^(PASS|FAIL) " "$build/sim.log" || true
assertions=$(grep -c "^ERROR: $build/mdet.v:" "$build/sim.log" || true)
if [ "$assertions" -eq 0 ]; then
  printf 'PASS  %-22s %s\n' rtl_assertions "none failed"
else
  first=$(grep -m 1 "^ERROR: $build/mdet.v:" "$build/sim.log" | cut -d' ' -f2)
  printf 'FAIL  %-22s %s\n' rtl_assertions "$assertions failed, first at ${first#$root/}"
fi
echo "four-state run: $(( $(date +%s) - start )) s"
if [ "$assertions" -eq 0 ] && grep -q "^FOUR-STATE PASS" "$build/sim.log" && ! grep -q "^FAIL" "$build/sim.log"; then
  echo "FOUR-STATE PASS"
  exit 0
fi
echo "FOUR-STATE FAIL"
exit 1
