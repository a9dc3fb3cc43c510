#!/usr/bin/env bash
# Four-state reset simulation on a netlist
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 NETLIST [BUILD_FOLDER]" >&2
  exit 2
fi
repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
out=$(realpath -m "${2:-$repo/build/netsim/four_state}")
if [ ! -r "$netlist" ]; then
  echo "four_state: cannot read $netlist" >&2
  exit 1
fi
mkdir -p "$out"
start=$SECONDS

# Build the cell models and compile with Icarus, whose flops and memories start unknown
"$repo/scripts/cell_models.sh" "$out/cells"
echo "four_state: compiling with iverilog"
if ! iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" "$out/cells/cells.v" "$repo"/tb/models/*.sv \
    "$repo/tb/netlist/four_state_tb.sv" "$netlist" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log" >&2
  echo "four_state: FAIL compile, see $out/build.log" >&2
  exit 1
fi

# Run with tck running and trst_n released, then with tck at 0 and trst_n low throughout
status=0
for run in normal tck_held; do
  echo "four_state: running $run"
  plusargs=()
  if [ $run = tck_held ]; then
    plusargs=(+tck_held)
  fi
  vvp -n "$out/four_state.vvp" "${plusargs[@]}" > "$out/$run.log" 2>&1 || true
  grep '^four_state_tb:' "$out/$run.log" | sed 's/^/  /' || true
  if ! grep -q '^four_state_tb: PASS$' "$out/$run.log"; then
    echo "four_state: FAIL $run, see $out/$run.log"
    status=1
  fi
done

elapsed=$((SECONDS - start))
if [ $status -eq 0 ]; then
  echo "four_state: PASS on $netlist in $elapsed s"
else
  echo "four_state: FAIL on $netlist in $elapsed s"
fi
exit $status
