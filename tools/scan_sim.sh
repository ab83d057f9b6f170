#!/bin/sh
# Scan shift testbench in Poppy, from the folder that scripts/scan_shift_check.py writes
set -eu
folder=$1
exec poppy sim -f "$folder/files.f" --top scan_shift_tb --seed 1 --threads 4 --build-threads 4 \
  -sdf "$folder/scan_flops.sdf" -notimingchecks
