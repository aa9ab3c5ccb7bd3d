#!/bin/sh
# Host grant phase proof
set -e

out=${1:?usage: grant_phase.sh OUTDIR [--broken]}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Write the copy of the sequencer
# The copy drops bp_phase[0] from the host grant. With --broken it also drops
# the table read, which must make the proof fail.
grant='assign host_grant = host_offer & ~table_read_enable & ~bp_phase\[0\];'
variant='assign host_grant = host_offer \& ~table_read_enable;'
if [ "$2" = "--broken" ]; then
  variant='assign host_grant = host_offer;'
fi
grep -q "$grant" "$root/rtl/ping_sequencer.sv" || { echo "grant_phase: host grant line not found"; echo "PROOF FAIL"; exit 1; }
sed -e "s/^module ping_sequencer /module ping_sequencer_variant /" -e "s/$grant/$variant/" \
  "$root/rtl/ping_sequencer.sv" > "$out/ping_sequencer_variant.sv"
if grep -q 'assign host_grant = .*bp_phase' "$out/ping_sequencer_variant.sv"; then
  echo "grant_phase: the copy still reads bp_phase[0] in the grant"
  echo "PROOF FAIL"
  exit 1
fi
echo "grant_phase: copy has: $(grep 'assign host_grant' "$out/ping_sequencer_variant.sv")"

# Write the proof task
# The response registers have no reset, so both copies start them at zero.
# They feed only the outputs, so an equal start at any other value gives the
# same proof.
cat > "$out/grant_phase.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang synchronizer.sv ping_sequencer.sv ping_sequencer_variant.sv grant_phase_miter.sv --top grant_phase_miter
prep -top grant_phase_miter
setundef -init -zero

[files]
$root/rtl/synchronizer.sv
$root/rtl/ping_sequencer.sv
$out/ping_sequencer_variant.sv
$root/tests/formal/grant_phase_miter.sv
SBY

# Prove
status=0
timeout 600 sby -f -d "$out/grant_phase" "$out/grant_phase.sby" > "$out/grant_phase.log" 2>&1 || status=$?
tail -3 "$out/grant_phase.log"
if [ $status -eq 0 ] && grep -q "DONE (PASS" "$out/grant_phase.log"; then
  echo "PROOF PASS"
else
  echo "PROOF FAIL"
  exit 1
fi
