#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()
open_steps=()

# Run one step and count it
# A failing step whose name stands as a key in signoff/pending is an open
# item, and a listed step that passes must have its row removed.
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  local listed=no
  if grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    listed=yes
  fi
  if "$@" > "$out/$name.log" 2>&1; then
    if [ "$listed" = yes ]; then
      failed=$((failed + 1))
      failures+=("$name")
      echo "=== $name passed, but signoff/pending still lists it: remove the row"
    else
      passed=$((passed + 1))
      echo "=== $name passed in $((SECONDS - start)) s"
    fi
  elif [ "$listed" = yes ]; then
    open_steps+=("$name")
    echo "=== $name open, as signoff/pending lists it: $(grep "^$name[[:space:]]" signoff/pending | head -1)"
    tail -n 5 "$out/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 30 "$out/$name.log"
  fi
}

# Run one flow gate and count it
# A gate is never open as a whole step. flow_gate.py reads its own rows of
# signoff/pending, which can list only a setup figure with its bound, and it
# prints FLOW-GATE OPEN while that figure stands within the bound.
gate() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    if grep -q "^FLOW-GATE OPEN" "$out/$name.log"; then
      open_steps+=("$name")
      echo "=== $name open: $(grep "^FLOW-GATE OPEN" "$out/$name.log" | head -1)"
    else
      passed=$((passed + 1))
      echo "=== $name passed in $((SECONDS - start)) s"
    fi
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 30 "$out/$name.log"
  fi
}

# Run a step beside the others
# The step runs in a subshell of its own, whose verdict collect counts once
# it has ended. Steps that need no layout start at once, and those that need
# only the tile run while the top is built.
spawned=()
spawn() {
  local name=$1
  shift
  (
    passed=0
    failed=0
    failures=()
    open_steps=()
    step "$name" "$@"
    [ "$failed" -eq 0 ] || exit 1
    [ "${#open_steps[@]}" -eq 0 ] || exit 2
  ) > "$out/$name.step" 2>&1 &
  spawned+=("$!:$name")
}

collect() {
  local entry pid name code
  for entry in "${spawned[@]}"; do
    pid=${entry%%:*}
    name=${entry#*:}
    wait "$pid"
    code=$?
    cat "$out/$name.step"
    case $code in
      0) passed=$((passed + 1)) ;;
      2) open_steps+=("$name") ;;
      *) failed=$((failed + 1)); failures+=("$name") ;;
    esac
  done
  spawned=()
}

# Check the function at both levels and run the bench beside the flow
spawn function_top signoff run signoff/top.toml --only lock,design,bench,mutants,coverage --out "$out/signoff_top_function"
spawn function_tile signoff run signoff/tile.toml --only lock,design,bench,mutants,coverage --out "$out/signoff_tile_function"
spawn bench_extra make bench-extra
spawn two_block make two-block

# Build both levels through the flow
step tile make tile NUM_THREADS="$threads"
gate tile_gate python3 scripts/flow_gate.py --level tile --figures build/tile/reports/8_final_summary.txt \
  --setup wns_ps --hold hold_ps --drc build/tile/reports/7_route_drc.rpt
spawn tile_equiv make tile-equiv NUM_THREADS="$threads"
spawn tile_early make tile-early NUM_THREADS="$threads"
step top make top NUM_THREADS="$threads"
gate top_gate python3 scripts/flow_gate.py --level top --figures build/top/reports/final_figures.txt \
  --setup setup_SS_ps --hold hold_ps --drc build/top/reports/eco_close_drc.rpt
step top_equiv make top-equiv NUM_THREADS="$threads"
step top_early make top-early NUM_THREADS="$threads"
step floorplan_check make top-check

# Run the project's own quick checks
step reset_x make reset-x CHECK_TILE_NETLIST=build/tile/8_final.v CHECK_TOP_NETLIST=build/top/final.v
step shift_sim make shift-sim CHECK_TILE_NETLIST=build/tile/8_final.v CHECK_TOP_NETLIST=build/top/final.v
step vt_share make vt-share CHECK_TILE_DEF=build/tile/8_final.def CHECK_TOP_DEF=build/top/final.def
step hold_area make hold-area CHECK_TILE_DEF=build/tile/8_final.def CHECK_TOP_DEF=build/top/final.def

# Collect the steps that ran beside the flow
echo "=== waiting for the steps that ran beside the flow"
collect

# Report
if [ "${#open_steps[@]}" -gt 0 ]; then
  echo "open steps, listed in signoff/pending: ${open_steps[*]}"
fi
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
