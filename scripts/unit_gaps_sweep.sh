#!/usr/bin/env bash
# Build time of the unit_gaps layout (specification, Cycle budget) over its random bytes, at
# LANES lanes, for each seed FIRST to FIRST+COUNT-1. The bench runs no set of that name, so
# the sample stands in OUTDIR's copy of the vector sets under the name header_runs, the first
# set of the bench's build_headers test, whose build_cycles_header_runs figure is then its
# build time. scripts/bench_lanes.sh builds the bench at that lane count into OUTDIR first.
# Prints each seed's build cycles and the range; fails if a run fails or prints no figure.
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 LANES OUTDIR FIRST COUNT" >&2
  exit 2
fi
lanes=$1
out=$(realpath -m "$2")
first=$3
count=$4
repo=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$(dirname "$out")"
# At one lane the model cannot make some other sets, so bench_lanes.sh fails there: only the
# build and the build_headers run count here
BENCH_LANES_RUNS=+test=build_headers "$repo/scripts/bench_lanes.sh" "$lanes" "$out" > "$out.bench.log" 2>&1 || true
if ! grep -q '^  test=build_headers: PASS' "$out.bench.log"; then
  tail -5 "$out.bench.log" >&2
  echo "unit_gaps_sweep: FAIL building or running the bench at $lanes lane(s), see $out.bench.log" >&2
  exit 1
fi
binary=$out/obj/Vsce_tb
period_ns=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$repo/design.json")

low=""
high=""
status=0
scratch=$out/unit_gaps_cases
for seed in $(seq "$first" $((first + count - 1))); do
  rm -rf "$scratch"
  if ! UNIT_GAPS_SEED=$seed python3 "$repo/model/make_cases.py" --lanes "$lanes" --output "$scratch" unit_gaps \
      > "$out/unit_gaps_$seed.cases.log" 2>&1; then
    echo "  seed $seed: FAIL generating, see $out/unit_gaps_$seed.cases.log"
    status=1
    continue
  fi
  rm -rf "$out/tests/cases/header_runs"
  cp -r "$scratch/unit_gaps" "$out/tests/cases/header_runs"
  log=$out/unit_gaps_$seed.log
  (cd "$out" && timeout 600 "$binary" +test=build_headers "+period_ns=$period_ns") > "$log" 2>&1 || true
  cycles=$(grep -oP '^FIGURE build_cycles_header_runs \K[0-9]+' "$log" || true)
  if [ -z "$cycles" ] || [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ]; then
    echo "  seed $seed: FAIL, see $log"
    status=1
    continue
  fi
  echo "  seed $seed: $cycles cycles"
  if [ -z "$low" ] || [ "$cycles" -lt "$low" ]; then low=$cycles; fi
  if [ -z "$high" ] || [ "$cycles" -gt "$high" ]; then high=$cycles; fi
done
# Put back the bench's own set
python3 "$repo/model/make_cases.py" --lanes "$lanes" --output "$out/tests/cases" header_runs > /dev/null
if [ -z "$high" ]; then
  echo "unit_gaps_sweep: FAIL no seed gave a figure"
  exit 1
fi
echo "unit_gaps_sweep: LANES $lanes, seeds $first to $((first + count - 1)): $low to $high cycles"
exit $status
