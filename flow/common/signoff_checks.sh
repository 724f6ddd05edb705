#!/usr/bin/env bash
# ==============================================================================
# signoff_checks.sh : sign-off of both levels and the project's checks
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

summary=$1
mkdir -p "$(dirname "$summary")"
: > "$summary"
failed=0

# one line per check; only SIGNOFF PASS counts for a sign-off run
record() {
    local name=$1 status=$2 log=$3
    if [ "$status" -eq 0 ]; then
        echo "PASS  $name" | tee -a "$summary"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (log $log)" | tee -a "$summary"
    fi
}

# --record writes the run's figures into runs/signoff.csv, which the record
# check compares.
signoff_level() {
    local name=$1
    local log=build/signoff/$name.log
    signoff run "signoff/$name.toml" --record > "$log" 2>&1
    tail -1 "$log"
    grep -q "^SIGNOFF PASS" "$log"
    local status=$?
    record "signoff $name" $status "$log"
    return $status
}

own_check() {
    local name=$1
    shift
    local log=build/signoff/$name.log
    "$@" > "$log" 2>&1
    record "$name" $? "$log"
}

# ------------------------------------------------------------------------------
# Sign-off, partition first
# ------------------------------------------------------------------------------

# The top's sign-off reads the partition's, and takes most of an hour, so
# the checks that need only the databases run beside it.
mkdir -p build/signoff
signoff_level tae_partition
signoff_level hoist_tae > build/signoff/hoist_tae.verdict 2>&1 &
top_signoff=$!

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

own_check part-scan-sim  make --no-print-directory part-scan-sim
own_check top-scan-sim   make --no-print-directory top-scan-sim
own_check flat-timing    make --no-print-directory flat-timing
own_check slvt-share     make --no-print-directory slvt-share
own_check channel-widths make --no-print-directory channel-widths
own_check fourstate      bash tests/fourstate/run.sh build/signoff/fourstate
own_check top-fourstate  make --no-print-directory top-fourstate
own_check top-bist-sim   make --no-print-directory top-bist-sim

# The IR total reads both levels' sign-off.
wait $top_signoff
top_status=$?
cat build/signoff/hoist_tae.verdict
[ "$top_status" -eq 0 ] || failed=$((failed + 1))
# The feed-point runs take about 20 minutes beside the IR total.
make --no-print-directory partition-feeds > build/signoff/partition-feeds.log 2>&1 &
feeds=$!
own_check ir-total       make --no-print-directory ir-total \
    LEVEL_TOP_SIGNOFF=build/signoff/hoist_tae LEVEL_PART_SIGNOFF=build/signoff/tae_partition
own_check hot-spots      make --no-print-directory hot-spots
wait $feeds
record partition-feeds $? build/signoff/partition-feeds.log

echo "$failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
