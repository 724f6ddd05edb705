#!/usr/bin/env bash
# ==============================================================================
# flat_timing.sh : flat timing sessions of the top and their summary
# ==============================================================================
set -uo pipefail
shopt -s nullglob

root=$(cd "$(dirname "$0")/../.." && pwd)
script=$root/flow/common/flat_timing.tcl
work=${FLAT_WORK:?}
sta_exe=${STA_EXE:-sta}
jobs=${FLAT_JOBS:-2}

fail() {
  echo "flat_timing: ERROR: $*"
  exit 1
}

command -v "$sta_exe" > /dev/null || fail "no $sta_exe on PATH"
command -v timeout > /dev/null || fail "no timeout command"
for name in FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_SDC_DIR \
            FLAT_SLOW_LIBS FLAT_FAST_LIBS FLAT_SRAM_LIBS FLAT_INSTANCES FLAT_SRAM_CELLS \
            FLAT_CORE_INSERTION_PS FLAT_AXI_INSERTION_PS FLAT_SKEW_PS FLAT_PATH_COUNT FLAT_TIMEOUT \
            FLAT_MEAN_OFFSET_PS FLAT_CLOCK_SOURCES; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
for file in "$FLAT_TOP_NETLIST" "$FLAT_PART_NETLIST" $FLAT_SLOW_LIBS $FLAT_FAST_LIBS $FLAT_SRAM_LIBS; do
  [ -f "$file" ] || fail "no file $file"
done

sessions="func_slow func_fast shift_slow shift_fast"
mkdir -p "$work"
for session in $sessions; do
  rm -f "$work/$session".{log,rpt,fig,rc}
done
rm -f "$work/summary.txt"

# ------------------------------------------------------------------------------
# Parasitics of each corner
# ------------------------------------------------------------------------------

# A corner's own file (6_final_slow.spef beside 6_final.spef, for example)
# wins over the one named.
corner_spef() {
  local given=$1 corner=$2
  local own=("${given%.spef}"*"$corner"*.spef)
  if [ ${#own[@]} -gt 1 ]; then
    echo "flat_timing: ERROR: several $corner files for $given: ${own[*]}" >&2
    return 1
  elif [ ${#own[@]} -eq 1 ]; then
    echo "${own[0]}"
  elif [ -f "$given" ]; then
    echo "$given"
  else
    echo "flat_timing: ERROR: no file $given" >&2
    return 1
  fi
}

estimate=0
if [ "$FLAT_TOP_SPEF" = none ]; then
  estimate=1
  echo "flat_timing: ##############################################################"
  echo "flat_timing: ## no top parasitics (FLAT_TOP_SPEF=none): ESTIMATE, not sign-off"
  echo "flat_timing: ##############################################################"
fi

declare -A top_spef part_spef
for corner in slow fast; do
  if [ $estimate -eq 1 ]; then
    top_spef[$corner]=none
  else
    top_spef[$corner]=$(corner_spef "$FLAT_TOP_SPEF" $corner) || exit 1
  fi
  part_spef[$corner]=$(corner_spef "$FLAT_PART_SPEF" $corner) || exit 1
  echo "flat_timing: $corner parasitics: top ${top_spef[$corner]}, partition ${part_spef[$corner]}"
done

# ------------------------------------------------------------------------------
# Libraries of each corner
# ------------------------------------------------------------------------------

# Run-time copies of the kit's sequential files whose clock gates' arcs carry
# no condition, so that the shift mode's registers behind clock gates, the
# AXI registers behind the divider's gate among them, are clocked, as sign-off
# times them (gate_arc_copy.py gives the reason).
declare -A corner_libs
corner_libs[slow]=$(python3 "$root/flow/common/gate_arc_copy.py" "$work/gate_arcs" $FLAT_SLOW_LIBS) \
  || fail "no Liberty copies for the slow corner"
corner_libs[fast]=$(python3 "$root/flow/common/gate_arc_copy.py" "$work/gate_arcs" $FLAT_FAST_LIBS) \
  || fail "no Liberty copies for the fast corner"

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

run_session() {
  local mode=$1 corner=$2
  local session=${mode}_$corner
  local libs checks clocks=
  libs="${corner_libs[$corner]} $FLAT_SRAM_LIBS"
  if [ "$corner" = slow ]; then
    checks="setup hold"
  else
    checks="hold"
  fi
  [ "$mode" = func ] && clocks="core_clk axi_clk"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="$libs" FLAT_CHECKS="$checks" \
  FLAT_TOP_SPEF="${top_spef[$corner]}" FLAT_PART_SPEF="${part_spef[$corner]}" \
  FLAT_SDC="$FLAT_SDC_DIR/hoist_tae.$mode.sdc" FLAT_CLOCKS="$clocks" \
  FLAT_INSERTION_LIMITS="core_clk $FLAT_CORE_INSERTION_PS axi_clk $FLAT_AXI_INSERTION_PS" \
  FLAT_SKEW_LIMIT="$FLAT_SKEW_PS" FLAT_OFFSET_LIMIT="$FLAT_MEAN_OFFSET_PS" \
  FLAT_REPORT="$work/$session.rpt" FLAT_FIGURES="$work/$session.fig" \
    timeout "$FLAT_TIMEOUT" "$sta_exe" -no_splash -threads 1 -exit "$script" \
    > "$work/$session.log" 2>&1
  echo $? > "$work/$session.rc"
}

for session in $sessions; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "flat_timing: starting $session"
  run_session ${session%_*} ${session#*_} &
done
wait

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

summary=$work/summary.txt
line() {
  printf "%-40s %12s %8s %s\n" "$1" "$2" "$3" "$4" >> "$summary"
}

: > "$summary"
for session in $sessions; do
  log=$work/$session.log
  status=$(cat "$work/$session.rc" 2>/dev/null || echo missing)
  [ "$status" = 124 ] && echo "flat_timing: $session timed out after $FLAT_TIMEOUT s"
  line "${session}_exit_status" "$status" 0 "$([ "$status" = 0 ] && echo PASS || echo FAIL)"

  if grep -q "^FLAT_LOAD_END" "$log" 2>/dev/null; then
    warnings=$(sed -n '/^FLAT_LOAD_BEGIN/,/^FLAT_LOAD_END/p' "$log" | grep -ciE 'warning|error')
  else
    warnings=unread
  fi
  line "${session}_load_warnings" "$warnings" 0 "$([ "$warnings" = 0 ] && echo PASS || echo FAIL)"

  expected="setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps"
  [ "${session#*_}" = fast ] && expected="hold_wns_ps hold_tns_ps"
  [ "${session%_*}" = func ] && expected="$expected unclocked_register_pins core_clk_insertion_ps core_clk_skew_ps axi_clk_insertion_ps axi_clk_skew_ps"
  if [ $estimate -eq 1 ]; then
    expected="$expected part_unannotated_drivers"
  else
    expected="$expected unannotated_drivers"
  fi
  for name in $expected; do
    if ! grep -qE "^${session}_$name +-?[0-9.]+ +-?[0-9.]+ +(PASS|FAIL)$" "$work/$session.fig" 2>/dev/null; then
      line "${session}_$name" missing - FAIL
    fi
  done
  cat "$work/$session.fig" >> "$summary" 2>/dev/null
done

if [ $estimate -eq 1 ]; then
  sed -i 's/ PASS$/ ESTIMATE/' "$summary"
fi

cat "$summary"
if grep -q " FAIL$" "$summary"; then
  echo "flat_timing: FAIL, see $summary"
  exit 1
fi
if [ $estimate -eq 1 ]; then
  echo "flat_timing: ESTIMATE only, no top parasitics were read"
  exit 3
fi
echo "flat_timing: PASS"
