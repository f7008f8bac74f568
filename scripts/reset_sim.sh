#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/reset_sim
mkdir -p "$out"
netlist=${1:-}

# KIT CELL MODELS
# The kit ships functional models under its RVT names only; the design uses LVT and SLVT cells.
cells="$out/cells.v"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
for flavor in L SL R; do
    cat "$kit"/asap7sc7p5t_*_RVT_TT_*.v | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g"
done > "$cells"

# SOURCES
if [ -n "$netlist" ]; then
    sources=("$netlist")
else
    echo "usage: scripts/reset_sim.sh NETLIST (Icarus cannot read the RTL's packed struct arrays)"; exit 1
fi

iverilog -g2012 -o "$out/sim.vvp" -s reset_sim_tb \
    tests/reset_sim_tb.sv tb/fakeram7_256x34_model.sv "$cells" "${sources[@]}" 2>&1 | tee "$out/compile.log"
timeout 600 vvp -n "$out/sim.vvp" | tee "$out/sim.log"
grep -q '^RESET_SIM PASS' "$out/sim.log"
