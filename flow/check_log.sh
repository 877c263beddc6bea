#!/bin/bash
# flow/check_log.sh LOG: fails on a constraint that matched nothing, a dropped grid via or an error the tool only printed
set -euo pipefail
log=$1
test -s "$log" || { echo "check_log: $log is missing or empty"; exit 1; }
if grep -nE 'STA-[0-9]+.*(not found|does nothing|matches nothing)|PDN-0110|\[ERROR|FLOW-ERROR' "$log"; then
    echo "check_log: $log has the problems above"
    exit 1
fi
