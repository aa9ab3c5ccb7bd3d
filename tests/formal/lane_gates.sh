#!/bin/sh
# Lane gate proof
set -e

out=${1:?usage: lane_gates.sh OUTDIR [--broken | --broken-sample]}
variant=${2:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
formal=$root/tests/formal
mkdir -p "$out"
out=$(cd "$out" && pwd)

fail() {
  echo "lane_gates: $1"
  echo "PROOF FAIL"
  exit 1
}

case "$variant" in
  ""|--broken|--broken-sample) ;;
  *) fail "unknown option $variant" ;;
esac
command -v sby > /dev/null || fail "sby not found"

# Read the lane count of the block
lanes=$(sed -n 's/^ *parameter int LANES = \([0-9][0-9]*\)$/\1/p' "$root/rtl/swath_bp.sv")
[ -n "$lanes" ] || fail "no LANES parameter in rtl/swath_bp.sv"
echo "lane_gates: $lanes filter lanes"

# Copy the lane feed and the gates of the matched filter
section() {
  awk -v first="$1" -v last="$2" '$0 == first { keep = 1 } $0 == last { keep = 0 } keep' "$root/rtl/matched_filter.sv"
}
lanes_copy=$out/matched_filter_lanes.svh
{
  section '  // Feed the lanes' '  // Gate each lane outside its rounds'
  section '  // Gate the register groups of each lane' '  // Write results'
} > "$lanes_copy"
for line in 'lane_sample_load\[lane\] = ' 'clock_gate u_gate ' 'clock_gate u_operand_group_gate ' \
  'clock_gate u_result_group_gate ' 'clock_gate u_sample_group_gate ' 'filter_lane u_lane '; do
  grep -q "$line" "$lanes_copy" || fail "rtl/matched_filter.sv sections lack '$line'"
done
cp "$root/rtl/beam_lane.sv" "$out/beam_lane.sv"

# Break the copies
# --broken drops the lane enable from both result gates, and --broken-sample
# puts lane 4's sample register on the operand gate. Either must fail.
change() {
  cp "$1" "$1.orig"
  sed -i "$2" "$1"
  if cmp -s "$1" "$1.orig"; then
    fail "$(basename "$1") holds no line for '$2'"
  fi
  rm "$1.orig"
}
if [ "$variant" = "--broken" ]; then
  change "$lanes_copy" 's/(lane_enable\[lane\] & capture)/(capture)/'
  change "$out/beam_lane.sv" 's/(enable & result_load)/(result_load)/'
elif [ "$variant" = "--broken-sample" ]; then
  change "$lanes_copy" 's/if (lane < 4) begin : g_shared/if (lane < LANES) begin : g_shared/'
fi
grep -n 'enable      (\|begin : g_shared' "$lanes_copy" "$out/beam_lane.sv" | sed "s|^$out/|lane_gates: copy has |"

# Write the proof tasks
# Both lanes of a pair start with every register at zero and every gate
# closed, since the lane registers have no reset. Signal correspondence
# merges each register with its release 2.1 twin before PDR runs, because
# without it the lanes' multipliers keep the proof from closing. Undefined
# values become free inputs first, so the zero fill sets start values only.
cat > "$out/filter_lanes.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc scorr; pdr

[script]
read_slang -G LANES=$lanes clock_gate_model.sv filter_lane.sv filter_lane_mux.sv filter_lane_gates.sv filter_lane_miter.sv --top filter_lane_miter
prep -top filter_lane_miter
setundef -anyseq
setundef -zero -init

[files]
$formal/clock_gate_model.sv
$root/rtl/filter_lane.sv
$root/tests/cases/release_2_1/filter_lane_mux.sv
$formal/filter_lane_gates.sv
$formal/filter_lane_miter.sv
$lanes_copy
SBY

cat > "$out/beam_lane.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc scorr; pdr

[script]
read_slang clock_gate_model.sv phase_generator.sv beam_lane.sv beam_lane_mux.sv beam_lane_miter.sv --top beam_lane_miter
prep -top beam_lane_miter
setundef -anyseq
setundef -zero -init

[files]
$formal/clock_gate_model.sv
$root/rtl/phase_generator.sv
$out/beam_lane.sv
$root/tests/cases/release_2_1/beam_lane_mux.sv
$formal/beam_lane_miter.sv
SBY

# Prove both pairs
failed=0
for task in filter_lanes beam_lane; do
  echo "lane_gates: proving $task"
  start=$(date +%s)
  status=0
  timeout 300 sby -f -d "$out/$task" "$out/$task.sby" > "$out/$task.log" 2>&1 || status=$?
  grep 'failed assertion\|DONE' "$out/$task.log" | sed 's/^SBY [0-9:]* /lane_gates: /'
  if [ $status -eq 124 ]; then
    echo "lane_gates: $task timed out after 300 s"
  fi
  if [ $status -eq 0 ] && grep -q "DONE (PASS" "$out/$task.log"; then
    echo "lane_gates: $task PASS in $(($(date +%s) - start)) s"
  else
    echo "lane_gates: $task FAIL in $(($(date +%s) - start)) s"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "PROOF PASS"
else
  echo "PROOF FAIL"
  exit 1
fi
