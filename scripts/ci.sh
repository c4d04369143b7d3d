#!/usr/bin/env bash
# Continuous integration

set -uo pipefail

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Judge lock, design, bench and coverage at both levels
for level in trk_part organdy_trk; do
  step "function $level" signoff run "signoff/$level.toml" -j "${THREADS:-4}" --only lock,design,bench,coverage --out "build/ci/$level.function"
done

# Draw mutants at each level once its bench passes
for level in trk_part organdy_trk; do
  if [[ ! " ${failures[*]} " =~ " function $level " ]]; then
    step "mutants $level" signoff run "signoff/$level.toml" --only mutants -j "${THREADS:-4}" \
      --out "build/ci/$level.mutants"
  fi
done

# Lint the RTL
step "lint" make --no-print-directory lint

# Lay out the partition through global placement and prove its netlist
step "synthesis trk_part" make --no-print-directory synth-part
step "placement trk_part" make --no-print-directory place-part
step "placed check trk_part" make --no-print-directory check-placed
step "equivalence trk_part" make --no-print-directory equiv-placed
step "floorplan check trk_part" make --no-print-directory check-floorplan

# Hold every level's constraints to its limits
step "synthesis organdy_trk" make --no-print-directory synth-top
step "early trk_part" make --no-print-directory early-part
step "early organdy_trk" make --no-print-directory early-top

# Sum up, and keep the count for the caller's last line
for name in "${failures[@]}"; do
  echo "failed: $name"
done
mkdir -p build/ci
echo "$passed passed, $failed failed" | tee build/ci/summary.txt
[[ $failed -eq 0 ]]
