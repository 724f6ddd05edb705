#!/usr/bin/env bash
# ==============================================================================
# handoff.sh : hand-off views of one level from its routed results
# ==============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
script=flow/common/handoff_views.tcl

fail() {
  echo "handoff: ERROR: $*" >&2
  exit 1
}

for name in HANDOFF_LEVEL HANDOFF_RESULTS HANDOFF_OUT HANDOFF_LOGS HANDOFF_SIGNOFF_OUT \
            HANDOFF_CONFIG HANDOFF_SDC_DIR HANDOFF_TIMEOUT FLOW_HOME; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
level=$HANDOFF_LEVEL
results=$HANDOFF_RESULTS
out=$HANDOFF_OUT
logs=$HANDOFF_LOGS
macro=${HANDOFF_MACRO:-}
openroad_exe=${OPENROAD_EXE:-openroad}
[ "$(basename "$out")" = "$level" ] || fail "HANDOFF_OUT must end in $level, not $out"

corners="slow fast typical"
declare -A signoff_corner=([slow]=SS [fast]=FF [typical]=TT)
declare -A platform_corner=([slow]=WC [fast]=BC [typical]=TC)

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in "$openroad_exe" timeout make; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done

odb=$results/6_final.odb
inputs=("$odb" "$results/6_final.gds" "$results/6_final.v"
        "$HANDOFF_SDC_DIR/$level.func.sdc" "$HANDOFF_SDC_DIR/$level.shift.sdc"
        "$HANDOFF_CONFIG" "$script")
if [ -n "$macro" ]; then
  for name in HANDOFF_MACRO_VIEWS HANDOFF_MACRO_RESULTS; do
    [ -n "${!name:-}" ] || fail "$name is not set"
  done
  inputs+=("$HANDOFF_MACRO_RESULTS/6_final.odb")
  for corner in $corners; do
    inputs+=("$HANDOFF_MACRO_VIEWS/${macro}_$corner.lib")
  done
fi

missing=0
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "handoff: ERROR: $level input missing or empty: $file" >&2
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || fail "$missing inputs of $level missing, nothing written"

# The top's GDS merges the partition's as it was when the top was finished,
# and its Liberty embeds the partition's hand-off views.
if [ -n "$macro" ]; then
  [ "$HANDOFF_MACRO_RESULTS/6_final.odb" -nt "$odb" ] &&
    fail "$macro was routed again after $level ($HANDOFF_MACRO_RESULTS/6_final.odb is newer than $odb)"
  for corner in $corners; do
    [ "$HANDOFF_MACRO_RESULTS/6_final.odb" -nt "$HANDOFF_MACRO_VIEWS/${macro}_$corner.lib" ] &&
      fail "$HANDOFF_MACRO_VIEWS/${macro}_$corner.lib is older than $macro's database: make handoff-part first"
  done
fi

# ------------------------------------------------------------------------------
# Libraries of the level
# ------------------------------------------------------------------------------

variables=(WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES TC_NLDM_LIB_FILES ADDITIONAL_LIBS
           RCX_RULES PLATFORM_DIR PLATFORM_TCL)
printed=$(make --no-print-directory -s -f "$FLOW_HOME/Makefile" FLOW_HOME="$FLOW_HOME" \
            DESIGN_CONFIG="$HANDOFF_CONFIG" WORK_HOME="$logs/orfs" \
            "${variables[@]/#/print-}" 2>&1) ||
  fail "the flow's variables of $HANDOFF_CONFIG could not be read: $printed"
declare -A flow
for name in "${variables[@]}"; do
  flow[$name]=$(sed -n "s/^$name: //p" <<< "$printed")
  [ -n "${flow[$name]}" ] || [ "$name" = ADDITIONAL_LIBS ] || fail "the flow gives no $name for $level"
done
rc_tcl=${flow[PLATFORM_DIR]}/setRC.tcl
for file in ${flow[WC_NLDM_LIB_FILES]} ${flow[BC_NLDM_LIB_FILES]} ${flow[TC_NLDM_LIB_FILES]} \
            ${flow[ADDITIONAL_LIBS]} "${flow[RCX_RULES]}" "${flow[PLATFORM_TCL]}" "$rc_tcl"; do
  [ -s "$file" ] || fail "no file $file"
done

# ------------------------------------------------------------------------------
# Parasitics of each corner
# ------------------------------------------------------------------------------

# Sign-off's own extraction is used where it is of this design and newer than
# its database, else the corner is extracted here.
declare -A parasitics
for corner in $corners; do
  signoff_spef=$HANDOFF_SIGNOFF_OUT/parasitics/${signoff_corner[$corner]}.spef
  design=$(grep -m1 '^\*DESIGN' "$signoff_spef" 2>/dev/null | tr -d '"' | awk '{print $2}')
  if [ ! -s "$signoff_spef" ]; then
    reason="no sign-off parasitics $signoff_spef"
  elif [ "$odb" -nt "$signoff_spef" ]; then
    reason="$signoff_spef is older than $odb"
  elif [ "$design" != "$level" ]; then
    reason="$signoff_spef is of design '$design'"
  else
    parasitics[$corner]=$signoff_spef
    echo "handoff: $level $corner parasitics from sign-off, $signoff_spef"
    continue
  fi
  parasitics[$corner]=extract
  echo "handoff: $level $corner parasitics extracted here: $reason"
done

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

# The views are written beside the folder and replace it only when complete.
work=$out.partial
rm -rf "$work"
mkdir -p "$work" "$logs"
manifest=$work/manifest.txt
: > "$manifest"

copy() {
  cp "$1" "$work/$2" || fail "could not copy $1"
  echo "$2 copied from $1" >> "$manifest"
}

copy "$results/6_final.gds"                "$level.gds"
copy "$results/6_final.v"                  "$level.v"
copy "$odb"                                "$level.odb"
copy "$HANDOFF_SDC_DIR/$level.func.sdc"    "$level.func.sdc"
copy "$HANDOFF_SDC_DIR/$level.shift.sdc"   "$level.shift.sdc"

# ------------------------------------------------------------------------------
# One session a corner
# ------------------------------------------------------------------------------

# With several corners loaded, every view would take the slow corner's arcs.
# The SDC is read as sign-off reads it, without the flow's scan settings.
for corner in $corners; do
  spef=$work/${level}_$corner.spef
  lib=$work/${level}_$corner.lib
  log=$logs/${level}_$corner.log
  libs="${flow[${platform_corner[$corner]}_NLDM_LIB_FILES]} ${flow[ADDITIONAL_LIBS]}"
  [ -n "$macro" ] && libs="$libs $HANDOFF_MACRO_VIEWS/${macro}_$corner.lib"

  extract=1
  if [ "${parasitics[$corner]}" != extract ]; then
    extract=0
    copy "${parasitics[$corner]}" "$(basename "$spef")"
  fi
  lef=
  [ "$corner" = slow ] && lef=$work/$level.lef

  echo "handoff: $level $corner session, log $log"
  env -u PART_SCAN_FREE -u TOP_SCAN_FREE \
    HANDOFF_LEVEL="$level" \
    HANDOFF_CORNER="$corner" \
    HANDOFF_ODB="$odb" \
    HANDOFF_PLATFORM_TCL="${flow[PLATFORM_TCL]}" \
    HANDOFF_LIBS="$libs" \
    HANDOFF_SDC="$HANDOFF_SDC_DIR/$level.func.sdc" \
    HANDOFF_SPEF="$spef" \
    HANDOFF_EXTRACT=$extract \
    HANDOFF_RC_TCL="$rc_tcl" \
    HANDOFF_RCX_RULES="${flow[RCX_RULES]}" \
    HANDOFF_LIB="$lib" \
    HANDOFF_LEF="$lef" \
    timeout "$HANDOFF_TIMEOUT" "$openroad_exe" -no_init -no_splash -threads 1 -exit "$script" \
    > "$log" 2>&1
  status=$?
  grep '^\[ERROR' "$log" >&2
  [ $status -eq 124 ] && fail "$level $corner session timed out after $HANDOFF_TIMEOUT s, see $log"
  [ $status -eq 0 ] || fail "$level $corner session ended with exit $status, see $log"
  grep -q "^HANDOFF_DONE $level $corner$" "$log" || fail "$level $corner session did not finish, see $log"
  ! grep -q '^\[ERROR' "$log" || fail "$level $corner session reported errors, see $log"

  # The netlist handed off is flat, so a slash in a net's name belongs to the
  # name. write_spef leaves it bare under a / divider, where another reader
  # would look for a module, so the header then names | as sign-off's do.
  if [ $extract -eq 1 ] &&
     awk '/^\*D_NET/ { exit 1 } /^\*[0-9]+ [^ ]*[^\\ ]\// { exit 0 }' "$spef"; then
    sed -i '0,/^\*DIVIDER \/$/s//*DIVIDER |/' "$spef"
  fi

  read -r unannotated loadless missing < <(sed -n "s/^HANDOFF_ANNOTATION $corner //p" "$log")
  [ -n "${missing:-}" ] || fail "no annotation count in $log"
  echo "handoff: $level $corner drivers without parasitics: $unannotated, $loadless of them without loads"

  [ $extract -eq 1 ] &&
    echo "${level}_$corner.spef extracted from $odb with ${flow[RCX_RULES]}" >> "$manifest"
  echo "${level}_$corner.lib written from $odb with ${level}_$corner.spef" \
       "($unannotated drivers without parasitics, $loadless of them without loads)" >> "$manifest"
  [ -n "$lef" ] && echo "$level.lef written from $odb" >> "$manifest"
done

# ------------------------------------------------------------------------------
# Listing
# ------------------------------------------------------------------------------

expected=("$level.gds" "$level.lef" "$level.v" "$level.odb" "$level.func.sdc" "$level.shift.sdc")
for corner in $corners; do
  expected+=("${level}_$corner.lib" "${level}_$corner.spef")
done
expected+=(manifest.txt)

bad=0
echo "handoff: files of $level"
for name in "${expected[@]}"; do
  if [ -s "$work/$name" ]; then
    printf "  %12d  %s\n" "$(stat -c %s "$work/$name")" "$name"
  else
    printf "  %12s  %s\n" MISSING "$name"
    bad=$((bad + 1))
  fi
done
[ $bad -eq 0 ] || fail "$bad files of $level missing or empty in $work"

rm -rf "$out"
mv "$work" "$out" || fail "could not move $work to $out"
echo "handoff: $level complete, ${#expected[@]} files in $out"
