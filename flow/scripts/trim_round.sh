#!/bin/bash
# GVRX clock trim round
# Routing starts again in a new session after the router stops on a pin without an access point (DRT-1231), as in
# flow/scripts/eco_round.sh. Writes FLOW_DIR/trim.odb, with FLOW_DIR and OPENROAD set.
set -o pipefail
attempts=6
log=$FLOW_DIR/trim.log

# Extract the fourth round's layout
ECO_EXTRACT=1 $OPENROAD flow/scripts/trim.tcl 2>&1 | tee $FLOW_DIR/trim_extract.log | grep "^Wrote" || exit 1

# Change and route
rm -f $FLOW_DIR/trim_blocked.txt $FLOW_DIR/trim.odb
$OPENROAD flow/scripts/trim.tcl > $log 2>&1
status=$?
grep "slack \|^Register\|^Leaf buffers\|pass \|^stage \|^Detailed routing stopped" $log
for ((attempt = 1; status == 3 && attempt <= attempts; attempt++)); do
  echo "Routing attempt $((attempt + 1)) of the trim stage in a new session"
  ECO_RETRY=1 $OPENROAD flow/scripts/trim.tcl > $FLOW_DIR/trim_retry$attempt.log 2>&1
  status=$?
  grep "^Routing again\|^stage \|^Detailed routing stopped\|Number of violations" $FLOW_DIR/trim_retry$attempt.log | tail -8
done
if [ $status -ne 0 ] || [ ! -f $FLOW_DIR/trim.odb ]; then
  echo "trim: failed (status $status), see $log"
  rm -f $FLOW_DIR/trim.odb
  exit 1
fi
