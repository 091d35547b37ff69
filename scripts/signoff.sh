#!/bin/sh
set -u

# The lane runs first, since the top's level check reads the lane's verdict.
# Each run writes its own folder under build/signoff, named after its
# configuration, and ends with its verdict line. Sign-off and the own checks
# read the databases of FINAL_STAGE at both levels.
mkdir -p build/signoff
status=0
stage=${FINAL_STAGE:-6_final}

signoff run signoff/fde_lane.toml -D stage=$stage -j 8 > build/signoff/fde_lane.log 2>&1 || status=1
tail -n 1 build/signoff/fde_lane.log
signoff run signoff/fde_top.toml -D stage=$stage -j 8 > build/signoff/fde_top.log 2>&1 || status=1
tail -n 1 build/signoff/fde_top.log

# OWN CHECKS

for target in four-state four-state-bad scan-shift-lane scan-shift-lane-bad scan-shift-top \
              check-floorplan check-floorplan-bad check-floorplan-top check-floorplan-top-bad \
              check-vt-lane check-vt-top check-vt-bad flat-timing clock-table; do
    if make --no-print-directory FINAL_STAGE=$stage CHECK_STAGE=$stage $target > build/signoff/$target.log 2>&1; then
        echo "PASS $target"
    else
        echo "FAIL $target, see build/signoff/$target.log"
        status=1
    fi
done

for level in fde_lane fde_top; do
    grep -q "^SIGNOFF PASS" build/signoff/$level.log || status=1
done
if [ "$status" -ne 0 ]; then
    echo "make signoff: not signed off"
    exit 1
fi
echo "make signoff: SIGNOFF PASS at both levels and every own check passed"
