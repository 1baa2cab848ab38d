#!/usr/bin/env bash
# ============================================================================
# watch.sh : memory and time guard around one tool session
# ============================================================================

# Run as: eco/watch.sh LIMIT_GB START_GB MINUTES REPORT command args...
# The session starts once MemAvailable reaches START_GB, and it is stopped
# when its processes hold more than LIMIT_GB or it runs past MINUTES. The
# peak, the time and the verdict go to REPORT.

set -u
limit_gb=$1
minutes=$3
limit_kb=$(( $1 * 1024 * 1024 ))
start_kb=$(( $2 * 1024 * 1024 ))
seconds=$(( $3 * 60 ))
report=$4
shift 4

available() {
    awk '/^MemAvailable:/ { print $2 }' /proc/meminfo
}

while [ "$(available)" -lt "$start_kb" ]; do
    echo "watch.sh: MemAvailable $(( $(available) / 1048576 )) GB, waiting for $2 GB"
    sleep 60
done

# The session gets a process group of its own, so that its resident sizes
# can be summed and the whole group stopped by its id.
at_start=$(available)
setsid "$@" &
leader=$!
begin=$(date +%s)
peak=0
verdict=finished
while kill -0 "$leader" 2> /dev/null; do
    resident=$(ps -o rss= -g "$leader" 2> /dev/null | awk '{ sum += $1 } END { print sum + 0 }')
    [ "$resident" -gt "$peak" ] && peak=$resident
    if [ "$resident" -gt "$limit_kb" ]; then
        verdict="stopped above $limit_gb GB"
        kill -TERM -- "-$leader"
        break
    fi
    if [ $(( $(date +%s) - begin )) -gt "$seconds" ]; then
        verdict="stopped after $minutes minutes"
        kill -TERM -- "-$leader"
        break
    fi
    sleep 5
done
wait "$leader"
status=$?
elapsed=$(( $(date +%s) - begin ))
awk -v verdict="$verdict" -v status="$status" -v elapsed="$elapsed" -v peak="$peak" -v free="$at_start" \
    'BEGIN { printf "watch.sh: %s, status %d, %d s, peak %.1f GB, MemAvailable at start %.1f GB\n",
             verdict, status, elapsed, peak / 1048576, free / 1048576 }' | tee -a "$report"
[ "$verdict" = finished ] && exit "$status"
exit 1
