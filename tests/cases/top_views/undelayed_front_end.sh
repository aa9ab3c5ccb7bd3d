#!/usr/bin/env bash
# Views test top without the front end's delay cells

set -euo pipefail
cd "$(dirname "$0")/../../.."

# Find the build folder and the corners
settings=$(make -s --no-print-directory --eval='undelayed-settings: ; @echo $(OUT) $(HANDOFF_CORNERS)' \
  undelayed-settings "$@")
read -r out corners <<< "$settings"
work=$out/handoff_top_undelayed
case_dir=$work/case
echo "undelayed_front_end: top in $work, corners $corners"

# Copy the case and take the delay cells out of the top
# The launch clock buffer and the stave_ready register go back onto the
# clk_fe_out and stave_ready nets themselves.
rm -rf "$case_dir"
mkdir -p "$case_dir"
cp tests/cases/top_views/*.tcl tests/cases/top_views/*.sdc tests/cases/top_views/*.py "$case_dir"/
sed -e '/u_fe_launch_delay_\|u_fe_ready_delay_\|wire \[3:0\] fe_launch_delay/d' \
  -e 's/\.A(fe_launch_delay\[3\])/.A(clk_fe_out)/' -e 's/\.D(ready_delay\[3\])/.D(stave_ready)/' \
  tests/cases/top_views/top_views.v > "$case_dir"/top_views.v
delay_cells=$(grep -c 'dlygate' tests/cases/top_views/top_views.v || true)
if [[ $delay_cells -eq 0 ]] || grep -q 'dlygate\|fe_launch_delay\|ready_delay' "$case_dir"/top_views.v \
    || ! grep -q 'u_fe_clock (\.A(clk_fe_out)' "$case_dir"/top_views.v \
    || ! grep -q 'u_fe_ready (\.CLK(clk_fe_out), \.D(stave_ready)' "$case_dir"/top_views.v; then
  echo "undelayed_front_end: FAILED: the top holds no delay cells that could be taken out"
  exit 1
fi
echo "undelayed_front_end: $delay_cells delay cells taken out"

# Place, route and time the copy
# The copy shares the stamps of the top's stages, so the next make
# handoff-top runs the real top's stages again.
targets=("$work/route_checks.txt")
for corner in $corners; do
  targets+=("$work/top_$corner.txt" "$work/block_$corner.txt")
done
make HANDOFF_TOP="$work" HANDOFF_TOP_CASE="$case_dir" "$@" "${targets[@]}"

# Compare, which must fail on the front end's hold alone
status=0
rm -f "$work/timing.txt"
python3 "$case_dir"/compare_timing.py --work "$work" --corners $corners --report "$work/timing.txt" || status=$?
verdict=$(grep '^compare_timing: FAILED: ' "$work/timing.txt" || true)
others=$(sed -n 's/^compare_timing: FAILED: //p' "$work/timing.txt" | tr ',' '\n' \
  | grep -v 'front end .* hold negative' || true)
if [[ $status -ne 1 || -z $verdict || -n $others ]]; then
  echo "undelayed_front_end: FAILED: the comparison did not fail on the front end's hold alone (status $status)"
  exit 1
fi
echo "undelayed_front_end: passed, the comparison failed as expected: ${verdict#compare_timing: FAILED: }"
