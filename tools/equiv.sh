#!/bin/bash
# Equivalence of a layout database or a synthesis netlist with the RTL reference, or with another
# netlist (EQUIV_GOLDEN_NETLIST, registers paired by name); only a proof exits 0

set -euo pipefail

# The checker refuses paths through symbolic links, and inputs in its own folder
run=$(realpath -m "$EQUIV_RUN")
rm -rf "$run"
mkdir -p "$run/in"

# $1 database or "", $2 netlist or "", $3 bad input, $4 register names, $5 netlist, $6 copy, $7 log
write_netlist() {
  echo "tools/equiv_netlist.tcl > $7"
  env EQUIV_DB="$1" EQUIV_VERILOG="$2" EQUIV_LEFS="${EQUIV_LEFS:-}" EQUIV_TOP="$EQUIV_TOP" \
    EQUIV_CASE="$3" EQUIV_RENAME="$4" EQUIV_REMOVED_PORTS="$EQUIV_REMOVED_PORTS" \
    EQUIV_NETLIST="$5" EQUIV_COPY="$6" \
    "$PNR_TOOL" -exit -no_splash -no_init -threads "$THREADS" -log "$7" tools/equiv_netlist.tcl > /dev/null
}

# Netlist under check and its copy without the scan outputs
write_netlist "${EQUIV_DB:-}" "${EQUIV_VERILOG:-}" "${EQUIV_CASE:-}" "${EQUIV_RENAME:-}" \
  "$run/$EQUIV_TOP.v" "$run/in/net.v" "$run/netlist.log"

# Golden: the reference with the hints of the same synthesis run, as hard links, or a netlist
reference=$(realpath "$EQUIV_REFERENCE")
ln "$reference.boxes" "$run/in/ref.v.boxes" 2> /dev/null || cp "$reference.boxes" "$run/in/ref.v.boxes"
if [ -n "${EQUIV_GOLDEN_NETLIST:-}" ]; then
  write_netlist "" "$EQUIV_GOLDEN_NETLIST" "" "" "$run/golden.v" "$run/in/ref.v" "$run/golden.log"
  golden=netlist
else
  ln "$reference" "$run/in/ref.v" 2> /dev/null || cp "$reference" "$run/in/ref.v"
  hints=$(realpath "$EQUIV_HINTS")
  cp -al "$hints" "$run/in/hints" 2> /dev/null || cp -a "$hints" "$run/in/hints"
  golden=reference
fi

# Job
liberty=$(realpath $EQUIV_LIBERTY | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
constants=$(printf '%s, ' $EQUIV_CONSTANTS | sed 's/=/: /g')
resets=$(printf '%s, ' $EQUIV_RESETS | sed 's/=/: /g')
sed -e "s|@TOP@|$EQUIV_TOP|g" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|${clocks%, }|" \
  -e "s|@CONSTANTS@|${constants%, }|" \
  -e "s|@RESETS@|${resets%, }|" -e "s|@RESET_CYCLES@|$EQUIV_RESET_CYCLES|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" -e "s|@THREADS@|$THREADS|" \
  -e "s/^$golden //" -e '/^\(reference\|netlist\) /d' tools/equiv.yaml > "$run/job.yaml"

# Keys that the hints ask the job for
if [ -d "$run/in/hints" ]; then
  needs=$(sed -n 's/^# the job needs //p' "$run/in/hints/hints.lec")
  while read -r key; do
    if [ -n "$key" ] && ! grep -qxF "$key" "$run/job.yaml"; then
      echo "equivalence: the hints ask for '$key', which the job lacks"
      exit 1
    fi
  done <<< "$needs"
fi

cd "$run"
echo "$EQUIV_TOOL --config job.yaml > $run/eqcheck.out"
status=0
SECONDS=0
"$EQUIV_TOOL" --config job.yaml > eqcheck.out 2>&1 || status=$?
echo "$status" > eqcheck.rc
{ grep -v 'the search is at work' eqcheck.out || true; } | tail -n 10

case $status in
  0) echo "equivalence: proved in $SECONDS s" ;;
  1) echo "equivalence: FAIL, the netlist differs from the golden (report.json)" ;;
  2) echo "equivalence: FAIL, no answer within the budget, which is no proof" ;;
  *) echo "equivalence: FAIL, the checker stopped with exit $status" ;;
esac
exit "$status"
