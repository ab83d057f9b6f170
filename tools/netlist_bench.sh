#!/bin/sh
# Top-level testbench on the final netlists in Poppy, four-state, from the project root:
#   tools/netlist_bench.sh FOLDER TOP_NETLIST SLICE_NETLIST [DESIGN [PERIOD_NS]]
# The bench's files, include folders and runs come from the design
# description, design.json unless DESIGN names another, and clk runs at
# PERIOD_NS, 1.176 unless given.
set -eu
folder=$1
top=$2
slice=$3
design=${4:-design.json}
period=${5:-1.176}
mkdir -p "$folder"

# Fill, tap and decap cells have no simulation model
for netlist in "$top" "$slice"; do
  grep -Ev '^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\);\s*$' "$netlist" > "$folder/$(basename "$netlist")"
done
top_copy="$folder/$(basename "$top")"
slice_copy="$folder/$(basename "$slice")"
python3 scripts/scan_shift_check.py --models-only --top mfa_top --out "$folder" "$top_copy" "$slice_copy"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" > "$folder/runs.txt"
bench=$(python3 -c 'import json, sys; b = json.load(open(sys.argv[1]))["bench"]; print(" ".join(b["files"] + ["-I" + i for i in b["inc"]]))' "$design")

status=0
while read -r plusargs; do
  log="$folder/$(echo "$plusargs" | tr -c 'A-Za-z0-9\n' '_').log"
  if poppy sim -f "$folder/models.f" "$top_copy" "$slice_copy" $bench --top mfa_tb --seed 1 -nospecify \
       --threads 4 --build-threads 4 $plusargs +period_ns=$period > "$log" 2>&1 && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
    echo "pass  $plusargs"
  else
    echo "FAIL  $plusargs (see $log)"
    status=1
  fi
done < "$folder/runs.txt"
exit $status
