#!/bin/bash
# Runs an OpenROAD routing script until it ends with a status other than 3
# (DRT-1231, see blocked_pins.tcl), five sessions at most.
set -uo pipefail

script=$1
blocked=$2
rm -f "$blocked"
for attempt in 1 2 3 4 5; do
    echo "route_retry: session $attempt of $script"
    openroad -no_init -no_splash -threads "$THREADS" -exit "$script"
    status=$?
    if [ $status -ne 3 ]; then
        exit $status
    fi
done
echo "route_retry: DRT-1231 in five sessions, pins in $blocked"
exit 1
