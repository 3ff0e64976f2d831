#!/usr/bin/env bash
# both levels to GDS, each level's sign-off run, then the own checks and
# simulations; one PASS or FAIL line each, and a non-zero exit on any FAIL
set -u -o pipefail

make_command=${MAKE:-make}
signoff_command=${SIGNOFF:-signoff}
tile_cores=${TILE_CORES:-8}
top_cores=${TOP_CORES:-8}
tile_signoff_cores=${TILE_SIGNOFF_CORES:-4}
top_signoff_cores=${TOP_SIGNOFF_CORES:-10}
record=${SIGNOFF_RECORD:---record}
logs=${SIGNOFF_LOGS:-build/signoff_logs}
mkdir -p "$logs"

declare -a names=()
declare -A verdicts=()
started=$(date +%s)

stamp() {
  printf '%s %6d s  %s\n' "$(date -u +%H:%M:%S)" $(($(date +%s) - started)) "$*"
}

# a step passes on exit status 0 and, where given, a last line that matches
step() {
  local name=$1 expect=$2
  shift 2
  names+=("$name")
  stamp "start $name: $*"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  local verdict=PASS
  if ((status != 0)); then
    verdict="FAIL (exit $status, see $logs/$name.log)"
  elif [[ -n $expect ]] && ! tail -n 1 "$logs/$name.log" | grep -q -- "$expect"; then
    verdict="FAIL ($(tail -n 1 "$logs/$name.log" | cut -c 1-120))"
  fi
  verdicts[$name]=$verdict
  stamp "end $name: $verdict"
}

not_run() {
  names+=("$1")
  verdicts[$1]="FAIL (not run: $2)"
  stamp "skip $1: $2"
}

# the machine and the tools, for the run record
step versions "" bash scripts/versions.sh
cat "$logs/versions.log"

# the tile, its views and its sign-off run, which goes on while the top builds
step tile-build "" $make_command --no-print-directory tile-views TILE_CORES=$tile_cores
if [[ ${verdicts[tile-build]} == PASS ]]; then
  names+=(tile-signoff)
  stamp "start tile-signoff"
  $signoff_command run signoff/crd_tile.toml --out build/flow_tile/signoff -j $tile_signoff_cores $record \
    > "$logs/tile-signoff.log" 2>&1 &
  tile_signoff_pid=$!
  step top-build "" $make_command --no-print-directory top-final TOP_CORES=$top_cores
  wait $tile_signoff_pid
  status=$?
  if ((status == 0)) && tail -n 1 "$logs/tile-signoff.log" | grep -q '^SIGNOFF PASS'; then
    verdicts[tile-signoff]=PASS
  else
    verdicts[tile-signoff]="FAIL ($(tail -n 1 "$logs/tile-signoff.log" | cut -c 1-120), exit $status)"
  fi
  stamp "end tile-signoff: ${verdicts[tile-signoff]}"
else
  not_run tile-signoff "the tile did not build"
  not_run top-build "the tile did not build"
fi

if [[ ${verdicts[top-build]} == PASS ]]; then
  step top-signoff '^SIGNOFF PASS' $signoff_command run signoff/crd_top.toml --out build/flow_top/signoff -j $top_signoff_cores $record
else
  not_run top-signoff "the top did not build"
fi

# own checks on both routed levels, with sign-off's parasitics where its runs
# wrote them
for check in floorplan-final flat-timing tile-budgets clock-check slvt-share ir-drop power-groups; do
  if [[ ${verdicts[top-build]} == PASS ]]; then
    step $check '^PASS' $make_command --no-print-directory $check
  else
    not_run $check "the top did not build"
  fi
done
if [[ ${verdicts[top-build]} == PASS ]]; then
  step hold-census "" $make_command --no-print-directory hold-census
else
  not_run hold-census "the top did not build"
fi
step netlist-sim "" $make_command --no-print-directory netlist-sim
step four-state "" $make_command --no-print-directory four-state
step views "" $make_command --no-print-directory views
step ir-maps "" $make_command --no-print-directory ir-maps

echo
failed=0
for name in "${names[@]}"; do
  printf '%-14s %s\n' "$name" "${verdicts[$name]}"
  [[ ${verdicts[$name]} == PASS ]] || failed=$((failed + 1))
done
stamp "make signoff: ${#names[@]} steps, $failed failed"
((failed == 0))
