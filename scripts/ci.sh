#!/usr/bin/env bash
# Continuous integration

set -uo pipefail

log_dir=build/ci/lanes
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Run one step of a lane, and write its result to the lane's tally
step() {
  local lane=$1 name=$2
  shift 2
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    echo "--- $name: passed in $((SECONDS - start)) s"
    echo "passed $name" >>"$log_dir/$lane.tally"
  else
    echo "--- $name: FAILED in $((SECONDS - start)) s"
    echo "failed $name" >>"$log_dir/$lane.tally"
    return 1
  fi
}

# Judge lock, design, bench and coverage of one level, then draw its mutants
# Mutants need a passing bench, so they count as failed when it fails.
function_lane() {
  local level=$1
  if step "$level" "function $level" signoff run "signoff/$level.toml" -j 4 --only lock,design,bench,coverage \
    --out "build/ci/$level.function"; then
    step "$level" "mutants $level" signoff run "signoff/$level.toml" -j 4 --only mutants \
      --out "build/ci/$level.mutants"
  else
    echo "failed mutants $level (not run, the bench failed)" >>"$log_dir/$level.tally"
  fi
}

# Run the bench of both levels at the 128 MHz grade
grade_lane() {
  local level
  for level in trk_part organdy_trk; do
    step g128 "bench ${level}_g128" signoff run "signoff/${level}_g128.toml" -j 4 --only design,bench \
      --out "build/ci/${level}_g128.bench"
  done
}

# Lint, lay out the partition through placement and prove it, prove the top's netlist, place
# both outlines of the top on the placed partition and check their floorplans, and hold both
# levels' constraints to their limits
# Each step runs even after a failure, and make stops those whose inputs are missing.
layout_lane() {
  local target outline
  local placed_views=(PART_LEF_FOR_TOP=build/pnr/trk_part/trk_part_placed.lef
    PART_LIB_FOR_TOP=build/pnr/trk_part/trk_part_placed_slow.lib)
  for target in "lint:lint" "synthesis trk_part:synth-part" "placement trk_part:place-part" \
    "placed check trk_part:check-placed" "equivalence trk_part:equiv-placed" \
    "floorplan check trk_part:check-floorplan" "synthesis organdy_trk:synth-top" \
    "equivalence organdy_trk:equiv-top"; do
    step layout "${target%%:*}" make --no-print-directory "${target#*:}" THREADS=4
  done
  for outline in organdy_trk organdy_trk_compact; do
    step layout "placement $outline" make --no-print-directory place-top OUTLINE=$outline THREADS=4 \
      "${placed_views[@]}"
    step layout "floorplan check $outline" make --no-print-directory check-floorplan-top OUTLINE=$outline \
      THREADS=4 "${placed_views[@]}"
  done
  step layout "floorplan check organdy_trk_compact on a die 3,000 um wide" \
    make --no-print-directory check-floorplan-bad-top OUTLINE=organdy_trk_compact THREADS=4 "${placed_views[@]}"
  for target in "early trk_part:early-part" "early organdy_trk:early-top"; do
    step layout "${target%%:*}" make --no-print-directory "${target#*:}" THREADS=4
  done
}

# Judge the design, bench, coverage and mutants of the top with the ECO's patch applied, in the
# patched copy that make writes
eco_lane() {
  if step eco "patched copy" make --no-print-directory eco-tree; then
    local tree
    tree=$(make --no-print-directory -s print-eco-tree)
    if step eco "function organdy_trk after the ECO" bash -c "cd '$tree' && signoff run signoff/organdy_trk.toml \
      -j 4 --only design,bench,coverage --out build/ci/organdy_trk_eco.function"; then
      step eco "mutants organdy_trk after the ECO" bash -c "cd '$tree' && signoff run signoff/organdy_trk.toml \
        -j 4 --only mutants --out build/ci/organdy_trk_eco.mutants"
      step eco "bench organdy_trk_g128 after the ECO" bash -c "cd '$tree' && signoff run \
        signoff/organdy_trk_g128.toml -j 4 --only design,bench --out build/ci/organdy_trk_eco_g128.bench"
    else
      echo "failed mutants organdy_trk after the ECO (not run, the bench failed)" >>"$log_dir/eco.tally"
    fi
  else
    echo "failed function organdy_trk after the ECO (no patched copy)" >>"$log_dir/eco.tally"
  fi
}

# Run the lanes side by side, four threads each
# The ECO's lane runs only when eco/ holds a change.
lanes=(trk_part organdy_trk g128 layout)
function_lane trk_part >"$log_dir/trk_part.log" 2>&1 &
function_lane organdy_trk >"$log_dir/organdy_trk.log" 2>&1 &
grade_lane >"$log_dir/g128.log" 2>&1 &
layout_lane >"$log_dir/layout.log" 2>&1 &
if compgen -G "eco/*.patch" >/dev/null; then
  lanes+=(eco)
  eco_lane >"$log_dir/eco.log" 2>&1 &
else
  echo "ECO lane not run: eco/ holds no change"
fi
wait

# Print each lane's log, and count its steps
passed=0
failed=0
for lane in "${lanes[@]}"; do
  echo "##### lane $lane"
  cat "$log_dir/$lane.log"
  if [[ ! -s "$log_dir/$lane.tally" ]]; then
    echo "failed: lane $lane ran no step"
    failed=$((failed + 1))
    continue
  fi
  while read -r result name; do
    if [[ $result == passed ]]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "failed: $name"
    fi
  done <"$log_dir/$lane.tally"
done

# Sum up, and keep the count for the caller's last line
echo "$passed passed, $failed failed" | tee build/ci/summary.txt
[[ $failed -eq 0 ]]
