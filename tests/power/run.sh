#!/bin/bash
# Standby power ratio: standard-cell power in standby over that of the workload,
# at SS and TT.
# With REPORT set, the power report of both workloads at TT and SS instead.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

TARGET_PCT=15
SCOPE=TOP/ldc_tb/dut
STANDBY_RUN=standby
STANDBY_FROM=standby_start_ns
STANDBY_TO=standby_end_ns
WORKLOAD_RUN=workload
WORKLOAD_FROM=active_start_ns
WORKLOAD_TO=active_end_ns
# The workload window is cut to its first 30 us (8 of its 24 lines), since
# recording the activity slows the simulation about tenfold. On the placed
# database the cut window gave 0.2% less power than the whole. 0 keeps all.
WORKLOAD_SPAN_NS=${WORKLOAD_SPAN_NS:-30000}
THREADS=${THREADS:-4}

REPORT=${REPORT:-}
check=$([[ -n "$REPORT" ]] && echo "power report" || echo "standby power ratio")

fail() {
  echo "FAIL $check: $*"
  exit 1
}

# A case file changes the inputs to show that the check catches them
if [[ -n "${CASE:-}" ]]; then
  [[ -f "$CASE" ]] || fail "case $CASE not found"
  echo "case $CASE"
  source "$CASE"
fi

# Tools and inputs
for tool in verilator openroad python3 jq sha256sum; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for name in ODB NETLIST WORK SLOW_LIBS MACRO_LIBS PLATFORM_DIR FUNC_SDC; do
  [[ -n "${!name:-}" ]] || fail "$name is not set"
done
if [[ -z "${SPEF:-}" && "${PARASITICS:-}" != estimate ]]; then
  fail "SPEF is not set (PARASITICS=estimate takes placement estimates instead)"
fi
SPEF=${SPEF:-}
for file in "$ODB" "$NETLIST" $SPEF $MACRO_LIBS "$FUNC_SDC" tb/ldc_tb.sv tests/models/*.sv; do
  [[ -f "$file" ]] || fail "$file not found"
done
if [[ -n "$REPORT" ]]; then
  rm -f "$REPORT"
  [[ -n "$SPEF" ]] || fail "the report needs extracted parasitics (SPEF)"
  [[ -f "${LIMITS:-}" ]] || fail "LIMITS names no limits file (${LIMITS:-unset})"
fi

# Typical libraries beside the slow ones
TYPICAL_LIBS=""
for lib in $SLOW_LIBS; do
  typical=${lib/_SS_/_TT_}
  [[ "$typical" != "$lib" && -f "$typical" ]] || fail "no typical library beside $lib"
  TYPICAL_LIBS="$TYPICAL_LIBS $typical"
done
period_ns=$(jq -er '.clocks[0].period_ns' design.json) || fail "no clock period in design.json"

mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)

# Simulation model
# Verilator rejects a net named like an instance, so such nets are renamed in
# a copy of the netlist. Instance names stay, since the activity is by pin.
python3 tests/power/liberty_cells.py --out "$WORK/cells.v" --netlist "$NETLIST" $TYPICAL_LIBS
python3 tests/power/sim_netlist.py "$NETLIST" "$WORK/netlist.v"

# Most nets are named like _012345_, which Verilator leaves out of a trace
# unless it is told to keep names with a leading underscore
sources="tb/ldc_tb.sv $WORK/netlist.v $WORK/cells.v tests/models/*.sv tests/power/activity.cpp"
verilator_flags="--cc --exe --build --timing --trace-saif --trace-underscore
  --x-assign 0 --x-initial 0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
  --top-module ldc_tb --output-split 20000 --output-split-cfuncs 5000 --output-split-ctrace 5000"
build_key=$( { echo "$(verilator --version) $verilator_flags"; sha256sum $sources; } | sha256sum)
if [[ ! -x "$WORK/obj/activity" || "$(cat "$WORK/build.key" 2>/dev/null)" != "$build_key" ]]; then
  rm -rf "$WORK/obj" "$WORK/build.key"
  echo "building the gate-level model"
  start=$SECONDS
  verilator $verilator_flags -j $THREADS $sources -Mdir "$WORK/obj" -o activity > "$WORK/build.log" 2>&1 \
    || { tail -20 "$WORK/build.log"; fail "the gate-level model does not build"; }
  echo "$build_key" > "$WORK/build.key"
  echo "built in $((SECONDS - start)) s"
fi

# Sets value to the figure that a bench log prints
figure() {
  value=$(awk -v name="$2" '$1 == "FIGURE" && $2 == name {print $3}' "$1")
  [[ "$value" =~ ^[0-9]+$ ]] || fail "$1 prints no FIGURE $2"
}

bench_passed() {
  [[ "$(grep -E '^BENCH (PASS|FAIL)' "$1" | tail -1)" == "BENCH PASS" ]] || fail "$1 does not end in BENCH PASS"
}

# Activity of each run between two of its figures, as a SAIF file of the cell
# pins. The first pass of a run reads its window from the bench's figures, and
# the second records the window and stops there. Both runs simulate side by
# side, a thread each.
declare -A from_names to_names
runs=()
seen=""
add_run() {
  local run=$1 key
  [[ " $seen " != *" $run "* ]] || return 0
  seen="$seen $run"
  key="$build_key $2 $3 $WORKLOAD_SPAN_NS $(sha256sum tests/power/pin_activity.py)"
  if [[ -f "$WORK/$run.saif" && "$(cat "$WORK/$run.key" 2>/dev/null)" == "$key" ]]; then
    echo "$run: activity kept from an earlier run"
    return 0
  fi
  rm -f "$WORK/$run.key"
  echo "$key" > "$WORK/$run.key.new"
  runs+=("$run")
  from_names[$run]=$2
  to_names[$run]=$3
}
add_run $STANDBY_RUN $STANDBY_FROM $STANDBY_TO
add_run $WORKLOAD_RUN $WORKLOAD_FROM $WORKLOAD_TO

start=$SECONDS
for run in "${runs[@]}"; do
  "$WORK/obj/activity" +test="$run" +period_ns="$period_ns" > "$WORK/$run.first.log" 2>&1 &
done
wait
for run in "${runs[@]}"; do
  bench_passed "$WORK/$run.first.log"
  figure "$WORK/$run.first.log" "${from_names[$run]}"
  from_ns=$value
  figure "$WORK/$run.first.log" "${to_names[$run]}"
  to_ns=$value
  if [[ "$run" == "$WORKLOAD_RUN" && "$WORKLOAD_SPAN_NS" -gt 0 && $((from_ns + WORKLOAD_SPAN_NS)) -lt $to_ns ]]; then
    to_ns=$((from_ns + WORKLOAD_SPAN_NS))
  fi
  (( to_ns > from_ns )) || fail "$run: window $from_ns to $to_ns ns is empty"
  echo "$run: window $from_ns to $to_ns ns"
  "$WORK/obj/activity" +test="$run" +period_ns="$period_ns" \
    +saif_from_ps=$((from_ns * 1000)) +saif_to_ps=$((to_ns * 1000)) +saif_file="$WORK/$run.raw.saif" \
    > "$WORK/$run.window.log" 2>&1 &
done
wait
for run in "${runs[@]}"; do
  window=$(awk '$1 == "ACTIVITY" && $2 == "window" && NF == 4 {print $3, $4}' "$WORK/$run.window.log")
  [[ -n "$window" ]] || fail "$run: the window was not recorded"
  python3 tests/power/pin_activity.py --saif "$WORK/$run.raw.saif" --netlist "$WORK/netlist.v" \
    --scope "$SCOPE" --from-ps ${window% *} --to-ps ${window#* } --out "$WORK/$run.saif" \
    || fail "$run: activity file not read"
  mv "$WORK/$run.key.new" "$WORK/$run.key"
done
if (( ${#runs[@]} )); then
  echo "simulated in $((SECONDS - start)) s"
fi

# Power of each activity file at one corner, standard cells and macros apart.
# Files whose power on these inputs is known are not run again, and the rest
# share one session.
power() {
  local corner=$1 libs=$2 pending="" seen="" saif label key
  shift 2
  for saif in "$@"; do
    label=$(basename "$saif" .saif).$corner
    [[ " $seen " != *" $label "* ]] || continue
    seen="$seen $label"
    key=$(cat "$ODB" $SPEF "$saif" $libs tests/power/power.tcl tests/power/power_figures.py | sha256sum)
    if [[ -s "$WORK/$label.figures" && "$(cat "$WORK/$label.power.key" 2>/dev/null)" == "$key" ]]; then
      echo "$label: power kept from an earlier run"
    else
      rm -f "$WORK/$label.figures" "$WORK/$label.power.json" "$WORK/$label.groups" "$WORK/$label.power.key"
      pending="$pending $label $saif"
      echo "$key" > "$WORK/$label.power.key.new"
    fi
  done
  [[ -n "$pending" ]] || return 0

  local log=$WORK/power_$corner.log start=$SECONDS
  ODB="$ODB" SPEF="$SPEF" SAIFS="$pending" SCOPE="$SCOPE" WORK="$WORK" CELL_LIBS="$libs" \
    MACRO_LIBS="$MACRO_LIBS" FUNC_SDC="$FUNC_SDC" PLATFORM_DIR="$PLATFORM_DIR" \
    openroad -no_init -no_splash -exit -threads $THREADS tests/power/power.tcl > "$log" 2>&1 \
    || { tail -20 "$log"; fail "the power run stopped"; }
  for label in $(printf '%s %s\n' $pending | awk '{print $1}'); do
    [[ -s "$WORK/$label.power.json" && -s "$WORK/$label.groups" ]] || fail "$label: no power report"
    python3 tests/power/power_figures.py "$WORK/$label.power.json" "$log" "$label" > "$WORK/$label.figures" \
      || fail "$label: power report not read"
    mv "$WORK/$label.power.key.new" "$WORK/$label.power.key"
  done
  echo "power at $corner in $((SECONDS - start)) s"
}

# The ratio is judged at both corners: the targets hold at SS, and TT is
# the corner of the power on the workload that the plan quotes
power tt "$TYPICAL_LIBS" "$WORK/$STANDBY_RUN.saif" "$WORK/$WORKLOAD_RUN.saif"
power ss "$SLOW_LIBS" "$WORK/$STANDBY_RUN.saif" "$WORK/$WORKLOAD_RUN.saif"
declare -A ratios
for corner in tt ss; do
  read standby_mw standby_clock_mw standby_macro_mw standby_pins < "$WORK/$STANDBY_RUN.$corner.figures"
  read workload_mw workload_clock_mw workload_macro_mw workload_pins < "$WORK/$WORKLOAD_RUN.$corner.figures"
  ratios[$corner]=$(python3 -c "print(f'{100 * $standby_mw / $workload_mw:.2f}')")
  printf '%s standby    (%s run): standard cells %.3f mW (clock %.3f mW), macros %.3f mW, activity on %s%% of pins\n' \
    "$corner" "$STANDBY_RUN" "$standby_mw" "$standby_clock_mw" "$standby_macro_mw" "$standby_pins"
  printf '%s workload   (%s run): standard cells %.3f mW (clock %.3f mW), macros %.3f mW, activity on %s%% of pins\n' \
    "$corner" "$WORKLOAD_RUN" "$workload_mw" "$workload_clock_mw" "$workload_macro_mw" "$workload_pins"
done
if [[ -z "$SPEF" ]]; then
  echo "note: parasitics estimated from placement, not extracted"
fi

# Power report
# The report states the ratio beside its target and leaves the verdict to
# the check, so that it is written whatever the ratio.
if [[ -n "$REPORT" ]]; then
  python3 tests/power/power_report.py --work "$WORK" \
    --workload $WORKLOAD_RUN $WORKLOAD_FROM $WORKLOAD_TO --standby $STANDBY_RUN $STANDBY_FROM $STANDBY_TO \
    --corner tt $(awk '{print $1}' <<< "$TYPICAL_LIBS") --corner ss $(awk '{print $1}' <<< "$SLOW_LIBS") \
    --macro-liberty $(awk '{print $1}' <<< "$MACRO_LIBS") \
    --limits "$LIMITS" --target-pct $TARGET_PCT --odb "$ODB" --netlist "$NETLIST" --spef "$SPEF" --out "$REPORT" \
    || fail "the report was not written"
  cat "$REPORT"
  exit 0
fi

over=""
for corner in ss tt; do
  if ! python3 -c "import sys; sys.exit(0 if ${ratios[$corner]} <= $TARGET_PCT else 1)"; then
    over="$over ${corner^^} ${ratios[$corner]}%"
  fi
done
if [[ -z "$over" ]]; then
  echo "PASS standby power ratio: ${ratios[ss]}% at SS and ${ratios[tt]}% at TT, target at most $TARGET_PCT%"
else
  fail "over the target of at most $TARGET_PCT% at${over}"
fi
