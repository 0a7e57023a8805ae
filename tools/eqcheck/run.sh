#!/usr/bin/env bash
# Equivalence run
set -euo pipefail

for name in EQUIV_TOP EQUIV_NETLIST EQUIV_STAGES EQUIV_WORK EQUIV_RTL EQUIV_LIBS EQUIV_CLOCKS EQUIV_CONSTANTS EQUIV_REMOVE EQUIV_WALL_S EQUIV_THREADS; do
  if [ -z "${!name:-}" ]; then
    echo "eqcheck job: $name is not set" >&2
    exit 2
  fi
done
here=$(cd "$(dirname "$0")" && pwd)
root=$(pwd)

# Take a path from the project root unless it is absolute
from_root() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$root/$1" ;;
  esac
}

# Use the real folder
# The checker refuses paths through links and inputs in its own folder, so it runs in the resolved build
# folder with its inputs one level down.
mkdir -p "$EQUIV_WORK"
work=$(realpath "$EQUIV_WORK")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Write the reference
echo "eqcheck job: reference of $EQUIV_TOP from the RTL"
options=()
for port in $EQUIV_REMOVE; do
  options+=(--remove-port "$port")
done
for lib in $EQUIV_LIBS; do
  options+=(--lib "$lib")
done
sources=()
for file in $EQUIV_RTL; do
  sources+=("$(from_root "$file")")
done
gatesyn ref --top "$EQUIV_TOP" --threads "$EQUIV_THREADS" "${options[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}"

# Copy the netlist without the scan outputs
python3 "$here/remove_ports.py" "$(from_root "$EQUIV_NETLIST")" "$work/in/net.v" "$EQUIV_TOP" $EQUIV_REMOVE
cp -r "$(realpath "$(from_root "$EQUIV_STAGES")")" "$work/in/stages"

# Write the job
# The lockup latches and the gated clock have no partner in the RTL, so the pulse rule is off and glitches
# and crossings are left to sign-off.
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
libs=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {$EQUIV_CONSTANTS}
control_rule: off
hints: ['in/stages']
budget_wall_s: $EQUIV_WALL_S
threads: $EQUIV_THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  echo "golden_x: dont_care" >> "$work/job.yaml"
  sed -i '/^golden_x: free$/d' "$work/job.yaml"
  echo "eqcheck job: the reference holds unknown values, so they may take any value"
fi

# Run the check
# Only exit 0 is a pass: 1 is a difference and 2 or more is no answer.
echo "eqcheck job: $EQUIV_NETLIST against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "eqcheck job: FAIL (exit $status), see $work/eqcheck.log" >&2
  exit 1
fi
echo "eqcheck job: PASS, $EQUIV_NETLIST equals the RTL of $EQUIV_TOP"
