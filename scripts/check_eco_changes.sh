#!/usr/bin/env bash
# ------------------------------------------------------------------
# check_eco_changes.sh   The ECO round's change list, made and replayed
# ------------------------------------------------------------------
# Usage: check_eco_changes.sh DIR STAGE...
# STAGE is the openroad command line of the flow's stages, with its
# environment (make's $(STAGE)). Runs tests/cases/eco_changes_make.tcl
# on PLACED_DB, replays its list in a second session and requires the
# same setup WNS there and a line of every kind in the list. Then three
# spoilt lists must each stop the replay with their own message: an
# unknown change, a pin put on a net that does not exist, and a list
# with one change left out (the digest differs).
set -euo pipefail
dir=$1; shift
mkdir -p "$dir"
fail() { echo "check_eco_changes: FAIL $*"; exit 1; }

ECO_TEST_DIR=$dir env "$@" tests/cases/eco_changes_make.tcl > "$dir/make.log" 2>&1 \
    || fail "eco_changes_make.tcl stopped (see $dir/make.log)"
test -s "$dir/changes.txt" || fail "no change list written"
for kind in net inst resize move pin port remove_inst remove_net digest; do
    grep -q "^$kind " "$dir/changes.txt" || fail "no '$kind' line in the change list"
done

ECO_CHANGES=$dir/changes.txt env "$@" tests/cases/eco_changes_replay.tcl > "$dir/replay.log" 2>&1 \
    || fail "the replay stopped (see $dir/replay.log)"
made=$(cat "$dir/made.txt")
replayed=$(sed -n 's/^eco_changes_replay: setup WNS \(-\?[0-9.]*\) ps$/\1/p' "$dir/replay.log")
test -n "$replayed" || fail "no setup WNS in the replay's log"
test "$made" = "$replayed" || fail "setup WNS $replayed ps after the replay, $made ps where the list was made"
echo "check_eco_changes: $(($(wc -l < "$dir/changes.txt") - 1)) changes replayed, setup WNS $made ps in both sessions"

# spoilt lists
awk 'NR == 1 { print "swap eco_test_clone eco_test_buffer" } { print }' "$dir/changes.txt" > "$dir/bad_unknown.txt"
awk '!done && /^pin / { $4 = "no_such_net"; done = 1 } { print }' "$dir/changes.txt" > "$dir/bad_net.txt"
awk '!done && /^pin / { done = 1; next } { print }' "$dir/changes.txt" > "$dir/bad_missing.txt"
for case in "unknown:unknown change: swap" "net:no net no_such_net" "missing:has digest"; do
    name=${case%%:*}
    message=${case#*:}
    if ECO_CHANGES=$dir/bad_$name.txt env "$@" tests/cases/eco_changes_replay.tcl > "$dir/bad_$name.log" 2>&1; then
        fail "the replay passed bad_$name.txt"
    fi
    grep -q "$message" "$dir/bad_$name.log" || fail "the replay of bad_$name.txt stopped without '$message'"
    echo "check_eco_changes: bad_$name.txt stopped the replay: $(grep -m1 -o "eco: .*" "$dir/bad_$name.log")"
done
echo "check_eco_changes: PASS"
