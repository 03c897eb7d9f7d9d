#!/usr/bin/env bash
# Scan bench run in the simulator
#
# tools/scan_sim.sh FILELIST TOP [+PLUSARG ...]
# Runs in four states with the kit's own cell models; passes the simulator's exit code on.
set -u

if ! command -v poppy > /dev/null; then
    echo "FAIL: the simulator poppy is not on PATH"
    exit 1
fi
files=$1
top=$2
shift 2
exec poppy sim -f "$files" -nospecify --top "$top" --seed 1 --threads 4 --build-threads 4 "$@"
