#!/bin/sh
# Top-level testbench in the simulators, from the project root:
#   tools/sim_bench.sh build FILELIST FOLDER       build as sign-off does (Verilator, --binary --timing)
#   tools/sim_bench.sh run FOLDER PLUSARGS...      one run of that build
#   tools/sim_bench.sh four-state FILELIST SEED [--random-start N] PLUSARGS...
# SIM_BENCH_INC names another include folder of the bench, such as a patched copy's.
set -eu
inc=${SIM_BENCH_INC:-tb}
mode=$1
shift
case $mode in
  build)
    list=$1
    folder=$2
    exec verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$inc" --top-module mfa_tb \
      -f "$list" --Mdir "$folder" -o mfa_tb -j 4 --build-jobs 4
    ;;
  run)
    folder=$1
    shift
    exec "$folder/mfa_tb" "$@"
    ;;
  four-state)
    list=$1
    seed=$2
    shift 2
    start=""
    if [ "${1:-}" = "--random-start" ]; then
      start="--two-state=random:$2 --two-state-module mfa_top"
      shift 2
    fi
    exec poppy sim -f "$list" -I"$inc" --top mfa_tb --seed "$seed" --threads 4 --build-threads 4 $start "$@"
    ;;
  *)
    echo "usage: tools/sim_bench.sh build FILELIST FOLDER | run FOLDER PLUSARGS... | four-state FILELIST SEED PLUSARGS..." >&2
    exit 2
    ;;
esac
