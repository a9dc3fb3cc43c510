#!/usr/bin/env bash
# MBIST simulation on a netlist
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: [FAULTY_MACRO=index] [STUCK_BIT=bit] $0 NETLIST [BUILD_FOLDER]" >&2
  exit 2
fi
repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
out=$(realpath -m "${2:-$repo/build/netsim/mbist}")
if [ ! -r "$netlist" ]; then
  echo "mbist_netlist: cannot read $netlist" >&2
  exit 1
fi
mkdir -p "$out"
start=$SECONDS

# Macros in the order of the MBIST status bits, as instance, master and word width
macros=(
  "u_ingest.u_sample_0.u_macro fakeram_256x128 128"
  "u_ingest.u_sample_1.u_macro fakeram_256x128 128"
  "g_lane[0].u_lane.u_hash_table.u_macro fakeram_256x128 128"
  "g_lane[0].u_lane.u_first_table.u_macro fakeram_256x64 64"
  "g_lane[1].u_lane.u_hash_table.u_macro fakeram_256x128 128"
  "g_lane[1].u_lane.u_first_table.u_macro fakeram_256x64 64"
  "u_builder.u_pair_table.u_macro fakeram_256x128 128"
  "u_builder.u_heap.u_macro fakeram_256x128 128"
  "u_builder.u_single_count.u_macro fakeram7_256x32 32"
  "u_builder.u_symbol_store.u_macro fakeram_256x64 64"
)
faulty_macro=${FAULTY_MACRO:-3}
stuck_bit=${STUCK_BIT:-17}
if ! [[ $faulty_macro =~ ^[0-9]$ && $stuck_bit =~ ^[0-9]+$ ]]; then
  echo "mbist_netlist: FAULTY_MACRO must be 0 to 9 and STUCK_BIT a bit index" >&2
  exit 2
fi
read -r faulty_name faulty_master faulty_width <<< "${macros[$faulty_macro]}"
if [ "$stuck_bit" -ge "$faulty_width" ]; then
  echo "mbist_netlist: bit $stuck_bit is outside the $faulty_width-bit word of macro $faulty_macro" >&2
  exit 2
fi

# Build the cell models
"$repo/scripts/cell_models.sh" "$out/cells"

# Compile one testbench. The C++ is built at -O0, since its build takes far longer than the run.
build() {
  local name=$1 design=$2
  echo "mbist_netlist: building $name with verilator"
  rm -rf "$out/$name"
  if ! verilator --binary -j 4 --timing --top-module mbist_tb -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -I"$repo/tb" -Mdir "$out/$name" "$out/cells/cells.v" "$repo"/tb/models/*.sv "$repo/tb/netlist/fakeram_stuck.sv" \
      "$repo/tb/netlist/mbist_tb.sv" "$design" > "$out/$name.build.log" 2>&1; then
    tail -20 "$out/$name.build.log" >&2
    echo "mbist_netlist: FAIL build of $name, see $out/$name.build.log" >&2
    exit 1
  fi
}

# Run one testbench from a random state of every flop and macro output, and print its figures
run() {
  local name=$1
  shift
  echo "mbist_netlist: running $name"
  "$out/$name/Vmbist_tb" +verilator+rand+reset+2 +verilator+seed+11 "$@" > "$out/$name.log" 2>&1 || true
  grep -E '^(mbist_tb|fakeram_stuck):' "$out/$name.log" | sed "s/^/  /"
  if ! grep -q '^mbist_tb: PASS$' "$out/$name.log"; then
    echo "mbist_netlist: FAIL $name, see $out/$name.log" >&2
    return 1
  fi
}

# Put the faulty model in place of one macro
echo "mbist_netlist: macro $faulty_macro ($faulty_name) gets bit $stuck_bit stuck at 1"
faulty_netlist=$out/faulty.v
export FAULTY_MASTER=$faulty_master FAULTY_NAME="\\$faulty_name " FAULTY_WIDTH=$faulty_width STUCK_BIT=$stuck_bit
awk '
  BEGIN { master = ENVIRON["FAULTY_MASTER"]; name = ENVIRON["FAULTY_NAME"] }
  { line = $0; sub(/^[ \t]+/, "", line) }
  index(line, master " " name) == 1 {
    sub(master, "fakeram_stuck #(.WIDTH(" ENVIRON["FAULTY_WIDTH"] "), .STUCK_BIT(" ENVIRON["STUCK_BIT"] "))")
    found++
  }
  { print }
  END { if (found != 1) { print "mbist_netlist: " name "found " found + 0 " times" > "/dev/stderr"; exit 1 } }
' "$netlist" > "$faulty_netlist"

build good "$netlist"
build faulty "$faulty_netlist"

status=0
run good || status=1
run faulty +faulty_macro="$faulty_macro" || status=1

elapsed=$((SECONDS - start))
if [ $status -eq 0 ]; then
  echo "mbist_netlist: PASS on $netlist in $elapsed s"
else
  echo "mbist_netlist: FAIL on $netlist in $elapsed s"
fi
exit $status
