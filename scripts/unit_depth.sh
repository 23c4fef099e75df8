#!/usr/bin/env bash
# Synthesizes one module (default the block) with the block's ORFS settings and times it with
# OpenSTA at the slow corner: ideal 943 ps clock, inputs at the clock edge, no wires. Prints the
# latest arrival per unit. Usage: scripts/unit_depth.sh OUT [MODULE]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "$1")
module=${2:-mdet}
mkdir -p "$out"
rm -rf "$out/orfs"

# A unit alone gets a configuration of its own on top of the block's.
config=$root/flow/config.mk
if [ "$module" != mdet ]; then
    ports=$(grep -o -E "input\s+logic\s+(clk|core_clk)\b" "$root/rtl/$module.sv" | awk '{print $3}' | sort -u | tr '\n' ' ')
    echo "create_clock -name c -period 943 [get_ports {$ports}]" > "$out/unit.sdc"
    config=$out/config.mk
    printf 'include %s\nexport PROJECT_DIR = %s\nexport DESIGN_NAME = %s\nexport DESIGN_NICKNAME = %s\nexport SDC_FILE = %s\n' \
        "$root/flow/config.mk" "$root" "$module" "$module" "$out/unit.sdc" > "$config"
fi

make --no-print-directory -C "$FLOW_HOME" -j1 DESIGN_CONFIG="$config" WORK_HOME="$out/orfs" NUM_CORES=1 \
    LANES="${LANES:-2}" CORNER=WC VERILOG_FILES="$(ls "$root"/rtl/*.sv | tr '\n' ' ')" \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
    "$out/orfs/results/asap7/$module/base/1_2_yosys.v" > "$out/synth.log" 2>&1 \
    || { tail -20 "$out/synth.log"; echo "synthesis failed, see $out/synth.log"; exit 1; }

NETLIST="$out/orfs/results/asap7/$module/base/1_2_yosys.v" MODULE=$module OUT=$out \
    sta -no_init -exit "$root/scripts/unit_depth.tcl" > "$out/sta.log" 2>&1 \
    || { tail -20 "$out/sta.log"; echo "timing failed, see $out/sta.log"; exit 1; }
python3 "$root/scripts/unit_depth.py" "$out/endpoints.rpt"
