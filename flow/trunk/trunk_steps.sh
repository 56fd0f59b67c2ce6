#!/bin/bash
# Clock trunks routed ahead of the signal nets
# usage: trunk_steps.sh RESULTS_DIR WORK_DIR [THREADS]
# Reads RESULTS_DIR/5_1_grt.odb and route.guide, writes RESULTS_DIR/5_2_route.odb. TECH_LEF,
# SC_LEF and ADDITIONAL_LEFS come from the flow's environment.
set -euo pipefail
results=$1
work=$2
threads=${3:-6}
here=$(dirname "$(readlink -f "$0")")
lefs="$TECH_LEF $SC_LEF $ADDITIONAL_LEFS"
export LD_PRELOAD=${LD_PRELOAD:-/usr/lib/x86_64-linux-gnu/libjemalloc.so.2}
mkdir -p "$work"

echo "trunk_steps: trunk nets alone, M2 to M4 closed outside their pins"
openroad -python -exit -no_splash "$here/trunk_prep.py" "$results/5_1_grt.odb" "$work/trunk.odb" \
  "$work/trunk_nets.txt" --def "$work/design.def"

echo "trunk_steps: route the trunk nets"
TRUNK_DB=$work/trunk.odb TRUNK_THREADS=$threads TRUNK_DRC=$work/trunk_drc.rpt TRUNK_ROUTED=$work/trunk_routed \
  openroad -exit -no_splash "$here/trunk_route.tcl" > "$work/trunk_route.log" 2>&1
openroad -python -exit -no_splash "$here/trunk_layers.py" "$work/trunk_routed.odb" --nets "$work/trunk_nets.txt"

echo "trunk_steps: route the other nets around the held trunks"
# shellcheck disable=SC2086
openroad -python -exit -no_splash "$here/trunk_hold.py" --lef $lefs --def "$work/design.def" \
  --guides "$results/route.guide" --trunk "$work/trunk_routed.odb" --nets "$work/trunk_nets.txt" \
  --output "$work/held_routed.def" --drc "$work/held_drc.rpt" --threads "$threads" > "$work/trunk_hold.log" 2>&1

echo "trunk_steps: splice the trunk wiring back"
python3 "$here/trunk_splice.py" "$work/held_routed.def" "$work/trunk_routed.def" "$work/trunk_nets.txt" \
  "$work/5_2_route.def"
TRUNK_LEFS=$lefs TRUNK_DEF=$work/5_2_route.def TRUNK_ODB=$results/5_2_route.odb \
  openroad -exit -no_splash "$here/def_to_odb.tcl"
openroad -python -exit -no_splash "$here/trunk_layers.py" "$results/5_2_route.odb"
