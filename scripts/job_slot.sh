#!/usr/bin/env bash
# Run a command in one of a fixed number of job slots
#
# scripts/job_slot.sh FOLDER SLOTS COMMAND [ARGUMENT ...]
# Waits until one of the lock files FOLDER/slot.1 to slot.SLOTS is free,
# holds it while the command runs, and exits with the command's status.
set -u

folder=$1
slots=$2
shift 2
mkdir -p "$folder" || exit 1
waited=0
while true; do
    for slot in $(seq 1 "$slots"); do
        exec 9> "$folder/slot.$slot"
        if flock -n 9; then
            if [ "$waited" -gt 0 ]; then
                echo "job slot $slot free after $waited s"
            fi
            "$@"
            exit $?
        fi
        exec 9>&-
    done
    sleep 20
    waited=$((waited + 20))
done
