#!/bin/bash
# eqcheck_unequal.sh NETLIST STAGES WORK MAC_LANES FILE_LIST
# passes only where the equivalence step proves the netlist different from the RTL (exit 1 of the
# tool, with its verdict line); equal, no answer or a refused input fail
set -uo pipefail

"$(dirname "$0")/eqcheck.sh" "$@"
status=$?
log=$3/eqcheck.log
if [ "$status" -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" "$log"; then
  echo "the equivalence step found the planted difference: $(grep -m1 'Verdict:' "$log" | sed 's/.*Verdict: //')"
  exit 0
fi
echo "FAILED: the equivalence step did not prove the netlist different (exit $status)"
exit 1
