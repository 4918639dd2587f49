#!/bin/sh
# ------------------------------------------------------------------------------
# route_close.sh : closure rounds on the repaired route
# ------------------------------------------------------------------------------
# Each round extracts the database in a process of its own, since extraction
# rewrites the router's patches in memory and a detailed route after it in
# the same session stops with DRT-1010 on non-orthogonal wires (found when
# the round was first tried). flow/scripts/route_close.tcl then reads the
# parasitics, repairs and routes again, or only saves the database once the
# targets are met or the rounds are spent.
set -eu
openroad="openroad -no_init -exit"
flow=$FLOW_DIR
rm -f "$flow/5_4_close.met" "$flow/5_4_close.odb"
from=5_3_repair
round=1
while :; do
    EXTRACT_STAGE=$from $openroad flow/scripts/extract.tcl
    CLOSE_FROM=$from CLOSE_ROUND=$round $openroad flow/scripts/route_close.tcl
    if [ -f "$flow/5_4_close.met" ] || [ "$round" -gt "$ROUTE_CLOSE_ROUNDS" ]; then
        break
    fi
    from=5_4_close
    round=$((round + 1))
done
