#!/usr/bin/env bash
set -euo pipefail
root=$(realpath "$(dirname "$0")/..")

case_file=
if [ "${1:-}" = "--case" ]; then
  case_file=$(realpath -m "$2")
  shift 2
fi
if [ $# -lt 2 ]; then
  echo "usage: scripts/check_scan.sh [--case FILE] LEVEL DATABASE [TILE_DATABASE]"
  echo "check_scan: FAIL, no level or database given"
  exit 1
fi
level=$1
database=$(realpath -m "$2")
tile_database=
if [ -n "${3:-}" ]; then
  tile_database=$(realpath -m "$3")
fi
cd "$root"

fail() {
  echo "check_scan: FAIL, $1"
  exit 1
}

# INPUTS AND TOOLS
if [ "$level" != rti_tile ] && [ "$level" != rti_top ]; then
  fail "unknown level $level"
fi
if [ "$level" = rti_top ] && [ -z "${3:-}" ]; then
  fail "the top needs the tile's database too"
fi
for file in "$database" ${3:+"$tile_database"} ${case_file:+"$case_file"}; do
  [ -f "$file" ] || fail "$file does not exist"
done
for tool in openroad iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sequential=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$sequential" ] || fail "the ASAP7 cell models are not in $kit"

name=$level
if [ -n "$case_file" ]; then
  name=$level-$(basename "${case_file%.*}")
fi
work=$(realpath -m "${RTI_SCAN_WORK:-build/scan}/$name")
rm -rf "$work"
mkdir -p "$work"
echo "check_scan: $level from $database in $work"

# NETLISTS AND CHAINS
# The tile goes first at the top, whose array chains take the tile chains' lengths.
netlist_limit=${RTI_SCAN_NETLIST_TIMEOUT:-1800}
write_netlist() {
  local design=$1
  local source=$2
  local tile_chains=${3:-}
  local start=$SECONDS
  local status=0
  RTI_SCAN_DB=$source RTI_SCAN_WORK=$work RTI_SCAN_TILE_CHAINS=$tile_chains \
    timeout "$netlist_limit" openroad -exit -no_init -no_splash -threads 1 "$root/scripts/check_scan.tcl" \
    > "$work/$design.netlist.log" 2>&1 || status=$?
  grep '^check_scan:' "$work/$design.netlist.log" || true
  if [ "$status" -ne 0 ] || ! grep -q "^check_scan: $design netlist written" "$work/$design.netlist.log"; then
    grep -v '^check_scan:' "$work/$design.netlist.log" | tail -n 5 || true
    fail "the $design netlist or its chains could not be written (status $status, see $work/$design.netlist.log)"
  fi
  echo "check_scan: $design netlist in $((SECONDS - start)) s"
}

netlists=()
if [ "$level" = rti_top ]; then
  write_netlist rti_tile "$tile_database"
  write_netlist rti_top "$database" "$work/rti_tile.chains"
  netlists+=("$work/rti_tile.v" "$work/rti_top.v" "$root/model/fakeram7_64x256.sv")
else
  write_netlist rti_tile "$database"
  netlists+=("$work/rti_tile.v")
fi

# CELL MODELS
# The kit has Verilog models for its RVT cells only, and the LVT and SLVT cells have the same functions, so
# the netlists are mapped to RVT names.
for netlist in "${netlists[@]}"; do
  if [[ "$netlist" = "$work"/* ]]; then
    sed -E -i 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist"
  fi
done

# The models have no delays, so the data from a flop clocked early in the clock tree could reach a flop
# clocked later in the same time step. A copy of the sequential models gives every flop output 50 ps.
flop_outputs=$(grep -c '^\s*buf (QN\?, int_fwire_IQN\?);' "$sequential" || true)
sed 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.05) (\2, \3);/' "$sequential" > "$work/sequential_models.v"
delayed=$(grep -c 'buf #(0.05)' "$work/sequential_models.v" || true)
if [ "$flop_outputs" -eq 0 ] || [ "$delayed" -ne "$flop_outputs" ]; then
  fail "the flop outputs in $sequential were not found"
fi
models=("$work/sequential_models.v" "$kit/empty.v")
for file in "$kit"/asap7sc7p5t_*.v; do
  if [ "$file" != "$sequential" ]; then
    models+=("$file")
  fi
done

# TEST CASE
# A case is a sed script that damages the level's own netlist.
if [ -n "$case_file" ]; then
  cp "$work/$level.v" "$work/$level.intact.v"
  sed -i -f "$case_file" "$work/$level.v"
  if cmp -s "$work/$level.v" "$work/$level.intact.v"; then
    fail "$case_file changes nothing in the $level netlist"
  fi
  diff "$work/$level.intact.v" "$work/$level.v" | head -n 6 || true
fi

# BUILD
defines=()
if [ "$level" = rti_top ]; then
  defines+=(-DRTI_TOP)
fi
start=$SECONDS
status=0
timeout "${RTI_SCAN_BUILD_TIMEOUT:-3600}" iverilog -g2012 "${defines[@]}" -s rti_scan_tb -o "$work/scan.vvp" \
  "$root/tb/rti_scan_tb.sv" "${netlists[@]}" "${models[@]}" > "$work/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep -v "ifnone with an edge-sensitive path" "$work/build.log" | head -n 20 || true
  fail "Icarus cannot build the simulation (status $status, see $work/build.log)"
fi
echo "check_scan: build in $((SECONDS - start)) s"

# SHIFT
# The top's array chains run through 16 tiles, and its simulation takes about 95 minutes.
limit=${RTI_SCAN_TIMEOUT:-1800}
if [ "$level" = rti_top ]; then
  limit=${RTI_SCAN_TIMEOUT:-14400}
fi
arguments=()
while read -r word index scan_in scan_out flops inverted; do
  if [ "$word" = chain ]; then
    arguments+=("+length$index=$flops" "+invert$index=$inverted")
  fi
done < "$work/$level.chains"
start=$SECONDS
status=0
timeout "$limit" vvp -n "$work/scan.vvp" "${arguments[@]}" > "$work/scan.log" 2>&1 || status=$?
cat "$work/scan.log"
echo "check_scan: simulation in $((SECONDS - start)) s"
if [ "$status" -eq 124 ]; then
  fail "the simulation timed out"
fi
if [ "$status" -ne 0 ] || ! grep -qx "SCAN PASS" "$work/scan.log" || grep -q "SCAN FAIL" "$work/scan.log"; then
  fail "$level, see $work/scan.log"
fi
echo "check_scan: PASS, $level"
