#!/bin/bash
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "xcheck: $1"
  echo "XCHECK FAIL"
  exit 1
}

for tool in iverilog vvp timeout patch; do
  command -v $tool > /dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | head -1)
echo "xcheck: $version"
[[ $version =~ version\ ([0-9]+) ]] && [ ${BASH_REMATCH[1]} -ge 13 ] || fail "Icarus Verilog 13 or later is needed"

# SOURCES
# The planted fault runs on a patched copy of rtl/ and must be caught by a check.
work=build/xcheck
rtl=rtl
expect=PASS
if [ "${1:-}" = --bad ]; then
  work=build/xcheck/bad
  rm -rf $work
  mkdir -p $work
  cp -r rtl $work/rtl
  patch -s -p1 -d $work < tests/cases/xcheck_bad.patch || fail "tests/cases/xcheck_bad.patch does not apply"
  rtl=$work/rtl
  expect=FAIL
  echo "xcheck: planted fault from tests/cases/xcheck_bad.patch"
fi
mkdir -p $work

# COMPILE
sources="$rtl/agg_pkg.sv $(ls $rtl/*.sv | grep -v /agg_pkg.sv) tb/models/*.v tb/xcheck_tb.sv"
if ! timeout 300 iverilog -g2012 -o $work/xcheck.vvp -s agg_tile_xcheck_tb $sources > $work/compile.log 2>&1; then
  grep -v 'sorry: constant selects\|System task' $work/compile.log | awk '!seen[$0]++' | head -20
  fail "compile failed, see $work/compile.log"
fi

# SIMULATE
timeout 300 vvp -n $work/xcheck.vvp > $work/sim.log 2>&1
status=$?
grep '^xcheck:' $work/sim.log
[ $status -eq 124 ] && fail "simulation timed out"
result=$(grep -o '^RESULT [A-Z]*' $work/sim.log | tail -1)
[ -n "$result" ] || fail "no result from the simulation, see $work/sim.log"

echo "XCHECK ${result#RESULT }"
if [ "$result" != "RESULT $expect" ]; then
  [ $expect = FAIL ] && echo "xcheck: the planted fault was not detected"
  exit 1
fi
exit 0
