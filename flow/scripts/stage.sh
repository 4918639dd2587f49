#!/bin/sh
# ------------------------------------------------------------------------------
# stage.sh : rerun a flow stage when its inputs' content changes
# ------------------------------------------------------------------------------
# usage: stage.sh NAME "INPUT FILES" "VARIABLES" "OUTPUT FILES" COMMAND...

set -eu

name=$1
inputs=$2
variables=$3
outputs=$4
shift 4

stamps=${FLOW_DIR:-build/flow}/stamps
logs=${FLOW_DIR:-build/flow}/logs
mkdir -p "$stamps" "$logs"

# Fingerprint of the input files, the variables' values and the command
for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "$name: missing input $file" >&2
        exit 1
    fi
done
digest=$( {
    for file in $inputs; do
        echo "$file"
        sha256sum < "$file"
    done
    for variable in $variables; do
        printenv "$variable" | sed "s/^/$variable=/" || echo "$variable unset"
    done
    echo "$*"
} | sha256sum | cut -d' ' -f1)

# Up to date when every output exists and the fingerprint matches
current=yes
for file in $outputs; do
    [ -f "$file" ] || current=no
done
if [ $current = yes ] && [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$digest" ]; then
    echo "$name: up to date"
    exit 0
fi

# One flow at a time in a build folder
exec 9> "$stamps/.lock"
if ! flock -n 9; then
    echo "$name: another flow is running in ${FLOW_DIR:-build/flow}" >&2
    exit 1
fi

# Run and record
rm -f "$stamps/$name"
echo "$name: running, log in $logs/$name.log"
start=$(date +%s)
status=0
"$@" > "$logs/$name.log" 2>&1 || status=$?
finish=$(date +%s)
if [ $status -ne 0 ]; then
    tail -n 30 "$logs/$name.log" >&2
    echo "$name: failed after $((finish - start)) s" >&2
    exit $status
fi
for file in $outputs; do
    if [ ! -f "$file" ]; then
        echo "$name: command passed but left no $file" >&2
        exit 1
    fi
done
echo "$digest" > "$stamps/$name"
echo "$name: done in $((finish - start)) s"
