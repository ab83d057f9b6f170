#!/bin/sh
# Four-state reset check in Poppy, from the project root:
#   tools/xcheck.sh rtl [+xcheck_inject]
#   tools/xcheck.sh netlist FOLDER NETLIST... [+xcheck_inject]
# XCHECK_BENCH names another copy of the check's bench, such as an ECO's,
# and XCHECK_RTL another copy of the RTL for the rtl mode.
set -eu
bench=${XCHECK_BENCH:-tests/xcheck/xcheck_tb.sv}
rtl=${XCHECK_RTL:-rtl}
threads="--threads 4 --build-threads 4"
mode=$1
shift
case $mode in
  rtl)
    models=$(grep -v '^tests/xcheck/' tests/xcheck/xcheck.f)
    exec poppy sim $models "$bench" -y "$rtl" -y tb/models +libext+.sv --top xcheck_tb --seed 1 $threads "$@"
    ;;
  netlist)
    folder=$1
    shift
    netlists=""
    plusargs=""
    for word in "$@"; do
      case $word in
        +*) plusargs="$plusargs $word" ;;
        *) netlists="$netlists $word" ;;
      esac
    done
    python3 scripts/scan_shift_check.py --models-only --top mfa_top --out "$folder" $netlists
    exec poppy sim -f "$folder/models.f" $netlists "$bench" --top xcheck_tb --seed 1 \
      -nospecify $threads $plusargs
    ;;
  *)
    echo "usage: tools/xcheck.sh rtl | netlist FOLDER NETLIST..." >&2
    exit 2
    ;;
esac
