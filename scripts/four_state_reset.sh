#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=${FOUR_STATE_PATCH:-}
work=build/ownchecks/four_state${patch_file:+_patched}
mkdir -p "$work"

# RTL AND MODELS
if [ -f design.json ] && [ "$(jq -r .top design.json)" = fde_top ]; then
  rtl=$(jq -r '.files[]' design.json)
else
  rtl="rtl/common/fde_pkg.sv $(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv | grep -v '/fde_pkg.sv$')"
fi
sources=$(printf '%s\n' $rtl sim/models/*.v | awk '!seen[$0]++')

# The failing case runs on a patched copy of the RTL.
if [ -n "$patch_file" ]; then
  rm -rf "$work/copy"
  mkdir -p "$work/copy"
  cp --parents $sources "$work/copy/"
  patch --quiet -d "$work/copy" -p1 < "$patch_file"
  sources=$(printf "$work/copy/%s\n" $sources)
fi

# BUILD AND RUN
if ! iverilog -g2012 -s four_state_reset_tb -o "$work/four_state.vvp" $sources scripts/four_state_reset_tb.sv \
     > "$work/build.log" 2>&1; then
  grep -i error "$work/build.log" | head -20
  echo "FAIL four_state_reset: the bench does not build"
  exit 1
fi

# The run with every fclk stopped goes alongside on a second core.
start=$SECONDS
timeout "${FOUR_STATE_TIMEOUT:-3600}" vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1 &
running=$!
timeout "${FOUR_STATE_TIMEOUT:-3600}" vvp -n "$work/four_state.vvp" +fclk_stopped > "$work/stopped.log" 2>&1 &
stopped=$!
status=0
wait "$running" || status=$?
stopped_status=0
wait "$stopped" || stopped_status=$?

cat "$work/run.log"
echo "with every fclk stopped:"
cat "$work/stopped.log"
echo "simulation $((SECONDS - start)) s"
if [ "$status" != 0 ]; then
  echo "FAIL four_state_reset: vvp ended with status $status"
  exit 1
fi
if [ "$stopped_status" != 0 ]; then
  echo "FAIL four_state_reset: vvp with the fclks stopped ended with status $stopped_status"
  exit 1
fi
grep -q '^PASS four_state_reset$' "$work/run.log"
grep -q '^PASS four_state_reset$' "$work/stopped.log"
