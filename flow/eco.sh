#!/bin/bash
# ECO stage: bounded rounds of repair on the routed database against its
# extracted parasitics. Each step runs in an OpenROAD session of its own:
# extraction (flow/extract.tcl), since it re-encodes the wires it reads;
# counting and repair (flow/eco_repair.tcl); and detailed routing
# (flow/eco_route.tcl), so that the router's memory is never added to the
# timer's. The stage fails with the count of what is left.
# Inputs from the environment: ODB_IN, ODB, BUILD, REPORTS, LOGS, ECO_ROUNDS,
# ROUTE_CORES and the flow settings that common.tcl reads.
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

work=$BUILD/eco
rm -rf "$work"
mkdir -p "$work"
database=$ODB_IN
drc_report=$REPORTS/route_drc.rpt

# Clock skew trim by the flavours of the leaf gates and the clock buffers
# above them (flow/skew_trim.tcl). It changes no wire, so round 0 reads the
# extraction that it read.
echo "Clock skew trim: extraction of $database"
openroad_run extract.tcl "$LOGS/5_3_eco_extract_0.log" ODB_IN="$database" SPEF="$work/0.spef"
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
  # A pin without an access point stops the router (DRT-1231, see
  # flow/eco_route.tcl): its net is unrouted and the router runs again,
  # at most four times a round
  unroute=$work/unroute_$round.txt
  : > "$unroute"
  for try in 1 2 3 4 5; do
    log=$LOGS/5_3_eco_route_${round}_$try.log
    if env ODB_IN="$work/repaired_$round.odb" ODB="$work/routed_$round.odb" DRC_REPORT="$drc_report" \
         UNROUTE_FILE="$unroute" openroad -no_init -no_splash -exit -threads "$ROUTE_CORES" \
         "$flow/eco_route.tcl" > "$log" 2>&1; then
      break
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -1)
    if [ -z "$pin" ] || [ "$try" -eq 5 ]; then
      tail -30 "$log"
      echo "ECO stage: eco_route.tcl failed, see $log" >&2
      exit 1
    fi
    echo "ECO round $round, router run $try: no access point on $pin; its net is routed anew"
    printf '%s\n' "$pin" >> "$unroute"
  done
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
