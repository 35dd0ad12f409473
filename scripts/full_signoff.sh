#!/bin/bash
# make signoff: every level to GDS with its views, the release 1.1 ECO, the sign-off command at each
# level, the project's own checks on the handed-over layouts, then the hand-off. A step that fails is reported and the rest still run,
# so that one call shows every miss; the exit status is 1 if any step failed.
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

# layouts of release 1.0.1, then the release 1.1 ECO on the released top
step tile-layout make --no-print-directory tile-final tile-views NUM_CORES="$jobs"
step top-layout make --no-print-directory top-final NUM_CORES="$jobs"
step eco-layout make --no-print-directory eco-sources eco-synth eco-layout NUM_CORES="$jobs"
step eco-equivalence make --no-print-directory eco-equivalence NUM_CORES="$jobs"

# the sign-off command, tile first, since the top's and the ECO's runs read the tile's
signoff_level() {
  local level=$1
  shift
  step "signoff-$level" signoff run "signoff/$level.toml" -j "$jobs" "$@"
  grep -E '^(FAIL|OPEN|ERROR) |^SIGNOFF|^figures' "$log/signoff-$level.log" | tee -a "$summary"
  # an open or partial verdict exits 0 but is no sign-off
  if ! grep -q "^SIGNOFF PASS $level:" "$log/signoff-$level.log"; then
    failed+=("signoff-$level-verdict")
    note "FAIL  signoff-$level: the verdict is not SIGNOFF PASS"
  fi
}
signoff_level mxu_tile
signoff_level mxu
signoff_level mxu_eco --out build/eco/check/signoff

# the project's own checks on the layouts that are handed over, the ECO's top with the released tile,
# then the hand-off of release 1.1
step eco-checks make --no-print-directory eco-checks
grep -E '^(PASS|FAIL) ' build/eco/checks/summary.txt | sed 's/^/      /' >> "$summary"
step eco-handoff make --no-print-directory eco-handoff

note "ended $(date -u '+%Y-%m-%d %H:%M UTC')"
if [ ${#failed[@]} -ne 0 ]; then
  note "failed: ${failed[*]}"
  exit 1
fi
note "every step passed"
