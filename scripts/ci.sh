#!/bin/sh
set -u

mkdir -p build/ci
status=0

make check-cases || status=1
make view-derate-bad || status=1
make clock-table-skew-bad || status=1

signoff run signoff/fde_top.toml --only lock,design,bench,mutants,coverage -D lane_views=placed -j 6 --out build/signoff/ci_top > build/ci/top.log 2>&1 &
top_job=$!
signoff run signoff/fde_lane.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/ci_lane > build/ci/lane.log 2>&1 &
lane_job=$!

make ci-place || status=1
make check-floorplan check-floorplan-bad check-vt-lane check-vt-bad || status=1
signoff run signoff/fde_lane.toml --early build/fde_lane/5_place.odb --out build/signoff/ci_lane_early || status=1
make lane-views synth-top || status=1
signoff run signoff/fde_top.toml --early build/fde_top/1_synth.v -D lane_views=placed --out build/signoff/ci_top_early || status=1

wait $top_job || status=1
cat build/ci/top.log
wait $lane_job || status=1
cat build/ci/lane.log

if [ "$status" -ne 0 ]; then
    echo "CI FAIL"
    exit 1
fi
echo "CI PASS"
