#!/usr/bin/env bash
# ==============================================================================
# netlist_sim.sh : Icarus run of a testbench on the netlists of both levels
# ==============================================================================
#
# netlist_sim.sh -b BENCH -t TOP -k KEYWORD -w WORK_DIR [-l LIMIT_S] [-p PLUSARG]...
#                NETLIST...
#
# Passes only on the bench's own "KEYWORD PASS" line with no "KEYWORD FAIL".

set -uo pipefail

bench=
top=
keyword=
work=
limit=1800
plusargs=()
while getopts b:t:k:w:l:p: option; do
  case $option in
    b) bench=$OPTARG ;;
    t) top=$OPTARG ;;
    k) keyword=$OPTARG ;;
    w) work=$OPTARG ;;
    l) limit=$OPTARG ;;
    p) plusargs+=("$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
netlists=("$@")
if [ -z "$bench" ] || [ -z "$top" ] || [ -z "$keyword" ] || [ -z "$work" ] || [ ${#netlists[@]} -eq 0 ]; then
  echo "usage: netlist_sim.sh -b BENCH -t TOP -k KEYWORD -w WORK_DIR [-l LIMIT_S] [-p PLUSARG]... NETLIST..."
  exit 2
fi
for file in "$bench" "${netlists[@]}"; do
  if [ ! -f "$file" ]; then
    echo "netlist_sim: no file $file"
    exit 1
  fi
done
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "netlist_sim: no $tool"; exit 1; }
done

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"
rm -f "$work/sim.log"
echo "netlist_sim: ${netlists[*]}"

# ------------------------------------------------------------------------------
# Netlists on the kit's models
# ------------------------------------------------------------------------------

# The kit models only the RVT cells, whose function the LVT and SLVT cells share.
sed -e 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g' "${netlists[@]}" > "$work/netlist_rvt.v"

python3 "$root/tests/gatesim/delayed_flops.py" --netlist "$work/netlist_rvt.v" --out "$work/netlist.v" \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v > "$work/flops.v" || exit 1
rm -f "$work/netlist_rvt.v"

python3 "$root/tests/scan/functional_cells.py" "$cells"/asap7sc7p5t_*_RVT_TT_*.v > "$work/cells.v" || exit 1

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

start=$SECONDS
iverilog -g2012 -o "$work/sim.vvp" -s "$top" \
  "$bench" \
  "$work/flops.v" \
  "$work/netlist.v" \
  "$root"/tb/models/fakeram_256x128.v "$root"/tb/models/fakeram_256x64.v \
  "$work/cells.v" > "$work/compile.log" 2>&1 || {
  cat "$work/compile.log"
  exit 1
}
echo "netlist_sim: compiled in $((SECONDS - start)) s"

start=$SECONDS
timeout "$limit" vvp -n "$work/sim.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
echo "netlist_sim: simulated in $((SECONDS - start)) s"
if [ $status -eq 124 ]; then
  echo "netlist_sim: stopped after $limit s"
  exit 1
fi

# A fault that no SRAM model takes would pass as an intact run.
for plusarg in "${plusargs[@]}"; do
  case $plusarg in
    +sram_fault=*|+sram_coupling=*)
      if ! grep -q "^fakeram: bit" "$work/sim.log"; then
        echo "netlist_sim: no SRAM model took $plusarg"
        exit 1
      fi ;;
  esac
done

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

[ $status -eq 0 ] && grep -q "^$keyword PASS" "$work/sim.log" && ! grep -q "^$keyword FAIL" "$work/sim.log"
