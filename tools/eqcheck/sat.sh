#!/usr/bin/env bash
# eqcheck's own solver on one CNF file, for the search of equal nets
#   sat.sh CNF PROOF
# Exits 10 with the solution on stdout ("v" lines), 20 once PROOF holds the proof that
# there is none, and anything else when no answer came within SAT_SECONDS (default 300).
set -uo pipefail
if [[ $# -ne 2 || ! -s $1 ]]; then
  echo "sat.sh: usage: sat.sh CNF PROOF, with a CNF file that is not empty" >&2
  exit 5
fi
timeout "${SAT_SECONDS:-300}" eqcheck sat "$1" "$2"
status=$?
if [[ $status -eq 20 && ! -e $2 ]]; then
  echo "sat.sh: no proof written" >&2
  exit 5
fi
exit $status
