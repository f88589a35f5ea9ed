#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs each of its runs.
#   tb/run_bench.sh              every run
#   tb/run_bench.sh ring resets  the runs whose test names are given
set -euo pipefail
cd "$(dirname "$0")/.."

RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/bench}
PERIOD_NS=0.9375

# The clock-gate wrapper instantiates a kit cell, which Verilator takes from the kit's library.
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RUNS=(
  "+test=workload"
  "+test=latency"
  "+test=stalls +seed=3"
  "+test=resets +seed=4"
  "+test=steps +transfer=mode +seed=5"
  "+test=steps +transfer=counter +seed=7"
  "+test=ring +seed=6"
  "+test=overlap"
  "+test=gather"
  "+test=tails"
  "+test=reset_mode +seed=8"
  "+test=reset_read +seed=9"
)

mkdir -p "$OUT"
shopt -s nullglob
rtl_files=("$RTL_DIR"/*.sv)
if [ ${#rtl_files[@]} -eq 0 ]; then
  echo "no RTL in $RTL_DIR" >&2
  exit 1
fi

# Build
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module nrm_tb \
    -Mdir "$OUT/obj" -o nrm_tb "${rtl_files[@]}" tb/models/*.sv tb/nrm_tb.sv -v "$CELLS" >"$OUT/build.log" 2>&1; then
  grep -m 20 '%Error' "$OUT/build.log" >&2 || tail -n 20 "$OUT/build.log" >&2
  echo "build failed, see $OUT/build.log" >&2
  exit 1
fi

# Runs
failed=0
for run in "${RUNS[@]}"; do
  test_name=$(sed -E 's/.*\+test=([a-z_]+).*/\1/' <<<"$run")
  log_name=$(sed -E 's/\+//g; s/ /,/g' <<<"$run")
  if [ $# -gt 0 ] && [[ " $* " != *" $test_name "* ]]; then
    continue
  fi
  log="$OUT/$log_name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$OUT/obj/nrm_tb" $run "+period_ns=$PERIOD_NS" >"$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-40s %-5s %6.2f s  %s\n' "$run" "$verdict" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log" || true)"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
done
exit $failed
