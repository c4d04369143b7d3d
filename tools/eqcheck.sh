#!/usr/bin/env bash
# Equivalence of a netlist with its RTL

set -euo pipefail

# Resolve the sources before leaving the project's root
sources=()
for source in $EQ_FILES; do
  sources+=("$(realpath "$source")")
done
netlist=$(realpath "$EQ_NETLIST")
stages=$(realpath "$EQ_STAGES")

work=$(realpath -m "$EQ_WORK")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
echo "eqcheck: $EQ_TOP in $work"

# Copy the inputs one folder below, since eqcheck refuses links and its own folder
cp "$netlist" in/net.v
cp -r "$stages" in/stages

# Take the scan outputs off the netlist's copy, as off the reference
for port in ${EQ_REMOVE_PORTS:-}; do
  python3 - "$port" in/net.v <<'PY'
import re, sys
port, path = sys.argv[1], sys.argv[2]
text = open(path).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*" + re.escape(port) + r"\b", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", lambda m: "wire " + (m.group(1) or "") + port + ";", body, count=1)
open(path, "w").write(head + ");" + body)
PY
done

# Write the reference, macros as boxes
libs=()
for liberty in $EQ_LIBERTY; do
  libs+=(--lib "$liberty")
done
boxes=()
for box in $EQ_BOXES; do
  boxes+=(--blackbox "$box")
done
removed=()
for port in ${EQ_REMOVE_PORTS:-}; do
  removed+=(--remove-port "$port")
done
gatesyn ref --top "$EQ_TOP" --threads "$THREADS" "${libs[@]}" "${boxes[@]}" "${removed[@]}" \
  --findings in/ref.found -o in/ref.v "${sources[@]}"

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQ_TOP'"
  echo "verilog_design2_top: '$EQ_TOP'"
  echo "liberty_files: [$(printf "'%s', " $EQ_LIBERTY | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(printf "'%s', " $EQ_CLOCKS | sed 's/, $//')]"
  echo "constants: {$(printf '%s, ' $EQ_CONSTANTS | sed 's/=/: /g; s/, $//')}"
  echo "hints: ['in/stages', 'in/ref.v.boxes']"
  # With several clocks the control rule stops the proof; crossings are then left to sign-off
  if [[ -n ${EQ_CONTROL_RULE:-} ]]; then
    echo "control_rule: $EQ_CONTROL_RULE"
  fi
  echo "threads: $THREADS"
  echo "budget_wall_s: ${EQ_WALL:-1800}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} >job.yaml

# Prove, and pass on exit 0 alone
status=0
eqcheck --config job.yaml >run.log 2>&1 || status=$?
grep -m1 "Verdict:" run.log | sed 's/.*Verdict:/eqcheck verdict:/' | cut -c1-400 || true
exit $status
