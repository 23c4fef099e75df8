#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=${1:?usage: tests/scan/run.sh DATABASE.odb or NETLIST.v}
name=$(basename "${design%.*}")
build="$root/build/scan/$name"
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
start=$(date +%s)

fail() {
  printf 'FAIL  %-22s %s\n' "$1" "$2"
  echo "SCAN FAIL"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"
[ -f "$design" ] || fail scan_netlist "$design is missing"

# NETLIST
case $design in
  *.odb)
    SCAN_DATABASE=$design SCAN_NETLIST="$build/written.v" \
      openroad -exit -no_init -threads 2 "$here/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 ||
      fail scan_netlist "write_verilog failed, see $build/write_netlist.log"
    source_netlist="$build/written.v" ;;
  *.v)
    source_netlist=$design ;;
  *)
    fail scan_netlist "$design is neither a database nor a netlist" ;;
esac

# The kit ships Verilog models of its RVT cells only. LVT and SLVT cells have the same
# functions, so the netlist is mapped onto the RVT names for simulation.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$source_netlist" > "$build/netlist.v"

# STRUCTURE
status=0
python3 "$here/scan_chains.py" structure "$build/netlist.v" "$build/chains.txt" || status=1
[ -s "$build/chains.txt" ] || fail scan_structure "no chain table written"
longest=$(tail -n +2 "$build/chains.txt" | sort -n | tail -n 1 | cut -d' ' -f1)
cycles=$((longest + 512))
python3 "$here/scan_chains.py" trim "$build/netlist.v" "$build/shift.v" || fail scan_trim "netlist not read"

# BUILD
# The kit's sequential cells are UDP tables, which Verilator does not read. The UDP
# guards are defined so that the combinational cell files skip them, and the scan flop,
# lockup latch, clock gate and macros come from the project's own models.
defines=()
for udp in dff dff_err dff_r dff_r_err dff_s dff_s_err dff_sr_0 dff_sr_1 dff_sr_err \
           latch latch_r latch_s latch_sr_0 latch_sr_1; do
  defines+=("+define+_udp_def_altos_${udp}_")
done
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps "${defines[@]}" \
  --top-module tb_scan_shift --Mdir "$build/obj" -o tb_scan_shift \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/empty.v" \
  "$root/tb/sim_models/icg_asap7.sv" "$root/tb/sim_models/fakeram_256x128.sv" \
  "$root/tb/sim_models/fakeram7_2048x39.sv" "$here/scan_cells.sv" \
  "$build/shift.v" "$here/tb_scan_shift.sv" > "$build/build.log" 2>&1 ||
  fail scan_build "Verilator failed, see $build/build.log"

# SHIFT
timeout 300 "$build/obj/tb_scan_shift" +cycles="$cycles" +trace="$build/trace.txt" > "$build/sim.log" 2>&1 ||
  fail scan_shift "simulation failed or ran past 5 minutes, see $build/sim.log"
python3 "$here/scan_chains.py" judge "$build/chains.txt" "$build/trace.txt" || status=1

echo "scan shift of $name: $cycles cycles, $(( $(date +%s) - start )) s"
if [ $status -eq 0 ]; then
  echo "SCAN PASS"
else
  echo "SCAN FAIL"
fi
exit $status
