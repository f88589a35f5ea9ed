#!/usr/bin/env bash
# Four-state reset check of nrm_top in Icarus
#   tests/xcheck/run.sh          the top from RTL_DIR (default rtl)
#   tests/xcheck/run.sh unreset  the top behind an output register without reset, which must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/xcheck}
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
variant=${1:-top}

for tool in iverilog vvp; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL  $tool is not installed"
    exit 1
  fi
done
if [ ! -f "$CELLS" ]; then
  echo "FAIL  no cell models at $CELLS"
  exit 1
fi
shopt -s nullglob
rtl_files=("$RTL_DIR"/*.sv)
if [ ${#rtl_files[@]} -eq 0 ]; then
  echo "FAIL  no RTL in $RTL_DIR"
  exit 1
fi

defines=()
extra=()
if [ "$variant" = unreset ]; then
  defines=(-DDUT=xcheck_unreset_top)
  extra=(tests/xcheck/unreset_top.sv)
fi

# Build. Specify blocks of the kit's cell models are left out, since Icarus rejects their edge
# paths and the check needs no delays.
mkdir -p "$OUT"
log=$OUT/$variant.build.log
if ! iverilog -g2012 -gno-specify "${defines[@]}" -s xcheck_tb -o "$OUT/$variant.vvp" \
    "${rtl_files[@]}" tb/models/*.sv "${extra[@]}" tests/xcheck/xcheck_tb.sv -l "$CELLS" >"$log" 2>&1; then
  echo "Icarus cannot build the design:"
  grep -E ': (error|sorry):' "$log" | grep -v -e 'constant selects in always_' -e "^$CELLS:" | head -n 40
  echo "FAIL  xcheck $variant: build failed, see $log"
  exit 1
fi

# Run
log=$OUT/$variant.run.log
timeout 600 vvp -n "$OUT/$variant.vvp" >"$log" 2>&1
status=$?
grep -E '^(PASS|FAIL)  |passed,' "$log"
if [ $status -ne 0 ] || ! grep -qx PASS "$log"; then
  echo "FAIL  xcheck $variant, see $log"
  exit 1
fi
echo "PASS  xcheck $variant"
