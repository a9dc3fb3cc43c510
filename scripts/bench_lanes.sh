#!/usr/bin/env bash
# Bench runs at another lane count
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 LANES OUTDIR" >&2
  exit 2
fi
lanes=$1
repo=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "$2")
if ! [[ $lanes =~ ^[123]$ ]]; then
  echo "bench_lanes: LANES must be 1, 2 or 3, not $lanes" >&2
  exit 2
fi
if [ "$out" = "$repo" ] || [ "$(realpath -m "$out/tests/cases")" = "$(realpath "$repo/tests/cases")" ]; then
  echo "bench_lanes: $out would write over the committed vector sets" >&2
  exit 2
fi
mkdir -p "$out"
start=$SECONDS

# Read the design's files, the bench and its runs
mapfile -t design < <(python3 - "$repo/design.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(design["clocks"][0]["period_ns"])
print(bench["top"])
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
print(" ".join(bench["inc"]))
for plusargs in bench["plusargs"]:
    print(plusargs)
EOF
)
if [ ${#design[@]} -lt 6 ]; then
  echo "bench_lanes: FAIL cannot read the bench from $repo/design.json" >&2
  exit 1
fi
period_ns=${design[0]}
bench_top=${design[1]}
read -r -a rtl_files <<< "${design[2]}"
read -r -a bench_files <<< "${design[3]}"
read -r -a bench_inc <<< "${design[4]}"
runs=("${design[@]:5}")
# BENCH_LANES_RUNS, a list of plusargs entries separated by commas, runs those instead
if [ -n "${BENCH_LANES_RUNS:-}" ]; then
  IFS=, read -r -a runs <<< "$BENCH_LANES_RUNS"
fi
echo "bench_lanes: LANES $lanes, ${#runs[@]} runs into $out"

# Generate the vector sets one at a time, so that a set the model refuses stops only its runs
echo "bench_lanes: generating vector sets"
rm -rf "$out/tests/cases"
mkdir -p "$out/tests/cases"
: > "$out/cases.log"
status=0
sets=$(python3 -c "import sys; sys.path.insert(0, '$repo/model'); import make_cases; print(' '.join(name for name, _ in make_cases.SETS))")
for set in $sets; do
  if ! python3 "$repo/model/make_cases.py" --lanes "$lanes" --output "$out/tests/cases" "$set" >> "$out/cases.log" 2>&1; then
    echo "  set $set: FAIL, $(tail -1 "$out/cases.log")"
    status=1
  fi
done
echo "  $(ls "$out/tests/cases" | wc -w) sets written"

# Copy the RTL with the new LANES default
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
sources=()
for file in "${rtl_files[@]}"; do
  cp "$repo/$file" "$out/rtl/"
  sources+=("$out/rtl/$(basename "$file")")
done
top_file=$out/rtl/sce.sv
sed -i -E "s/^(  parameter int LANES = )2$/\1$lanes/" "$top_file"
if [ "$(grep -c "^  parameter int LANES = $lanes\$" "$top_file")" -ne 1 ]; then
  echo "bench_lanes: FAIL could not set LANES in $top_file" >&2
  exit 1
fi

# Build the bench
echo "bench_lanes: building $bench_top with verilator"
includes=()
for folder in "${bench_inc[@]}"; do
  includes+=("-I$repo/$folder")
done
benches=()
for file in "${bench_files[@]}"; do
  benches+=("$repo/$file")
done
rm -rf "$out/obj"
if ! verilator --binary --timing -j 4 --top-module "$bench_top" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps "${includes[@]}" -Mdir "$out/obj" "$repo"/tb/models/*.sv "${sources[@]}" \
    "${benches[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log" >&2
  echo "bench_lanes: FAIL build, see $out/build.log" >&2
  exit 1
fi

# Run each plusargs entry from OUTDIR, where the bench finds tests/cases. The bench's own
# watchdog ends a hang; the time-out only stops a simulator that no longer advances.
mkdir -p "$out/logs"
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$out/logs/$name.log
  read -r -a plusargs <<< "$entry"
  run_start=$SECONDS
  code=0
  (cd "$out" && timeout 900 "$out/obj/V$bench_top" "${plusargs[@]}" "+period_ns=$period_ns") > "$log" 2>&1 || code=$?
  if [ $code -eq 124 ]; then
    echo "    stopped after 900 s"
  fi
  grep -E '^FIGURE |: set .* (sent|encoded) |error at cycle' "$log" | sed 's/^/    /' || true
  # Skip Verilator's closing report when reading the bench's last line
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "  $name: PASS in $((SECONDS - run_start)) s"
  else
    echo "  $name: FAIL in $((SECONDS - run_start)) s, see $log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "bench_lanes: PASS at LANES $lanes in $((SECONDS - start)) s"
else
  echo "bench_lanes: FAIL at LANES $lanes in $((SECONDS - start)) s"
fi
exit $status
