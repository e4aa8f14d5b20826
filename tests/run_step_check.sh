#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_step_check.sh  Step graph of make signoff and its slot runner
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
state=$(mktemp -d)
trap 'rm -rf "$state"' EXIT
status=0
fail() { echo "FAIL $*"; status=1; }

# Step graph
graph=$(make -p -n FORCE 2>/dev/null)
steps=$(grep -cE '^step-1\.[0-9]-[a-z-]+:' <<< "$graph")
[ "$steps" -eq 28 ] || fail "make signoff has $steps steps, not 28"
grep -qE '^step-1\.4-signoff: step-1\.4-build step-1\.3-tile-signoff$' <<< "$graph" \
    || fail "release 1.4's sign-off does not wait for the build and the tape-out tile's run"
grep -qE '^step-1\.3-core-build: step-1\.3-tile-build step-1\.2-core-build$' <<< "$graph" \
    || fail "the tape-out core does not wait for its tile and the grade's core"
grep -qE '^step-1\.3-tile-signoff: step-1\.3-tile-build step-1\.2-tile-build step-1\.1-build$' <<< "$graph" \
    || fail "the tape-out tile's sign-off run does not wait for release 1.1's patched copy"
grep -qE '^step-1\.4-views: step-1\.4-build step-1\.3-views$' <<< "$graph" \
    || fail "release 1.4's views, compared with release 1.3's, do not wait for them"
one=$(make -p -n FORCE SIGNOFF_SCOPE=1.4 2>/dev/null | grep -E '^step-1\.4-signoff:')
[ "$one" = "step-1.4-signoff: step-1.4-build" ] || fail "make signoff-1.4 keeps another release's step: $one"

# Two steps of two cores on a pool of three run one after the other, a
# failed build fails and a failed check does not
export SLOT_CORES=3 SLOT_MEMORY_GB=8
run="python3 scripts/run_step.py --state $state"
$run --name 1.0-first --release 1.0 --cores 2 --memory 1 --log "$state/first.log" -- 'sleep 3' > /dev/null &
sleep 0.5
$run --name 1.0-second --release 1.0 --cores 2 --memory 1 --log "$state/second.log" -- 'sleep 1' > /dev/null &
wait
read -r _ _ _ first_start first_end _ < "$state/1.0-first.status"
read -r _ _ _ second_start second_end _ < "$state/1.0-second.status"
[ "$second_start" -ge "$first_end" ] || [ "$first_start" -ge "$second_end" ] \
    || fail "two steps ran side by side on too few cores"
$run --name 1.1-build --release 1.1 --cores 1 --memory 1 --log "$state/build.log" -- 'exit 3' > /dev/null \
    && fail "a failed build step passed"
$run --name 1.1-check --release 1.1 --cores 1 --memory 1 --log "$state/check.log" --keep-going -- 'exit 3' > /dev/null \
    || fail "a failed check stopped make"
$run --summary 1.0-first 1.0-second 1.1-build 1.1-check 1.2-none > "$state/summary.txt" \
    && fail "the summary passed a failed step"
grep -q '^1.2      1.2-none                 not run' "$state/summary.txt" || fail "the summary left out a step that did not run"

# A slot table that cannot be read fails the step
echo "garbage" > "$state/slots"
$run --name 1.2-bad --release 1.2 --cores 1 --memory 1 --log "$state/bad.log" -- 'true' > /dev/null 2>&1 \
    && fail "a step ran on an unreadable slot table"

[ $status -eq 0 ] && echo "run_step_check: step graph and slot runner as expected"
exit $status
