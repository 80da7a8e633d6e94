#!/bin/sh
# ============================================================================
# run_stage.sh : rerun an ORFS stage when its inputs change
# ============================================================================
#
# run_stage.sh BLOCK STAGE CLEAN TARGET PREVIOUS -- FILE...
#
# The stage's key is a hash of the previous stage's key, the listed files and
# the ORFS settings given on the command line. The stage runs again, from a
# clean start, only when the key differs from the one it last finished with.

set -e
block=$1
stage=$2
clean=$3
target=$4
previous=$5
shift 6

stamps="$FLOW_BUILD/$block/stamps/$FLOW_VARIANT"
mkdir -p "$stamps"

key=$( { [ -z "$previous" ] || cat "$stamps/$previous"; cat "$@" </dev/null; echo "$ORFS_SETTINGS"; } | sha256sum | cut -c1-16)
if [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" = "$key" ]; then
    echo "$block $stage: up to date ($key)"
    exit 0
fi

rm -f "$stamps/$stage"
$ORFS_MAKE_BLOCK $clean >/dev/null
start=$(date +%s)
$ORFS_MAKE_BLOCK $target
echo "$key" > "$stamps/$stage"
echo "$block $stage: done in $(( $(date +%s) - start )) s ($key)"
