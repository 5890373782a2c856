#!/usr/bin/env bash
# ------------------------------------------------------------------
# restamp.sh  Date tracked files by their last commit
# ------------------------------------------------------------------

# The flow rebuilds a stage when an input is newer than its result. A fresh
# checkout writes every file anew, so each tracked file without local
# changes gets the time of the last commit that changed it, and a stage
# reruns only when the content of an input changed since it was built.
set -euo pipefail
cd "$(dirname "$0")/.."

git ls-files -z | while IFS= read -r -d '' file; do
  if ! git diff --quiet HEAD -- "$file"; then
    continue
  fi
  touch -d "@$(git log -1 --format=%ct -- "$file")" "$file"
done
