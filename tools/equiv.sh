#!/bin/bash
# Equivalence of a layout database with the RTL reference; only a proof exits 0

set -euo pipefail

# The checker refuses paths through symbolic links, and inputs in its own folder
run=$(realpath -m "$EQUIV_RUN")
rm -rf "$run"
mkdir -p "$run/in"

# Netlist and its copy without the scan outputs
echo "tools/equiv_netlist.tcl > $run/netlist.log"
env EQUIV_DB="$EQUIV_DB" EQUIV_CASE="$EQUIV_CASE" EQUIV_REMOVED_PORTS="$EQUIV_REMOVED_PORTS" EQUIV_RENAME="${EQUIV_RENAME:-}" \
  EQUIV_NETLIST="$run/$EQUIV_TOP.v" EQUIV_COPY="$run/in/net.v" \
  "$PNR_TOOL" -exit -no_splash -no_init -threads "$THREADS" -log "$run/netlist.log" tools/equiv_netlist.tcl > /dev/null

# Reference and the hints of the same synthesis run, as hard links
reference=$(realpath "$EQUIV_REFERENCE")
ln "$reference" "$run/in/ref.v" 2> /dev/null || cp "$reference" "$run/in/ref.v"
ln "$reference.boxes" "$run/in/ref.v.boxes" 2> /dev/null || cp "$reference.boxes" "$run/in/ref.v.boxes"
hints=$(realpath "$EQUIV_HINTS")
cp -al "$hints" "$run/in/hints" 2> /dev/null || cp -a "$hints" "$run/in/hints"

# Job
liberty=$(realpath $EQUIV_LIBERTY | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
constants=$(printf '%s, ' $EQUIV_CONSTANTS | sed 's/=/: /g')
resets=$(printf '%s, ' $EQUIV_RESETS | sed 's/=/: /g')
sed -e "s|@TOP@|$EQUIV_TOP|g" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|${clocks%, }|" \
  -e "s|@CONSTANTS@|${constants%, }|" \
  -e "s|@RESETS@|${resets%, }|" -e "s|@RESET_CYCLES@|$EQUIV_RESET_CYCLES|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" -e "s|@THREADS@|$THREADS|" \
  tools/equiv.yaml > "$run/job.yaml"

# Keys that the hints ask the job for
needs=$(sed -n 's/^# the job needs //p' "$run/in/hints/hints.lec")
while read -r key; do
  if [ -n "$key" ] && ! grep -qxF "$key" "$run/job.yaml"; then
    echo "equivalence: the hints ask for '$key', which the job lacks"
    exit 1
  fi
done <<< "$needs"

cd "$run"
echo "$EQUIV_TOOL --config job.yaml > $run/eqcheck.out"
status=0
SECONDS=0
"$EQUIV_TOOL" --config job.yaml > eqcheck.out 2>&1 || status=$?
echo "$status" > eqcheck.rc
grep -v 'the search is at work' eqcheck.out | tail -n 5

case $status in
  0) echo "equivalence: proved in $SECONDS s" ;;
  1) echo "equivalence: FAIL, the netlist differs from the reference (report.json)" ;;
  2) echo "equivalence: FAIL, no answer within the budget, which is no proof" ;;
  *) echo "equivalence: FAIL, the checker stopped with exit $status" ;;
esac
exit "$status"
