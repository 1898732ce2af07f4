#!/bin/sh
# usage: run.sh MODEL_DIR OUT_DIR TOP LANES RTL_FILE...
set -e
model=$1
out=$2
top=$3
lanes=$4
shift 4
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

mkdir -p "$out"
python3 tests/short/short_cases.py --model "$model" --out "$out/cases"
iverilog -g2012 -o "$out/short.vvp" -s lfnst_short_tb -DLFNST_TOP="$top" -Plfnst_short_tb.LANES="$lanes" \
  tests/short/lfnst_short_tb.sv rtl/macros/*.v tests/xprop/icg_lvt.v "$@" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

# RUNS
status=0
for run in short_stream:high short_mixed:high short_mixed:random short_mixed:stall; do
  test=${run%%:*}
  ready=${run#*:}
  log="$out/$test.$ready.log"
  vvp -n "$out/short.vvp" +cases="$out/cases" +test="$test" +ready="$ready" > "$log" 2>&1 || true
  cat "$log"
  grep -q '^SHORT PASS' "$log" || status=1
done
if [ $status -eq 0 ]; then
  echo "SHORT TEST PASS: $top at $lanes lanes"
else
  echo "SHORT TEST FAIL: $top at $lanes lanes"
fi
exit $status
