#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

mode=elaborated
if [ "${1:-}" = "--direct" ]; then
  mode=direct
  shift
fi
patch_file=${1:-}

# TOOLS
tools="iverilog vvp"
if [ "$mode" = elaborated ]; then
  tools="$tools yosys"
fi
for tool in $tools; do
  if ! command -v "$tool" >/dev/null; then
    echo "check_xprop: FAIL, $tool is not installed"
    exit 1
  fi
done

name=rtl
if [ -n "$patch_file" ]; then
  name=$(basename "$patch_file" .patch)
fi
work=build/xprop/$name
rm -rf "$work"
mkdir -p "$work"

# RTL, PATCHED IN A COPY
rtl=rtl
if [ -n "$patch_file" ]; then
  copy=$(mktemp -d /tmp/rti_xprop.XXXXXX)
  trap 'rm -rf "$copy"' EXIT
  cp -r rtl "$copy/rtl"
  if ! patch -d "$copy" -p1 --batch --forward --silent < "$patch_file"; then
    echo "check_xprop: FAIL, $patch_file does not apply to rtl/"
    exit 1
  fi
  rtl=$copy/rtl
fi

# The package goes first, because Icarus and Yosys read packages in file order.
sources=("$rtl/rti_pkg.sv")
for file in "$rtl"/*.sv; do
  if [ "$file" != "$rtl/rti_pkg.sv" ]; then
    sources+=("$file")
  fi
done

# BUILD
# Icarus cannot parse some of the constructs that the RTL uses, so by default Yosys elaborates the
# RTL, as synthesis reads it, into plain Verilog with the SRAM macro left as an instance of its model.
# The hierarchy is kept because Icarus takes minutes to generate code for one flat module of this size.
if [ "$mode" = elaborated ]; then
  if ! yosys -q -l "$work/elaborate.log" -p "read_slang --threads 1 --keep-hierarchy ${sources[*]} \
      model/fakeram7_64x256.sv --top rti_top --blackboxed-module fakeram7_64x256; proc; opt_clean; \
      write_verilog -noattr $work/rti_top_elaborated.v" >/dev/null 2>&1; then
    tail -n 20 "$work/elaborate.log"
    echo "check_xprop: FAIL, the RTL does not elaborate (see $work/elaborate.log)"
    exit 1
  fi
  design=("$work/rti_top_elaborated.v")
else
  design=("${sources[@]}")
fi

if ! iverilog -g2012 -o "$work/xcheck.vvp" -s rti_xcheck_tb tb/rti_xcheck_tb.sv "${design[@]}" \
    model/fakeram7_64x256.sv > "$work/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/build.log" | sort -u | head -n 40
  echo "check_xprop: FAIL, Icarus cannot build the testbench (see $work/build.log)"
  exit 1
fi

# RUN
set +e
vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
status=$?
set -e
cat "$work/xcheck.log"

# An RTL assertion that fails prints an ERROR line and lets the run go on.
if grep -q "^ERROR:" "$work/xcheck.log"; then
  echo "check_xprop: an assertion in the RTL failed"
  status=1
fi

if [ -n "$patch_file" ]; then
  if grep -q "^XCHECK FAIL" "$work/xcheck.log" && [ "$status" -ne 0 ]; then
    echo "check_xprop: PASS, the bug in $patch_file was caught"
    exit 0
  fi
  echo "check_xprop: FAIL, the bug in $patch_file was not caught"
  exit 1
fi

if grep -qx "XCHECK PASS" "$work/xcheck.log" && [ "$status" -eq 0 ]; then
  echo "check_xprop: PASS"
  exit 0
fi
echo "check_xprop: FAIL"
exit 1
