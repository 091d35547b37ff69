#!/bin/sh
set -u

# make signoff calls this twice: "lane" runs the lane's sign-off, while the
# top builds; "top" then runs the top's, every own check and the summary. The
# top's level check reads the lane's verdict, so the lane goes first. Each run
# writes its own folder under build/signoff, named after its configuration,
# and ends with its verdict line; --record writes its figures to
# runs/signoff.csv. Sign-off and the own checks read the databases of
# FINAL_STAGE at both levels, and each run takes SIGNOFF_JOBS cores.
mkdir -p build/signoff
status=0
stage=${FINAL_STAGE:-7_eco}
jobs=${SIGNOFF_JOBS:-8}
part=${1:-}

case "$part" in
lane)
    start=$(date +%s)
    signoff run signoff/fde_lane.toml -D stage=$stage -j $jobs --record > build/signoff/fde_lane.log 2>&1
    tail -n 1 build/signoff/fde_lane.log
    echo "signoff fde_lane $(( $(date +%s) - start )) s"
    # The verdict is judged in the top part, after the top's run.
    exit 0
    ;;
top)
    ;;
*)
    echo "usage: scripts/signoff.sh lane|top"
    exit 2
    ;;
esac

# The own checks that read only the final databases run beside the top's
# sign-off, one at a time on a core of their own, which saves about an hour
# against running them after it. The DRC stand-in reads the sign-off's DRC
# report, so it runs once the sign-off has ended.
own_checks() {
    failed=0
    for target in "$@"; do
        begin=$(date +%s)
        if make --no-print-directory FINAL_STAGE=$stage CHECK_STAGE=$stage $target > build/signoff/$target.log 2>&1; then
            echo "PASS $target, $(( $(date +%s) - begin )) s"
        else
            echo "FAIL $target, see build/signoff/$target.log"
            failed=1
        fi
    done
    return $failed
}

own_checks four-state four-state-bad scan-shift-lane scan-shift-lane-bad scan-shift-top \
           check-floorplan check-floorplan-bad check-floorplan-top check-floorplan-top-bad \
           check-vt-lane check-vt-top check-vt-bad flat-timing clock-table \
           > build/signoff/own_checks.txt 2>&1 &
own=$!

start=$(date +%s)
signoff run signoff/fde_top.toml -D stage=$stage -j $jobs --record > build/signoff/fde_top.log 2>&1 || status=1
tail -n 1 build/signoff/fde_top.log
echo "signoff fde_top $(( $(date +%s) - start )) s"

wait $own || status=1
echo "own checks beside the top's sign-off, ended $(( $(date +%s) - start )) s after its start:"
cat build/signoff/own_checks.txt
own_checks drc-black-boxes drc-black-boxes-bad || status=1

for level in fde_lane fde_top; do
    if [ ! -s build/signoff/$level.log ]; then
        echo "no sign-off log for $level"
        status=1
    fi
    grep -q "^SIGNOFF PASS" build/signoff/$level.log || status=1
done
if [ "$status" -ne 0 ]; then
    echo "make signoff: not signed off"
    exit 1
fi
echo "make signoff: SIGNOFF PASS at both levels and every own check passed"
