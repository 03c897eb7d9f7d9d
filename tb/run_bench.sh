#!/bin/sh
# Build the router testbench once and run every test

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
rtl=${BENCH_RTL:-rtl}
period_ns=0.909
runs="+test=workload
+test=phase_sweep
+test=align_error
+test=reload
+test=config
+test=reset_core
+test=reset_rx
+test=reset_min
+test=errors
+test=injection
+test=drain
+test=random +seed=1"

# Runs beyond the sign-off list
runs="$runs
+test=align_error +window=strict"

# Build
mkdir -p "$build"
echo "building the testbench in $build/obj"
if ! verilator --binary --timing -Wno-fatal --top-module router_tb \
    tb/macros/macro_fault_pkg.sv tb/macros/*.sv "$rtl"/*.sv tb/router_tb_pkg.sv tb/router_tb.sv \
    -Mdir "$build/obj" -j 4 > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed"
  exit 1
fi

# Run
passed=0
failed=0
start=$(date +%s)
echo "$runs" | grep -e "${BENCH_ONLY:-.}" | while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"

  # The bench counts cycles against its own limit; the timeout also catches a loop in zero time
  timeout 120 "$build/obj/Vrouter_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1

  # Verilator's closing report and figure lines follow the verdict
  verdict=$(grep -v '^- \|^FIGURE ' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    grep -m 3 "ERROR\|%Error" "$log" | sed 's/^/    /'
  fi
done | tee "$build/summary.txt"
passed=$(grep -c "^PASS" "$build/summary.txt")
failed=$(grep -c "^FAIL" "$build/summary.txt")
echo "runs took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
