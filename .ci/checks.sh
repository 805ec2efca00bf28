#!/bin/bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci
rm -f "$log"/steps_*.txt

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    return 0
  fi
  echo "FAIL $name ($((SECONDS - start)) s)"
  tail -40 "$log/$name.log"
  return 1
}

# each lane runs in the background and writes its step lines to a file of its own, read out in order at the end
lanes=()
lane() {
  local name=$1
  shift
  "$@" > "$log/steps_$name.txt" 2>&1 &
  lanes+=($!)
}

# function checks of both levels, beside the flow
# the top has no floorplan in these runs, so no feed points
unplaced=signoff/rat_top.unplaced.toml
lane bench_top step bench_top signoff run signoff/rat_top.toml -j 2 --only lock,design,bench,coverage -D power_sources=$unplaced --out "$log/signoff_top"
# the two mutant runs (base and B0) are the longest steps and start first, on four cores each: on two, their C++
# build took 12 minutes and their runs 11 (B0, 28 minutes in all, the end of CI), while CI kept five cores busy on
# average; at six, signoff 1.6d once failed to start a run ('Text file busy')
lane mutants_top step mutants_top signoff run signoff/rat_top.toml -j 4 --only mutants -D power_sources=$unplaced --out "$log/signoff_top_mutants"
lane bench_slice step bench_slice signoff run signoff/rat_slice.toml -j 2 --only lock,design,bench,coverage --out "$log/signoff_slice"

# checks that need nothing built: the floorplan check's and the scan stitcher's bad cases, the four-state reset check
lane slice_check_case step slice_check_case make slice-check-case
lane scan_stitch_case step scan_stitch_case make scan-stitch-case
lane xcheck step xcheck make xcheck

# the top's synthesis reads the placed slice's views as a black box, and its early sign-off reads their timing
top_level() {
  step slice_views make slice-placed-views || return 1
  step top_synth make top-synth || return 1
  step top_early signoff run signoff/rat_top.toml -j 4 --early build/rat_top/results/asap7/rat_top/base/1_2_yosys.v -D slice_views=build/rat_slice/views -D power_sources=$unplaced --out "$log/signoff_top_early"
}

# the slice through global placement, then its floorplan targets, its early sign-off and the top side by side
slice_flow() {
  step slice_place make slice-place || return 1
  step slice_check make slice-check > "$log/steps_slice_check.txt" &
  local check=$!
  step slice_early signoff run signoff/rat_slice.toml -j 2 --early build/rat_slice/results/asap7/rat_slice/base/3_place.odb --out "$log/signoff_slice_early" > "$log/steps_slice_early.txt" &
  local early=$!
  top_level > "$log/steps_top.txt"
  local top_status=$?
  wait $check
  local check_status=$?
  wait $early
  local early_status=$?
  test $top_status -eq 0 -a $check_status -eq 0 -a $early_status -eq 0
}
lane slice slice_flow

# B0 revision: function checks of both levels on the patched copy of rtl/ and tb/
# the top's mutant run is as long as the base one's, so it starts as soon as the sources exist, beside the benches
b0_checks() {
  step b0_sources make b0-sources || return 1
  step mutants_top_b0 signoff run signoff/rat_top_b0.toml -j 4 --only mutants -D power_sources=$unplaced -D frozen_names=signoff/rat_top_b0.no_eco.toml --out "$log/signoff_top_b0_mutants" > "$log/steps_mutants_top_b0.txt" &
  local mutants=$!
  step bench_top_b0 signoff run signoff/rat_top_b0.toml -j 2 --only lock,design,bench,coverage -D power_sources=$unplaced -D frozen_names=signoff/rat_top_b0.no_eco.toml --out "$log/signoff_top_b0" > "$log/steps_bench_top_b0.txt" &
  local bench_top=$!
  step bench_slice_b0 signoff run signoff/rat_slice_b0.toml -j 2 --only lock,design,bench,coverage -D frozen_names=signoff/rat_slice_b0.no_eco.toml --out "$log/signoff_slice_b0"
  local slice_status=$?
  wait $bench_top
  local top_status=$?
  wait $mutants
  local mutants_status=$?
  test $slice_status -eq 0 -a $top_status -eq 0 -a $mutants_status -eq 0
}
lane b0 b0_checks

failed_lanes=0
for pid in "${lanes[@]}"; do
  wait "$pid" || failed_lanes=$((failed_lanes + 1))
done
for name in bench_top mutants_top bench_slice slice_check_case scan_stitch_case xcheck slice slice_check slice_early top b0 bench_top_b0 mutants_top_b0; do
  if [ -f "$log/steps_$name.txt" ]; then
    cat "$log/steps_$name.txt"
  fi
done
passed=$(cat "$log"/steps_*.txt | grep -c '^PASS ')
failed=$(cat "$log"/steps_*.txt | grep -c '^FAIL ')
echo "$passed passed, $failed failed"
test "$failed_lanes" -eq 0 -a "$failed" -eq 0
