#!/usr/bin/env bash
# DETAILED ROUTE IN CHUNKS
# Run by flow/kdm_top/back.mk for the top's detailed route. The top's route
# has taken over six hours (t29: 54 violations after 15 iterations in
# 6 h 5 min on 8 threads), longer than a working session, and a stopped run
# leaves nothing. Here the router runs in chunks (route_chunk.tcl), each of
# which writes its block, so that a run that stops resumes from the last
# block written. The first chunk routes 5_1_grt.odb through iterations 0
# to KDM_ROUTE_FIRST_ITERS - 1; each later chunk loads the block before it,
# spends the router's iterations 0 to 2 on the nets without wires (none)
# and then repairs faults for KDM_ROUTE_CHUNK_ITERS iterations. The chain
# ends at the first chunk that leaves no violation, or after
# KDM_ROUTE_CHUNKS chunks, and its block becomes 5_2_route.odb, its report
# 5_route_drc.rpt.
#
# A chunk is kept when its block exists and its stamp (the md5 of the block
# it started from, its last iteration and the stage key) matches; anything
# else runs it again, and every chunk after it.
#
# Environment: KDM_ROUTE_ORFS (the flow's make command for the work area),
# KDM_ROUTE_RESULTS, KDM_ROUTE_REPORTS, KDM_ROUTE_LOGS, KDM_ROUTE_SCRIPT
# (route_chunk.tcl), KDM_ROUTE_KEY (the stage's key file),
# KDM_ROUTE_FIRST_ITERS, KDM_ROUTE_CHUNK_ITERS, KDM_ROUTE_CHUNKS.
set -euo pipefail

for var in KDM_ROUTE_ORFS KDM_ROUTE_RESULTS KDM_ROUTE_REPORTS KDM_ROUTE_LOGS KDM_ROUTE_SCRIPT \
    KDM_ROUTE_KEY KDM_ROUTE_FIRST_ITERS KDM_ROUTE_CHUNK_ITERS KDM_ROUTE_CHUNKS; do
    if [ -z "${!var:-}" ]; then
        echo "route_chunks: $var is not set" >&2
        exit 1
    fi
done

results=$KDM_ROUTE_RESULTS
key=$(cat "$KDM_ROUTE_KEY")
in=5_1_grt.odb
last=""
for ((i = 1; i <= KDM_ROUTE_CHUNKS; i++)); do
    out=5_2_route_c$i.odb
    report=5_route_drc_c$i.rpt
    log=$KDM_ROUTE_LOGS/5_2_route_c$i.log
    if [ "$i" -eq 1 ]; then
        end=$((KDM_ROUTE_FIRST_ITERS - 1))
    else
        end=$((2 + KDM_ROUTE_CHUNK_ITERS))
    fi
    stamp="$(md5sum < "$results/$in" | cut -c1-32) $end $key"
    if [ -f "$results/$out" ] && [ -f "$results/$out.stamp" ] && [ "$(cat "$results/$out.stamp")" = "$stamp" ] \
        && [ -f "$log" ]; then
        echo "route_chunks: chunk $i kept ($out)"
    else
        # This chunk and every one after it are stale once it runs again.
        for ((j = i; j <= KDM_ROUTE_CHUNKS; j++)); do
            rm -f "$results/5_2_route_c$j.odb.stamp"
        done
        start=$SECONDS
        eval "$KDM_ROUTE_ORFS KDM_CHUNK_IN=$in KDM_CHUNK_OUT=$out KDM_CHUNK_END_ITER=$end \
            KDM_CHUNK_REPORT=$report RUN_SCRIPT=$KDM_ROUTE_SCRIPT RUN_LOG_NAME_STEM=5_2_route_c$i run" > /dev/null
        echo "$stamp" > "$results/$out.stamp"
        echo "route_chunks: chunk $i ran from $in through iteration $end in $(((SECONDS - start) / 60)) min"
    fi
    line=$(grep 'FLW-0949' "$log" | tail -1)
    count=$(sed -n 's/.*FLW-0949\] route chunk: \([0-9][0-9]*\) violations left.*/\1/p' <<< "$line")
    if [ -z "$count" ]; then
        echo "route_chunks: no violation count in $log" >&2
        exit 1
    fi
    echo "route_chunks: chunk $i leaves $count violations"
    last=$out
    cp "$KDM_ROUTE_REPORTS/$report" "$KDM_ROUTE_REPORTS/5_route_drc.rpt"
    if [ "$count" -eq 0 ]; then
        break
    fi
    in=$out
done
cp "$results/$last" "$results/5_2_route.odb"
echo "route_chunks: 5_2_route.odb from $last ($count violations)"
