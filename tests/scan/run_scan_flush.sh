#!/usr/bin/env bash
# Scan flush of a gate-level netlist in Icarus, run from the project's root
set -u

usage() {
  echo "usage: tests/scan/run_scan_flush.sh [--work DIR] [--cut SI:CHAIN|SE:CHAIN] NETLIST" >&2
  exit 2
}

work=build/scan_flush
cut=""
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work="$2"; shift 2 ;;
    --cut) cut="$2"; shift 2 ;;
    -*) usage ;;
    *) [ -z "$netlist" ] || usage; netlist="$1"; shift ;;
  esac
done
[ -n "$netlist" ] || usage

fail() {
  echo "scan flush: $1"
  echo "scan flush: FAIL"
  exit 1
}

for tool in python3 iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "no netlist $netlist"

# The kit's cell models, read in place. dff.v is the platform's replacement of the plain flops
# for Verilator and is left out.
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
models=("$cells"/asap7sc7p5t_*.v "$cells/empty.v")
for model in "${models[@]}" tb/fakeregfile_32x46.sv tests/scan/scan_flop_delay.v tests/scan/scan_flush_tb.sv; do
  [ -f "$model" ] || fail "no file $model"
done

mkdir -p "$work"
start=$(date +%s)

# Chains from the netlist: lengths, polarities and clocks
cut_option=()
[ -z "$cut" ] || cut_option=(--cut "$cut")
python3 tests/scan/scan_chains.py "$netlist" --models "${models[@]}" tb/fakeregfile_32x46.sv \
  --table "$work/chains.txt" --copy "$work/netlist.v" "${cut_option[@]}"
trace_status=$?
[ -s "$work/chains.txt" ] && [ -s "$work/netlist.v" ] || fail "the trace wrote no chain table or netlist"
trace_seconds=$(( $(date +%s) - start ))

# Build
library=()
for model in "${models[@]}"; do
  library+=(-l "$model")
done
if ! iverilog -g2012 -o "$work/flush.vvp" -s scan_flush_tb tests/scan/scan_flush_tb.sv \
    tests/scan/scan_flop_delay.v "$work/netlist.v" tb/fakeregfile_32x46.sv "${library[@]}" \
    > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  fail "Icarus could not build the netlist"
fi
# The sequential models hold edge-sensitive ifnone paths, which Icarus reports and skips
# without -gspecify. Any other message is shown.
grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$work/compile.log" || true
build_seconds=$(( $(date +%s) - start - trace_seconds ))

# Shift
vvp -n "$work/flush.vvp" +chains="$work/chains.txt" > "$work/run.log" 2>&1
status=$?
run_seconds=$(( $(date +%s) - start - trace_seconds - build_seconds ))
grep -v '^scan flush: PASS\|^scan flush: FAIL\|\$finish called' "$work/run.log"
echo "scan flush: trace $trace_seconds s, build $build_seconds s, simulation $run_seconds s"
[ $status -eq 0 ] || fail "vvp exited with status $status"
verdict=$(grep '^scan flush: ' "$work/run.log" | tail -n 1)
[ $trace_status -eq 0 ] || fail "the netlist trace found faults (above); ${verdict#scan flush: }"
case "$verdict" in
  "scan flush: PASS"*) echo "$verdict" ;;
  *) fail "${verdict#scan flush: }" ;;
esac
exit 0
