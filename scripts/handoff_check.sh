#!/usr/bin/env bash
# ------------------------------------------------------------------
# handoff_check.sh  Read the hand-off views back in sta
# ------------------------------------------------------------------

# Usage: scripts/handoff_check.sh FOLDER LOGS. LOGS/liberty.txt holds
# the flow's Liberty files of each corner as "SLOW_LIB_FILES: files"
# lines (make handoff_check writes it). One session a mode and corner,
# as sign-off runs them, each with its log in LOGS.
set -uo pipefail

root=$(realpath "$(dirname "$0")/..")
folder=$(realpath -ms "$1")
logs=$(realpath -ms "$2")
failed=0

fail() {
  echo "HANDOFF CHECK FAIL: $*"
  failed=1
}

# ==================================================================
# Views
# ==================================================================

for view in noctule_wcp.v noctule_wcp_SS.spef noctule_wcp_TT.spef noctule_wcp_FF.spef sdc/func.sdc sdc/shift.sdc; do
  [[ -s $folder/$view ]] || fail "no $view in $folder"
done
if (( failed )); then
  exit 1
fi

# A chip flow reads each SDC view alone.
for view in "$folder"/sdc/*.sdc; do
  while IFS= read -r line; do
    fail "sdc/${view##*/} reads another file, line $line"
  done < <(grep -nE '^\s*(source|read_sdc|include)\b' "$view")
done

# ==================================================================
# Sessions
# ==================================================================

for mode in func shift; do
  for pair in slow:SS typical:TT fast:FF; do
    corner=${pair%%:*}
    key=${pair##*:}
    log=$logs/${mode}_$corner.log
    liberty=$(sed -n "s/^${corner^^}_LIB_FILES: *//p" "$logs/liberty.txt" 2>/dev/null)
    if [[ -z $liberty ]]; then
      fail "no Liberty files for $corner in $logs/liberty.txt"
      continue
    fi

    HANDOFF_FOLDER=$folder HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
    HANDOFF_SPEF=noctule_wcp_$key.spef HANDOFF_LIBERTY=$liberty \
      sta -no_splash -no_init -threads 4 -exit "$root/scripts/handoff_check.tcl" > "$log" 2>&1
    status=$?

    grep '^HANDOFF' "$log"
    if grep -q '^HANDOFF CHECK FAIL' "$log"; then
      failed=1
    fi
    if (( status != 0 )) || ! grep -q '^HANDOFF SESSION END' "$log"; then
      fail "$mode $corner: sta stopped with status $status, see $log"
    fi

    # Every warning counts, an SDC name that matches nothing among them.
    # Only the kit's own 1212 is left out: its SIMPLE libraries give
    # timing groups on output pins, which the reader skips.
    messages=$(grep -E '^(Warning|Error)' "$log" | grep -v '^Warning 1212:')
    if [[ -n $messages ]]; then
      head -20 <<<"$messages"
      fail "$mode $corner: $(wc -l <<<"$messages") warnings or errors, see $log"
    fi
  done
done

if (( failed )); then
  echo "HANDOFF CHECK FAIL: $folder"
  exit 1
fi
echo "HANDOFF CHECK PASS: $folder read in sta, func and shift at SS, TT and FF"
