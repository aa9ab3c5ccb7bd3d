#!/usr/bin/env bash
# Equivalence of a layout netlist and the RTL
set -euo pipefail

work=$1
netlist=$2
stages=$3
shift 3
sources=("$@")

# Take the spare list
# Its used marks tell which spare flip-flops the netlist copy keeps.
spares=${SPARE_LIST:-}
if [ -z "$spares" ]; then
  echo "eqcheck: SPARE_LIST names no spare list"
  exit 1
fi

for file in "$netlist" "$spares" "${sources[@]}" $SYNTH_LIB_FILE $MACRO_LIBS; do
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
python3 - "$netlist" "$work/in/netlist.v" "$spares" <<'EOF'
import re
import sys

source, target, spare_list = sys.argv[1], sys.argv[2], sys.argv[3]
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

# Read the spare list
# A list without a used column is that of a layout before any ECO, in which
# every spare is unused.
columns = None
flops = {}
for number, line in enumerate(open(spare_list), 1):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "#":
        if fields[1:3] == ["instance", "cell"]:
            columns = fields[1:]
        continue
    if columns is None or len(fields) != len(columns):
        sys.exit(f"eqcheck: cannot read line {number} of the spare list {spare_list}")
    row = dict(zip(columns, fields))
    if row["cell"].startswith("sdf"):
        flops[row["instance"]] = row
if not flops:
    sys.exit(f"eqcheck: the spare list {spare_list} holds no flip-flop")
used = {name: row for name, row in flops.items() if row.get("used", "-") != "-"}
print(f"eqcheck: {len(flops)} spare flip-flops in {spare_list}, {len(used)} used"
      + ("" if "used" in columns else " (the list has no used column)"))

# Tie off the unused spare flip-flops
# Their D is tied low and, with scan_en low, their Q feeds only the scan
# input of the next flop on the chain, which nothing reads, and the
# reference has no partner for them. A used spare keeps its name: eqcheck
# pairs a register that no name pairs by its logic, so it finds the RTL
# register that the ECO makes of the spare without a rename.
spare = re.compile(r"\bsky130_fd_sc_hd__sdf\w+\s+(spare_\w+)\s*\((.*?)\);", re.S)
found = set()
faults = []
def tie_off(match):
    name = match.group(1)
    found.add(name)
    if name not in flops:
        faults.append(f"{name} is not in the spare list")
        return match.group(0)
    if name in used:
        return match.group(0)
    output = re.search(r"\.Q\((.*?)\)", match.group(2), re.S)
    return f"assign {net(output.group(1))} = 1'b0;" if output and output.group(1).strip() else ""
text, count = spare.subn(tie_off, text)
faults += [f"{name} of the spare list is not in the netlist" for name in sorted(set(flops) - found)]
if faults:
    sys.exit(f"eqcheck: the netlist and the spare list differ: {'; '.join(faults[:4])}")
print(f"eqcheck: {count - len(used)} unused spare flip-flops tied off and {len(used)} used ones kept")

open(target, "w").write(text)
EOF

# Copy the synthesis stages as hints
cp -r "$stages" "$work/in/stages"

# Write the job
# Registers are paired one to one, since synthesis keeps every register of
# the RTL. Every clock input is listed. With three clock ports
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
