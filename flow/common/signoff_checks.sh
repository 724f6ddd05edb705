#!/usr/bin/env bash
# ==============================================================================
# signoff_checks.sh : sign-off of both levels and the project's checks
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

# PHASE: partition (the partition's sign-off and checks, which make signoff
# runs beside the top's build), top (the top's, once the partition's have
# run), or all (both, one after the other)
summary=$1
phase=${2:-all}
case $phase in
    partition|top|all) ;;
    *) echo "unknown phase $phase" >&2; exit 2 ;;
esac
mkdir -p "$(dirname "$summary")"
if [ "$phase" != top ]; then
    : > "$summary"
    rm -f "$summary.partition"
fi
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
# Partition: its sign-off, scan shift and four-state runs
# ------------------------------------------------------------------------------

mkdir -p build/signoff
if [ "$phase" != top ]; then
    signoff_level tae_partition
    own_check part-scan-sim  make --no-print-directory part-scan-sim
    own_check fourstate      bash tests/fourstate/run.sh build/signoff/fourstate
fi
if [ "$phase" = partition ]; then
    echo "$failed failed" >> "$summary.partition"
    [ "$failed" -eq 0 ]
    exit
fi

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

# A partition phase run beside the build left its count of failures.
if [ "$phase" = top ]; then
    if ! [ -s "$summary.partition" ]; then
        echo "FAIL  partition phase (no $summary.partition)" | tee -a "$summary"
        failed=$((failed + 1))
    else
        failed=$((failed + $(tail -1 "$summary.partition" | cut -d' ' -f1)))
    fi
fi

# The top's sign-off reads the partition's, and takes most of an hour, so
# the checks that need only the databases run beside it, the feed-point runs
# (about 20 minutes) among them.
signoff_level hoist_tae > build/signoff/hoist_tae.verdict 2>&1 &
top_signoff=$!
# FEEDS_TOP_ODB (from signoff.mk) names the top's built database, which the
# top's sign-off reads too.
make --no-print-directory partition-feeds FEEDS_TOP_ODB="${FEEDS_TOP_ODB:?the top database is not named}" \
    > build/signoff/partition-feeds.log 2>&1 &
feeds=$!

own_check top-scan-sim   make --no-print-directory top-scan-sim
own_check flat-timing    make --no-print-directory flat-timing
own_check slvt-share     make --no-print-directory slvt-share
own_check channel-widths make --no-print-directory channel-widths
own_check top-fourstate  make --no-print-directory top-fourstate
own_check top-bist-sim   make --no-print-directory top-bist-sim

# The IR total reads both levels' sign-off.
wait $top_signoff
top_status=$?
cat build/signoff/hoist_tae.verdict
[ "$top_status" -eq 0 ] || failed=$((failed + 1))
own_check ir-total       make --no-print-directory ir-total \
    LEVEL_TOP_SIGNOFF=build/signoff/hoist_tae LEVEL_PART_SIGNOFF=build/signoff/tae_partition
own_check hot-spots      make --no-print-directory hot-spots
wait $feeds
record partition-feeds $? build/signoff/partition-feeds.log

echo "$failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
