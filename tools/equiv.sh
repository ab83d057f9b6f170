#!/usr/bin/env bash
# Proves a layout netlist equal to its RTL with eqcheck, on a reference from
# gatesyn ref and with the synthesis stages as hints.
# bash tools/equiv.sh TOP FILE_LIST NETLIST SYNTH_DIR WORK_DIR "REMOVED_OUTPUTS" "NAME:VALUE CONSTANTS"
set -euo pipefail
top=$1
file_list=$2
netlist=$3
synth_dir=$4
removed=$6
constants=$7

# eqcheck refuses a path through a symbolic link and inputs in its own folder
work=$(realpath -m "$5")
rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate" "$work/hints"

lib_options=()
liberty=()
for lib in $EQUIV_LIBS; do
  lib_options+=(--lib "$lib")
  liberty+=("'$lib'")
done
remove_options=()
for port in $removed; do
  remove_options+=(--remove-port "$port")
done
mapfile -t sources < <(grep -v '^\s*$' "$file_list")

gatesyn ref --top "$top" "${lib_options[@]}" "${remove_options[@]}" \
  --findings "$work/golden/findings.txt" -o "$work/golden/ref.v" "${sources[@]}"
python3 scripts/netlist_drop_ports.py "$netlist" "$work/candidate/net.v" $removed
cp -r "$synth_dir/stages" "$work/hints/stages"

constant_map=""
for pair in $constants; do
  constant_map+="${constant_map:+, }${pair%%:*}: ${pair##*:}"
done
{
  echo "input_paths:"
  echo "  - ['golden/ref.v', 'golden/ref.v.boxes']"
  echo "  - ['candidate/net.v', 'golden/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(IFS=,; echo "${liberty[*]}")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {$constant_map}"
  echo "hints: ['hints/stages']"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
