#!/usr/bin/env bash
# ------------------------------------------------------------------
# sweep_hooks.sh  Remove stage results older than their hook scripts
# ------------------------------------------------------------------

# Usage: sweep_hooks.sh RESULTS_DIR FLOW_DIR RESULT:HOOK[,HOOK...] ...
# The flow's own rules know only some hook scripts as inputs. A result
# older than one of its hooks is removed, so that the flow builds it and
# every later stage again. Prints the names of the removed results.
set -euo pipefail
results=$1
flow=$2
shift 2
for pair in "$@"; do
  result=$results/${pair%%:*}
  IFS=, read -r -a hooks <<<"${pair#*:}"
  for hook in "${hooks[@]}"; do
    if [[ ! -e $flow/$hook ]]; then
      echo "sweep_hooks.sh: no hook $flow/$hook" >&2
      exit 1
    fi
    if [[ -e $result && $flow/$hook -nt $result ]]; then
      rm -f "$result"
      echo "${pair%%:*}"
      break
    fi
  done
done
