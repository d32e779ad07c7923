#!/bin/bash
# Fails a layout stage on constraints that match nothing and on gaps that check_setup finds
#   flow/common/check_log.sh STAGE.log CHECK_SETUP.rpt
set -u
log=$1
setup=$2
status=0

if grep -E "not found\.|does nothing|matches nothing" "$log"; then
    echo "check_log: a constraint matches nothing ($log)"
    status=1
fi
if [ ! -f "$setup" ]; then
    echo "check_log: $setup is missing"
    status=1
elif grep -q . "$setup"; then
    head -20 "$setup"
    echo "check_log: check_setup is not clean ($setup)"
    status=1
fi
if grep -E "^STAGE FAIL" "$log"; then
    status=1
fi
exit $status
