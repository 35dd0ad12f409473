#!/bin/bash
# make signoff: every level to GDS with its views, the sign-off command at each level, the
# project's own checks, then the hand-off. A step that fails is reported and the rest still run,
# so that one call shows every miss; the exit status is 1 if any step failed. SIGNOFF_FLAGS
# reaches the sign-off command (--record, after a change that moves its figures).
set -u
cd "$(dirname "$0")/.."
jobs=${NUM_CORES:-8}
log=build/signoff-steps
mkdir -p "$log"
summary=$log/summary.txt
: > "$summary"
failed=()

note() {
  echo "$*" | tee -a "$summary"
}

# a step: its name, then the command; the command's output goes to its own log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    note "PASS  $name  $((SECONDS - start)) s"
  else
    failed+=("$name")
    note "FAIL  $name  $((SECONDS - start)) s"
    tail -20 "$log/$name.log" | sed 's/^/      /'
  fi
}

note "commit $(git rev-parse HEAD)$(git diff --quiet HEAD && echo '' || echo ' with local changes'), $jobs threads, started $(date -u '+%Y-%m-%d %H:%M UTC')"

# layouts
step tile-layout make --no-print-directory tile-final tile-views NUM_CORES="$jobs"
step top-layout make --no-print-directory top-final NUM_CORES="$jobs"

# the sign-off command, tile first, since the top's run reads the tile's
for level in mxu_tile mxu; do
  step "signoff-$level" signoff run "signoff/$level.toml" -j "$jobs" ${SIGNOFF_FLAGS:-}
  grep -E '^(FAIL|OPEN|ERROR) |^SIGNOFF|^figures' "$log/signoff-$level.log" | tee -a "$summary"
  # an open or partial verdict exits 0 but is no sign-off
  if ! grep -q "^SIGNOFF PASS $level:" "$log/signoff-$level.log"; then
    failed+=("signoff-$level-verdict")
    note "FAIL  signoff-$level: the verdict is not SIGNOFF PASS"
  fi
done

# the block's views, which are timed on sign-off's parasitics
step block-views make --no-print-directory block-views

# what the spare cells cost, from sign-off's netlists, parasitics and power
step spare-power make --no-print-directory spare-power
grep -E '^spare cells' "$log/spare-power.log" | sed 's/^/      /' >> "$summary"

# the project's own checks on the final layouts
for target in measure scan-shift reset-x-final m7-filled check-block-lef view-match block-view-match handoff-sdc-check l2-trial; do
  step "$target" make --no-print-directory "$target"
  grep -E '^(PASS|FAIL) ' "$log/$target.log" | sed 's/^/      /' >> "$summary"
done

step handoff make --no-print-directory handoff

note "ended $(date -u '+%Y-%m-%d %H:%M UTC')"
if [ ${#failed[@]} -ne 0 ]; then
  note "failed: ${failed[*]}"
  exit 1
fi
note "every step passed"
