#!/usr/bin/env bash
# Four-state reset check of rfmt under Icarus Verilog
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_OUT:-$root/build/regs/xcheck}
frontend=${XCHECK_FRONTEND:-rtl}
mkdir -p "$out"

# Collect the RTL with the package first
rtl=("$root/rtl/rfmt_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/rfmt_pkg.sv" ] || rtl+=("$file")
done

models=()
for model in ICGx2_ASAP7_75t_L fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64; do
  if [ ! -f "$root/tb/models/$model.v" ]; then
    echo "xcheck: FAIL, model tb/models/$model.v is missing"
    exit 1
  fi
  models+=("$root/tb/models/$model.v")
done

# Elaborate with yosys first when asked to.
# The flat netlist avoids Icarus parser gaps and treats an unknown mux select pessimistically, as gates do.
design=("${rtl[@]}")
if [ "$frontend" = slang ]; then
  echo "xcheck: elaborating rfmt with yosys read_slang"
  if ! yosys -q -l "$out/elaborate.log" -p "read_verilog -lib ${models[*]}; read_slang ${rtl[*]} --top rfmt; hierarchy -top rfmt; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/rfmt_flat.v" > /dev/null 2>&1; then
    grep -i -A4 error "$out/elaborate.log" | head -n 40
    echo "xcheck: FAIL, elaboration error"
    exit 1
  fi
  design=("$out/rfmt_flat.v")
elif [ "$frontend" != rtl ]; then
  echo "xcheck: FAIL, unknown XCHECK_FRONTEND $frontend (rtl or slang)"
  exit 1
fi

echo "xcheck: compiling $frontend sources with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$out/rfmt_xcheck.vvp" -s rfmt_xcheck_tb "${design[@]}" "${models[@]}" \
     "$root/tests/xcheck/rfmt_xcheck_tb.sv" > "$out/compile.log" 2>&1; then
  grep -v "constant selects in always_" "$out/compile.log" | head -n 40
  echo "xcheck: FAIL, compile error (log $out/compile.log)"
  exit 1
fi

# Run the power-up case, then the idle case, with any extra plusargs given
status=0
for run in power idle; do
  args=("$@")
  [ "$run" = idle ] && args+=(+idle)
  echo "xcheck: run $run ${args[*]:-}"
  timeout 300 vvp -n "$out/rfmt_xcheck.vvp" "${args[@]}" > "$out/$run.log" 2>&1
  code=$?
  grep -E '^\[xcheck\]|XCHECK' "$out/$run.log"
  if [ $code -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/$run.log" || grep -q 'XCHECK FAIL' "$out/$run.log"; then
    echo "xcheck: run $run FAILED (exit $code, log $out/$run.log)"
    status=1
  else
    echo "xcheck: run $run passed"
  fi
done

exit $status
