#!/usr/bin/env bash
# Continuous-integration steps, with a log and a verdict line for each
#   scripts/ci_steps.sh            every step
#   scripts/ci_steps.sh NAME ...   the named steps only, in the order given
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
THREADS=${THREADS:-4}
SIGNOFF_CORES=${SIGNOFF_CORES:-4}
LOGS=$BUILD/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

# Each step leaves its log, its verdict and its time in seconds.
step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=0
  "$@" >"$LOGS/$name.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" >"$LOGS/$name.status"
  return $status
}

partition_signoff() {
  local level=$1
  signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j "$SIGNOFF_CORES" --out "$LOGS/$level"
}

early() {
  local level=$1 database=$2
  signoff run "signoff/$level.toml" --early "$database" --out "$LOGS/$level.early"
}

run_make() {
  make BUILD="$BUILD" THREADS="$THREADS" "$@"
}

# Independent chains, started together
search_chain() {
  step ci-place run_make ci-place || return
  step early-nrm_search early nrm_search "$BUILD/nrm_search/4_global_place.odb"
  step check-targets run_make check-targets LEVEL=nrm_search
  step check-targets-bad run_make check-targets-bad
  step check-metrics-bad run_make check-metrics-bad
  step check-clock-pins-bad run_make check-clock-pins-bad
}

synth_chain() {
  local level=$1
  step "synth-$level" run_make synth LEVEL="$level" &&
    step "early-$level" early "$level" "$BUILD/$level/1_synth.v"
}

xcheck_chain() {
  step xcheck run_make xcheck
  step xcheck-bad run_make xcheck-bad
}

declare -A chains=(
  [signoff-nrm_lane]="step signoff-nrm_lane partition_signoff nrm_lane"
  [signoff-nrm_search]="step signoff-nrm_search partition_signoff nrm_search"
  [signoff-nrm_top]="step signoff-nrm_top partition_signoff nrm_top"
  [search]="search_chain"
  [lane]="synth_chain nrm_lane"
  [top]="synth_chain nrm_top"
  [xcheck]="xcheck_chain"
)
order=(signoff-nrm_lane signoff-nrm_search signoff-nrm_top search lane top xcheck)
if [ $# -gt 0 ]; then
  order=("$@")
fi

for chain in "${order[@]}"; do
  if [ -z "${chains[$chain]:-}" ]; then
    echo "unknown step group $chain" >&2
    exit 2
  fi
  ${chains[$chain]} &
done
wait

# Verdicts in a fixed order; a step that never ran because an earlier one failed counts as failed.
declare -A expected=(
  [signoff-nrm_lane]="signoff-nrm_lane"
  [signoff-nrm_search]="signoff-nrm_search"
  [signoff-nrm_top]="signoff-nrm_top"
  [search]="ci-place early-nrm_search check-targets check-targets-bad check-metrics-bad check-clock-pins-bad"
  [lane]="synth-nrm_lane early-nrm_lane"
  [top]="synth-nrm_top early-nrm_top"
  [xcheck]="xcheck xcheck-bad"
)
passed=0
failed=0
for chain in "${order[@]}"; do
  for name in ${expected[$chain]}; do
    if [ ! -f "$LOGS/$name.status" ]; then
      echo "FAIL  $name: not run, an earlier step of its chain failed"
      failed=$((failed + 1))
      continue
    fi
    read -r status seconds <"$LOGS/$name.status"
    last=$(grep -E '^(SIGNOFF|PASS|FAIL|[0-9]+ passed)' "$LOGS/$name.log" | tail -n 1 | cut -c1-120)
    if [ -z "$last" ]; then
      last=$(grep -v '^\s*$' "$LOGS/$name.log" | tail -n 1 | cut -c1-120)
    fi
    if [ "$status" -eq 0 ]; then
      echo "PASS  $name (${seconds} s): $last"
      passed=$((passed + 1))
    else
      echo "FAIL  $name (${seconds} s, exit $status): $last, see $LOGS/$name.log"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
