#!/usr/bin/env bash
set -uo pipefail

database=$1
build=$2
mode=${3:-}
verify=$(cd "$(dirname "$0")" && pwd)
main=$(dirname "$verify")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL scan-shift: $1"
  exit 1
}

mkdir -p "$build"
[ -f "$database" ] || fail "no database $database"
[ -d "$cells" ] || fail "no cell models in $cells"

# NETLIST
netlist=$build/netlist.v
rm -f "$netlist" "$build"/chains.hex "$build"/shift.log
SCAN_DB=$database SCAN_NETLIST=$netlist openroad -no_init -threads 2 -exit "$verify/write_netlist.tcl" \
  > "$build/write_netlist.log" 2>&1 || fail "openroad could not write the netlist (see $build/write_netlist.log)"
[ -s "$netlist" ] || fail "openroad wrote no netlist"

if [ "$mode" = broken ]; then
  python3 "$verify/break_scan_link.py" "$netlist" "$build/netlist_broken.v" || fail "the link was not broken"
  netlist=$build/netlist_broken.v
fi

# CHAIN TRACE
# A broken structure still goes on to the shift, so that both verdicts are seen.
status=0
python3 "$verify/scan_trace.py" "$netlist" "$build/chains.hex" || status=1
[ -s "$build/chains.hex" ] || fail "the trace wrote no chain table"

# The kit ships Verilog for its RVT cells only. LVT and SLVT cells share their functions and pins, so the netlist
# is simulated on the RVT models. ICGx1_ASAP7_75t_L takes the four-state model, and the scan flops take wrappers
# that delay QN. The cell models have no delay, so without it a flop behind more clock buffers than its neighbour
# would take the neighbour's new output at the same edge, and a clock tree of uneven depth would fail the shift.
simulated=$build/netlist_rvt.v
sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_S?L\b/\1_ASAP7_75t_R/g; s/\b(ICGx1|SDFHx[1-4])_ASAP7_75t_R\b/\1_ASAP7_75t_L/g' \
  "$netlist" > "$simulated"

# SHIFT SIMULATION
# Icarus warns that it drops the edge-sensitive specify paths of the sequential models, which carry no function.
image=$build/scan_bench.vvp
iverilog -g2012 -s scan_bench -o "$image" \
  "$verify/scan_bench.sv" "$simulated" "$verify/icg_model.v" "$main"/rtl/models/*.v \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$verify/scan_cells.v" \
  > "$build/compile.log" 2>&1 || fail "iverilog could not build the shift bench (see $build/compile.log)"

timeout 1800 vvp -n "$image" +chains="$build/chains.hex" > "$build/shift.log" 2>&1
run=$?
grep '^scan-shift\|^PASS\|^FAIL' "$build/shift.log"
verdict=$(grep -E '^(PASS|FAIL) ' "$build/shift.log" | tail -n 1)
if [ $run -ne 0 ] || [ -z "$verdict" ]; then
  fail "the shift simulation ended with status $run and no verdict"
fi
case $verdict in
  PASS*) ;;
  *) status=1 ;;
esac

if [ $status -ne 0 ]; then
  fail "the chains of $database are broken"
fi
echo "PASS scan-shift: 16 chains of $database traced and shifted"
