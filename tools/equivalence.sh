#!/usr/bin/env bash
# Equivalence of a layout netlist and the RTL
set -euo pipefail

work=$1
netlist=$2
stages=$3
shift 3
sources=("$@")

for file in "$netlist" "${sources[@]}" $SYNTH_LIB_FILE $MACRO_LIBS; do
  if [ ! -s "$file" ]; then
    echo "eqcheck: missing input $file"
    exit 1
  fi
done
if [ ! -d "$stages" ]; then
  echo "eqcheck: missing synthesis stages $stages"
  exit 1
fi

# Make the work folder
# eqcheck refuses inputs in its working folder and paths through links, so
# the job runs in the real folder with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
library_args=()
for lib in $SYNTH_LIB_FILE $MACRO_LIBS; do
  library_args+=(--lib "$lib")
done

# Write the reference of the RTL
# The scan outputs are off the reference: the RTL ties them low.
echo "eqcheck: writing the reference of the RTL"
gatesyn ref --top "$DESIGN_NAME" "${library_args[@]}" --remove-port scan_out --threads "$NUM_CORES" \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" "${sources[@]}"

# Show findings on unknown values
# The job keeps golden_x: free, so the netlist must agree for every value
# of an x in the reference. An x that the netlist fixes then shows as a
# difference, never as a pass.
grep -E '^(x|undriven|full_case|parallel_case|z)\b' "$work/in/findings.txt" | sed 's/^/eqcheck: reference finding: /' || true

# Copy the netlist without its scan outputs
# The port becomes a wire, so the chains still end on it.
python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck: the netlist has no scan_out port")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if count != 1:
    sys.exit("eqcheck: no output declaration of scan_out in the netlist")

# Bridge the lockup latches
# With scan_en low they feed only scan inputs, which nothing reads, and the
# reference has no partner for them.
lockup = re.compile(r"\bsky130_fd_sc_hd__dlxtn_\d+\s+(scan_chain_\w+_lockup_\w+)\s*"
                    r"\(\s*\.D\((.*?)\),\s*\.Q\((.*?)\),\s*\.GATE_N\((.*?)\)\);", re.S)
def net(name):
    name = name.strip()
    return name + " " if name.startswith("\\") else name
text, bridged = lockup.subn(lambda found: f"assign {net(found.group(3))} = {net(found.group(2))};", text)
if re.search(r"\bsky130_fd_sc_hd__dlxtn_\d+\s+scan_chain_", text):
    sys.exit("eqcheck: a lockup latch was left in the netlist copy")
print(f"eqcheck: {bridged} lockup latches bridged in the netlist copy")

# Tie off the spare flip-flops
# Their D is tied low and, with scan_en low, their Q feeds only the scan
# input of the next flop on the chain, which nothing reads, and the
# reference has no partner for them.
spare = re.compile(r"\bsky130_fd_sc_hd__sdf\w+\s+(spare_\w+)\s*\((.*?)\);", re.S)
def tie_off(found):
    output = re.search(r"\.Q\((.*?)\)", found.group(2), re.S)
    return f"assign {net(output.group(1))} = 1'b0;" if output and output.group(1).strip() else ""
text, tied = spare.subn(tie_off, text)
if re.search(r"\bsky130_fd_sc_hd__sdf\w+\s+spare_", text):
    sys.exit("eqcheck: a spare flip-flop was left in the netlist copy")
print(f"eqcheck: {tied} spare flip-flops tied off in the netlist copy")
open(target, "w").write(text)
EOF

# Copy the synthesis stages as hints
cp -r "$stages" "$work/in/stages"

# Write the job
# Registers are paired one to one by name, since synthesis keeps every
# register of the RTL. Every clock input is listed. With three clock ports
# and two divided clocks the control rule is off, so glitches and crossings
# are not checked here. scan_en is held low, the functional mode of the scan
# flip-flops.
libraries=$(printf "'in/%s', " $(basename -a $SYNTH_LIB_FILE $MACRO_LIBS))
for lib in $SYNTH_LIB_FILE $MACRO_LIBS; do
  cp "$lib" "$work/in/"
done
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${libraries%, }]
mode: strict
registers: paired
golden_x: free
coarse_cells: true
clock: ['clk_bp', 'HCLK', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $NUM_CORES
budget_wall_s: $EQUIVALENCE_BUDGET_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove
# Only exit code 0 passes: 1 is a difference, 2 no answer, and 3 and up a
# refused input or a run that failed.
echo "eqcheck: proving $netlist against the RTL, at most $EQUIVALENCE_BUDGET_S s"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAIL, exit code $status (1 differs, 2 no answer, 3 and up refused or not run)"
  exit 1
fi
echo "eqcheck: PASS"
