#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=${FOUR_STATE_PATCH:-}
work=build/ownchecks/four_state${patch_file:+_$(basename "$patch_file" .patch)}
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

# BUILD
if ! iverilog -g2012 -s four_state_reset_tb -o "$work/four_state.vvp" $sources scripts/four_state_reset_tb.sv \
     > "$work/build.log" 2>&1; then
  grep -i error "$work/build.log" | head -20
  echo "FAIL four_state_reset: the bench does not build"
  exit 1
fi

# RUNS
# The run with every fclk stopped goes alongside on a second core. A bad case
# that needs only that run sets FOUR_STATE_STOPPED_ONLY, and the check then
# cannot pass.
modes="running stopped"
if [ -n "${FOUR_STATE_STOPPED_ONLY:-}" ]; then
  modes=stopped
fi
declare -A process
start=$SECONDS
for mode in $modes; do
  plusarg=
  if [ "$mode" = stopped ]; then
    plusarg=+fclk_stopped
  fi
  timeout "${FOUR_STATE_TIMEOUT:-3600}" vvp -n "$work/four_state.vvp" $plusarg > "$work/$mode.log" 2>&1 &
  process[$mode]=$!
done

# RESULT
failed=0
for mode in $modes; do
  status=0
  wait "${process[$mode]}" || status=$?
  echo "fclks $mode:"
  cat "$work/$mode.log"
  if [ "$status" != 0 ]; then
    echo "FAIL four_state_reset: vvp with the fclks $mode ended with status $status"
    failed=1
  elif ! grep -q '^PASS four_state_reset$' "$work/$mode.log"; then
    failed=1
  fi
done
echo "simulation $((SECONDS - start)) s"
if [ "$modes" = stopped ]; then
  echo "FAIL four_state_reset: the run with the fclks running was left out"
  exit 1
fi
exit "$failed"
