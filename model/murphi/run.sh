#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/murphi}
limit=${MODEL_TIMEOUT:-300}
only=${1-}
mkdir -p "$out" || exit 1
failures=0

# name, expected error (empty for a pass), liveness (yes or no), constants
check() {
    name=$1
    expect=$2
    liveness=$3
    shift 3
    case "$only" in
        ""|"$name") ;;
        *) return ;;
    esac

    dir=$out/$name
    mkdir -p "$dir"
    cp "$here/align_protocol.m" "$dir/model.m"
    for setting in "$@"; do
        key=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $key: " "$dir/model.m"; then
            echo "FAIL $name: no constant $key"
            failures=$((failures + 1))
            return
        fi
        sed -i "s/^\(  $key: \)[^;]*;/\1$value;/" "$dir/model.m"
    done
    deadlock=stuttering
    if [ "$liveness" = no ]; then
        sed -i 's/^liveness /-- liveness /' "$dir/model.m"
        deadlock=off
    fi

    if ! rumur --deadlock-detection $deadlock --output "$dir/model.c" "$dir/model.m" > "$dir/rumur.log" 2>&1 \
        || ! cc -O2 -mcx16 -o "$dir/model" "$dir/model.c" -lpthread > "$dir/cc.log" 2>&1; then
        echo "FAIL $name: does not build, see $dir"
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$dir/model" --counterexample-trace full > "$dir/result.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$dir/result.log" | tail -n 1)
    message=$(sed -n '/error trace for the error/{n;n;p;}' "$dir/result.log" | sed 's/^[[:space:]]*//' | head -n 1)
    summary="$name: ${states:-?} states, ${seconds} s"

    if [ $status -eq 124 ]; then
        echo "FAIL $summary, stopped after $limit s"
        failures=$((failures + 1))
    elif [ -z "$expect" ]; then
        if [ $status -eq 0 ] && grep -q "No error found" "$dir/result.log"; then
            echo "PASS $summary"
        else
            echo "FAIL $summary, ${message:-exit status $status}"
            failures=$((failures + 1))
        fi
    elif [ $status -ne 0 ] && printf '%s\n' "$message" | grep -q "$expect"; then
        echo "PASS $summary, fails as planted: $message"
    else
        echo "FAIL $summary, expected \"$expect\" but got: ${message:-no error}"
        failures=$((failures + 1))
    fi
}

# PROTOCOL
alignment="FLITS=2 LATE_CAPTURES=1"
check alignment_clean "" no $alignment FAULT_KINDS=0
check alignment_malformed_near "" no $alignment FAULT_KINDS=1 FIRST_DELAY=0 LAST_DELAY=2
check alignment_malformed_far "" no $alignment FAULT_KINDS=1 FIRST_DELAY=3 LAST_DELAY=4
for skew in 0 4; do
    single="FIRST_PHASE=0 LAST_PHASE=0 FIRST_DELAY=$skew LAST_DELAY=$skew"
    check alignment_reset_skew$skew "" no $alignment $single FAULT_KINDS=2
done
single="FIRST_PHASE=0 LAST_PHASE=0 FIRST_DELAY=0 LAST_DELAY=0"
check alignment_clock_stop_skew0 "" no $alignment $single FAULT_KINDS=4
single="FIRST_PHASE=0 LAST_PHASE=0 FIRST_DELAY=4 LAST_DELAY=4"
check alignment_clock_stop_skew4 "" no $alignment $single FAULT_KINDS=4 LATE_CAPTURES=0
check alignment_progress_a "" yes $alignment FAULT_KINDS=0 FIRST_PHASE=1 LAST_PHASE=1 FIRST_DELAY=4 LAST_DELAY=4
check alignment_progress_b "" yes $alignment FAULT_KINDS=0 FIRST_PHASE=0 LAST_PHASE=0 FIRST_DELAY=2 LAST_DELAY=2

release="CHECK_DATA=true ONE_ALIGNMENT=true MIN_GAP=1 FIRST_DELAY=4 LAST_DELAY=4"
check release_clean "" no $release FAULT_KINDS=0
check release_clean_no_skew "" no $release FAULT_KINDS=0 FIRST_DELAY=0 LAST_DELAY=0
faulty="LATE_CAPTURES=1 FIRST_PHASE=0 LAST_PHASE=0"
check release_malformed "" no $release $faulty FAULT_KINDS=1
check release_reset "" no $release $faulty FAULT_KINDS=2
check release_clock_stop "" no $release $faulty FAULT_KINDS=4 LATE_CAPTURES=0

# RECEIVE RESET OF LEGAL LENGTH
# 8 receive cycles low and the synchronizer's release two edges later. Without
# the hold of the request synchronizer it samples through the reset, as the
# released RTL does.
legal="RESET_EDGES=10 REALIGN_HELD=false"
for skew in 0 4; do
    single="FIRST_PHASE=0 LAST_PHASE=0 FIRST_DELAY=$skew LAST_DELAY=$skew"
    check alignment_legal_reset_skew$skew "" no $alignment $single FAULT_KINDS=2 $legal
    check alignment_legal_reset_held_skew$skew "" no $alignment $single FAULT_KINDS=2 RESET_EDGES=10
done
single="FIRST_PHASE=0 LAST_PHASE=0 FIRST_DELAY=0 LAST_DELAY=0"
check alignment_legal_clock_stop_skew0 "" no $alignment $single FAULT_KINDS=4 $legal
check release_legal_reset "" no $release $faulty FAULT_KINDS=2 $legal

# PLANTED FAULTS
check any_frame_start "restarted on different flits" no FAULT_KINDS=0 ANY_FRAME_START=true
check short_gap "restarted on different flits" no FAULT_KINDS=0 MIN_GAP=17
check level_handshake "already ended" no FAULT_KINDS=0 LEVEL_HANDSHAKE=true
check skip_malformed "mixes slices\|out of order" no $release FAULT_KINDS=1 SKIP_MALFORMED=true
check early_pointer "unwritten entry" no $release FAULT_KINDS=4 EARLY_POINTER=true
for skew in 0 4; do
    single="FIRST_PHASE=0 LAST_PHASE=0 FIRST_DELAY=$skew LAST_DELAY=$skew"
    check short_reset_skew$skew "already ended" no $alignment $single FAULT_KINDS=2 REALIGN_HELD=false
done
check reset_pointer_at_once "unwritten entry\|mixes slices\|out of order" no $release FAULT_KINDS=2 RESET_POINTER_AT_ONCE=true

[ $failures -eq 0 ]
