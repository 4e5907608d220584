#!/bin/bash
# Bench runs from random initial states
#
# Usage: random_starts.sh BENCH ROOT SEEDS
#   BENCH  a top bench binary that signoff run built (build/signoff/OUT/bench/obj/bench)
#   ROOT   the checkout whose design.json and tests/cases the runs read
#   SEEDS  Verilator seeds 1 to SEEDS, with +verilator+rand+reset+2
set -u
bench=$1
root=$2
seeds=$3

# Run every plusargs entry of design.json at every seed
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$root/design.json" |
while read -r plusargs; do
  for seed in $(seq 1 "$seeds"); do
    log=$(cd "$root" && "$bench" +verilator+rand+reset+2 +verilator+seed+$seed $plusargs +period_ns=0.888 2>&1)
    if echo "$log" | grep -q "^BENCH PASS"; then
      result=pass
    else
      result="FAIL: $(echo "$log" | grep -m1 -E 'Error|FAIL' | cut -c1-150)"
    fi
    echo "$plusargs | seed $seed | $result"
  done
done
