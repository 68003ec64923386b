#!/bin/bash
# ECO stage on the routed database against its extracted parasitics: leaf
# clock gates split for slow register clock pins (flow/clock_slew.tcl,
# flow/clock_split.tcl), the clock skew trim (flow/skew_trim.tcl), then
# bounded rounds of repair. Each step runs in an OpenROAD session of its own:
# extraction (flow/extract.tcl), since it re-encodes the wires it reads;
# counting and repair (flow/eco_repair.tcl); and detailed routing
# (flow/eco_route.tcl), so that the router's memory is never added to the
# timer's. The stage fails with the count of what is left.
# Inputs from the environment: ODB_IN, ODB, BUILD, REPORTS, LOGS, ECO_ROUNDS,
# ROUTE_CORES, CLOCK_PIN_SLEW_PS, TYP_LIBS and the flow settings that
# common.tcl reads.
set -euo pipefail
flow=$(dirname "$0")
openroad_run() {
  local script=$1 log=$2
  shift 2
  if ! env "$@" openroad -no_init -no_splash -exit -threads "$ROUTE_CORES" "$flow/$script" > "$log" 2>&1; then
    tail -30 "$log"
    echo "ECO stage: $script failed, see $log" >&2
    exit 1
  fi
}

# Detailed routing of the nets that an edit left without wires
# (flow/eco_route.tcl), from the database $1 to $2 with the router's report
# $3 and logs named after $4. A pin without an access point stops the router
# (DRT-1231, see flow/eco_route.tcl): its net is unrouted and the router
# runs again, at most seven times an edit
route_changes() {
  local repaired=$1 routed=$2 report=$3 name=$4
  local unroute=$work/unroute_$name.txt
  : > "$unroute"
  for try in 1 2 3 4 5 6 7 8; do
    local log=$LOGS/5_3_eco_route_${name}_$try.log
    if env ODB_IN="$repaired" ODB="$routed" DRC_REPORT="$report" \
         UNROUTE_FILE="$unroute" openroad -no_init -no_splash -exit -threads "$ROUTE_CORES" \
         "$flow/eco_route.tcl" > "$log" 2>&1; then
      return 0
    fi
    local pin
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -1)
    if [ -z "$pin" ] || [ "$try" -eq 8 ]; then
      tail -30 "$log"
      echo "ECO stage: eco_route.tcl failed, see $log" >&2
      exit 1
    fi
    echo "ECO $name, router run $try: no access point on $pin; its net is routed anew"
    printf '%s\n' "$pin" >> "$unroute"
  done
}

work=$BUILD/eco
rm -rf "$work"
mkdir -p "$work"
database=$ODB_IN
drc_report=$REPORTS/route_drc.rpt

# Register clock pins over CLOCK_PIN_SLEW_PS at the typical corner
# (flow/clock_slew.tcl): the leaf gate over each is split, the copy placed
# beside the far registers (flow/clock_split.tcl), and the changed nets
# routed, twice at most. What is left over after that is reported, and
# sign-off judges it against the specification's limit.
pass=0
while true; do
  echo "Clock pin slew, pass $pass: extraction of $database"
  openroad_run extract.tcl "$LOGS/5_3_eco_extract_clock_$pass.log" ODB_IN="$database" SPEF="$work/clock_$pass.spef"
  openroad_run clock_slew.tcl "$LOGS/5_3_eco_clock_slew_$pass.log" ODB_IN="$database" SPEF="$work/clock_$pass.spef" \
    OVER="$work/clock_over_$pass.txt"
  grep '^Clock pin slew at' "$LOGS/5_3_eco_clock_slew_$pass.log"
  over=$(grep -c . "$work/clock_over_$pass.txt" || true)
  if [ "$over" -eq 0 ]; then
    break
  fi
  if [ "$pass" -eq 2 ]; then
    echo "Clock pin slew: $over register clock pins still over $CLOCK_PIN_SLEW_PS ps after two splits"
    break
  fi
  openroad_run clock_split.tcl "$LOGS/5_3_eco_clock_split_$pass.log" ODB_IN="$database" \
    OVER="$work/clock_over_$pass.txt" ODB="$work/split_$pass.odb" CHANGED="$work/split_changed_$pass"
  grep '^Clock split' "$LOGS/5_3_eco_clock_split_$pass.log"
  drc_report=$REPORTS/eco_drc_clock_$pass.rpt
  route_changes "$work/split_$pass.odb" "$work/split_routed_$pass.odb" "$drc_report" "clock_$pass"
  database=$work/split_routed_$pass.odb
  pass=$((pass + 1))
done
mv "$work/clock_$pass.spef" "$work/0.spef"

# Clock skew trim by the flavours of the leaf gates and the clock buffers
# above them (flow/skew_trim.tcl). It changes no wire, so round 0 reads the
# extraction that it read.
openroad_run skew_trim.tcl "$LOGS/5_3_eco_skew_trim.log" ODB_IN="$database" SPEF="$work/0.spef" \
  ODB="$work/trimmed.odb"
grep '^Clock skew trim' "$LOGS/5_3_eco_skew_trim.log"
database=$work/trimmed.odb

round=0
while true; do
  if [ ! -f "$work/$round.spef" ]; then
    echo "ECO round $round: extraction of $database"
    openroad_run extract.tcl "$LOGS/5_3_eco_extract_$round.log" ODB_IN="$database" SPEF="$work/$round.spef"
  fi
  repair=$(( round < ECO_ROUNDS ? 1 : 0 ))
  openroad_run eco_repair.tcl "$LOGS/5_3_eco_repair_$round.log" ODB_IN="$database" SPEF="$work/$round.spef" \
    ROUND=$round REPAIR=$repair MISSES="$work/misses_$round" ODB="$work/repaired_$((round + 1)).odb" \
    CHANGED="$work/changed_$round"
  read -r setup hold electrical thin < "$work/misses_$round"
  echo "ECO round $round: $setup setup, $hold hold and $electrical slew or capacitance misses, $thin endpoints under the hold margin"
  if [ $((setup + hold + electrical + thin)) -eq 0 ] || [ "$repair" -eq 0 ]; then
    break
  fi
  read -r changed < "$work/changed_$round"
  round=$((round + 1))
  # Swaps between flavours alone change no wire: no routing, and the last
  # router report still stands
  if [ "$changed" -eq 0 ]; then
    echo "ECO round $round: repaired by Vt swaps alone, no net to route"
    database=$work/repaired_$round.odb
    continue
  fi
  drc_report=$REPORTS/eco_drc_$round.rpt
  route_changes "$work/repaired_$round.odb" "$work/routed_$round.odb" "$drc_report" "$round"
  database=$work/routed_$round.odb
done

# Violations that the last router run left: the route stage's when no round ran
if [ ! -f "$drc_report" ]; then
  echo "ECO stage: no router report $drc_report" >&2
  exit 1
fi
violations=$(grep -c '^violation type:' "$drc_report" || true)
echo "ECO stage after $round rounds: $setup setup, $hold hold, $electrical slew or capacitance misses and $violations routing violations; $thin endpoints under the hold margin (not a failure)"
# The stage's database is written only when nothing is left, so that make
# never takes a failed stage for a finished one; otherwise the last routed
# database stays beside it for reading
if [ $((setup + hold + electrical + violations)) -ne 0 ]; then
  cp "$database" "${ODB%.odb}_failed.odb"
  echo "ECO stage: misses remain; the last database is ${ODB%.odb}_failed.odb" >&2
  exit 1
fi
rm -f "${ODB%.odb}_failed.odb"
cp "$database" "$ODB"
