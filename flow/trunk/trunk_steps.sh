#!/bin/bash
# Clock trunks routed ahead of the signal nets
# usage: trunk_steps.sh RESULTS_DIR WORK_DIR [THREADS]
# Reads RESULTS_DIR/5_1_grt.odb and route.guide, writes RESULTS_DIR/5_2_route.odb. The LEFs,
# RCX_RULES and the route mend's settings come from the flow's environment.
set -euo pipefail
results=$1
work=$2
threads=${3:-8}
here=$(dirname "$(readlink -f "$0")")
lefs="$TECH_LEF $SC_LEF $ADDITIONAL_LEFS"
export LD_PRELOAD=${LD_PRELOAD:-/usr/lib/x86_64-linux-gnu/libjemalloc.so.2}
mkdir -p "$work"

run() {
  local log=$1
  shift
  if ! "$@" > "$work/$log" 2>&1; then
    tail -20 "$work/$log"
    echo "trunk_steps: FAIL, see $work/$log"
    exit 1
  fi
  grep -E '^trunk_[a-z]+: ' "$work/$log" || true
  grep 'DRT-0199' "$work/$log" | tail -1 || true
}

# The escapes depend only on the global route and the two scripts that make them. As make
# does for a stage, they are kept when every output of the step is newer than those inputs
# and the escape route left no violation (an empty rule report), so that a restart after a
# stop in a later step does not route them again.
escapes_current() {
  local f
  for f in design.def escapes.txt trunk_nets.txt escape_routed.odb escape_routed.def escape_drc.rpt; do
    [[ -f $work/$f ]] || return 1
    [[ $work/$f -nt $results/5_1_grt.odb && $work/$f -nt $here/trunk_escape.py && $work/$f -nt $here/trunk_pass.tcl ]] \
      || return 1
  done
  [[ ! -s $work/escape_drc.rpt ]] && grep -q 'DRT-0180' "$work/escape_route.log"
}

echo "trunk_steps: escape every trunk pin to an M5 stub"
if escapes_current; then
  echo "trunk_steps: escapes newer than the global route and their scripts, with no violation; kept"
else
  run escape.log openroad -python -exit -no_splash "$here/trunk_escape.py" "$results/5_1_grt.odb" "$work/escape.odb" \
    "$work/escapes.txt" --nets "$work/trunk_nets.txt" --def "$work/design.def"
  run escape_route.log env TRUNK_DB="$work/escape.odb" TRUNK_THREADS="$threads" TRUNK_LAYERS=M2-M5 \
    TRUNK_DRC="$work/escape_drc.rpt" TRUNK_ROUTED="$work/escape_routed" openroad -exit -no_splash "$here/trunk_pass.tcl"
fi

# The trunk route is kept on the same terms, when it is newer than the escapes and
# its own scripts; the mend below rewrites it in place.
upper_current() {
  local f
  for f in upper_routed.odb upper_routed.def upper_drc.rpt; do
    [[ -f $work/$f ]] || return 1
    [[ $work/$f -nt $work/escape_routed.odb && $work/$f -nt $here/trunk_upper.py && $work/$f -nt $here/trunk_pass.tcl ]] \
      || return 1
  done
  [[ ! -s $work/upper_drc.rpt ]] && grep -q 'DRT-0180' "$work/upper_route.log"
}

echo "trunk_steps: route the trunk nets on M5 and M6"
if escapes_current && upper_current; then
  echo "trunk_steps: trunk route newer than the escapes and its scripts, with no violation; kept"
else
  run upper.log openroad -python -exit -no_splash "$here/trunk_upper.py" "$results/5_1_grt.odb" \
    "$work/escape_routed.odb" "$work/escapes.txt" "$work/upper.odb"
  run upper_route.log env TRUNK_DB="$work/upper.odb" TRUNK_THREADS="$threads" TRUNK_LAYERS=M5-M6 \
    TRUNK_DRC="$work/upper_drc.rpt" TRUNK_ROUTED="$work/upper_routed" openroad -exit -no_splash "$here/trunk_pass.tcl"
fi

# Join escapes and trunk routes and check the whole die for markers between two
# trunk nets, where one session's wiring meets the other's; route again a trunk
# net in each and check again, up to TRUNK_MEND_ROUNDS times
echo "trunk_steps: join escapes and trunk routes, and judge them"
rounds=${TRUNK_MEND_ROUNDS:-3}
for ((round = 1; ; round++)); do
  run merge.log python3 "$here/trunk_merge.py" "$work/design.def" "$work/escape_routed.def" "$work/upper_routed.def" \
    "$work/escapes.txt" "$work/trunk.def"
  # shellcheck disable=SC2086
  run trunk_import.log openroad -python -exit -no_splash "$here/trunk_import.py" --lef $lefs --def "$work/trunk.def" \
    --source "$results/5_1_grt.odb" --output "$work/trunk_routed.odb"
  run "between_$round.log" env TRUNK_DB="$work/trunk_routed.odb" TRUNK_WORK="$work/between" \
    TRUNK_NETS="$work/trunk_nets.txt" TRUNK_CHECK_TILES="4 3" TRUNK_REPORT="$work/between_$round.rpt" \
    TRUNK_MARKERS="$work/between_$round.txt" openroad -exit -no_splash -threads "$threads" "$here/trunk_between.tcl"
  if [[ ! -s $work/between_$round.txt ]]; then
    break
  fi
  if ((round > rounds)); then
    echo "trunk_steps: FAIL, markers between trunk nets left after $rounds mends, see $work/between_$round.txt"
    exit 1
  fi
  run "mend_$round.log" env TRUNK_DB="$work/upper_routed.odb" TRUNK_DEF="$work/upper_routed.def" \
    TRUNK_WORK="$work/mend_$round" TRUNK_MARKERS="$work/between_$round.txt" TRUNK_LAYERS=M5-M6 \
    TRUNK_ESCAPES="$work/escapes.txt" TRUNK_STUB_GAP=0.040 \
    openroad -exit -no_splash -threads "$threads" "$here/trunk_mend.tcl"
done
run trunk_layers.log openroad -python -exit -no_splash "$here/trunk_layers.py" "$work/trunk_routed.odb" \
  --nets "$work/trunk_nets.txt"
run trunk_connected.log openroad -python -exit -no_splash "$here/trunk_connected.py" "$work/trunk_routed.odb" \
  "$work/trunk_routed.spef"

echo "trunk_steps: route the other nets around the held trunks"
# shellcheck disable=SC2086
run trunk_hold.log openroad -python -exit -no_splash "$here/trunk_hold.py" --lef $lefs --def "$work/design.def" \
  --guides "$results/route.guide" --trunk "$work/trunk_routed.odb" --trunk-def "$work/trunk.def" \
  --nets "$work/trunk_nets.txt" --output "$work/held_routed.def" --drc "$work/held_drc.rpt" --threads "$threads"

echo "trunk_steps: splice the trunk wiring back"
run splice.log python3 "$here/trunk_splice.py" "$work/held_routed.def" "$work/trunk.def" "$work/trunk_nets.txt" \
  "$work/5_2_route.def"
# shellcheck disable=SC2086
run import.log openroad -python -exit -no_splash "$here/trunk_import.py" --lef $lefs --def "$work/5_2_route.def" \
  --source "$results/5_1_grt.odb" --output "$work/spliced.odb" --antenna-report "$work/drt_antennas.log" --routed

echo "trunk_steps: route again the signal nets in rule markers against the trunk wiring"
run clean.log env TRUNK_DB="$work/spliced.odb" TRUNK_WORK="$work" TRUNK_NETS="$work/trunk_nets.txt" \
  TRUNK_CHECK_TILES="4 3" TRUNK_CLEAN_ROUNDS=6 TRUNK_OUTPUT="$work/cleaned.odb" \
  openroad -exit -no_splash -threads "$threads" "$here/trunk_clean.tcl"
grep -E 'FLW-09(76|77|79|88)' "$work/clean.log" | grep -v 'FLW-0976\] Route mend: [A-Z]' || true

echo "trunk_steps: judge the routed database"
run layers.log openroad -python -exit -no_splash "$here/trunk_layers.py" "$work/cleaned.odb"
run connected.log openroad -python -exit -no_splash "$here/trunk_connected.py" "$work/cleaned.odb" \
  "$work/5_2_route.spef"
mv "$work/cleaned.odb" "$results/5_2_route.odb"
echo "trunk_steps: wrote $results/5_2_route.odb"
