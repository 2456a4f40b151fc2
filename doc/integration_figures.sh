#!/usr/bin/env bash
# Layout figures of the integration notes
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
stage=final

usage() {
  echo "usage: doc/integration_figures.sh [--stage=cts|grt|route|final] BUILD_DIR OUT_DIR"
  exit 2
}

say() {
  echo "integration_figures: $*"
}

fail() {
  echo "integration_figures FAIL: $*"
  exit 1
}

# Read the options
arguments=()
for argument in "$@"; do
  case "$argument" in
    --stage=cts | --stage=grt | --stage=route | --stage=final) stage=${argument#--stage=} ;;
    -*) usage ;;
    *) arguments+=("$argument") ;;
  esac
done
[ ${#arguments[@]} -eq 2 ] || usage
[ -d "${arguments[0]}" ] || fail "build folder ${arguments[0]} not found"
build=$(realpath "${arguments[0]}")
out=$(realpath -m "${arguments[1]}")
work=$out/work

# Check the tools and files
for tool in openroad python3 make timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7
sdc=$root/constraints/tlc_func.sdc
for file in "$platform/config.mk" "$platform/setRC.tcl" "$sdc" "$here/integration_figures.tcl" \
    "$here/integration_figures.py" "$root/tests/scan_shift/scan_chains.py"; do
  [ -f "$file" ] || fail "$file missing"
done

# Find the database, its netlist and its parasitics
# Before the final stage the netlist is written from the database and the
# parasitics are estimated from placement, so those figures are estimates.
declare -A parasitics
case $stage in
  cts) database=$build/tlc/4_cts.odb ;;
  grt) database=$build/tlc/5_1_grt.odb ;;
  route) database=$build/tlc/5_route.odb ;;
  final) database=$build/tlc/6_final.odb ;;
esac
[ -f "$database" ] || fail "database $database not found"
if [ $stage = final ]; then
  netlist=$build/tlc/6_final.v
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  written_netlist=
  signoff=$build/signoff/tlc/parasitics
  flow_spef=$build/tlc/results/asap7/tlc/eco/6_final.spef
  if [ -f "$signoff/SS.spef" ] && [ -f "$signoff/TT.spef" ] && [ -f "$signoff/FF.spef" ] &&
      [ "$signoff/SS.spef" -nt "$database" ]; then
    for corner in SS TT FF; do
      parasitics[$corner]=$signoff/$corner.spef
    done
    say "parasitics from the sign-off's extraction in $signoff"
  elif [ -f "$flow_spef" ]; then
    for corner in SS TT FF; do
      parasitics[$corner]=$flow_spef
    done
    say "parasitics from the final stage's extraction $flow_spef (no sign-off extraction newer than the database)"
  else
    fail "no parasitics for $database: neither $signoff/{SS,TT,FF}.spef nor $flow_spef"
  fi
else
  netlist=$work/netlist.v
  written_netlist=$netlist
  for corner in SS TT FF; do
    parasitics[$corner]=placement
  done
  say "stage $stage: parasitics estimated from placement, so the timing figures are estimates"
fi
timing_label=$database
[ $stage = final ] || timing_label="$database (placement estimate)"
rm -rf "$work"
rm -f "$out"/{clock_root,sram_clocks,crossing_delays,div_sync_path,div_sync_timing,scan_chains}.txt
mkdir -p "$work"

# List the cell Liberty of one corner for every Vt flavour
# The platform's templates carry PLACEHOLDER where its config.mk puts the flavour.
libraries() {
  local set
  case $1 in
    SS) set=WC ;;
    TT) set=TC ;;
    FF) set=BC ;;
  esac
  local files
  files=$(make -s --no-print-directory -f - PLATFORM_DIR="$platform" print <<EOF
include $platform/config.mk
print:
	@echo \$(${set}_NLDM_LIB_FILES_T)
EOF
  ) || return 1
  [[ $files == *PLACEHOLDER* ]] || return 1
  echo "${files//PLACEHOLDER/L} ${files//PLACEHOLDER/R} ${files//PLACEHOLDER/SL}"
}
declare -A liberty
for corner in SS TT FF; do
  liberty[$corner]=$(libraries $corner) || fail "cannot read the $corner Liberty templates from $platform/config.mk"
done

# Run one OpenROAD session, printing its progress
# Its status is kept apart, because the progress filter ends the pipe.
session() {
  local label=$1
  shift
  local log=$work/$label.log
  local status=0
  { env "$@" FIGURES_MACRO_LIBERTY="$platform/lib/NLDM" FIGURES_SDC="$sdc" FLOW_HOME="$FLOW_HOME" \
      timeout 1200 openroad -no_init -no_splash -exit -threads 4 "$here/integration_figures.tcl" \
      > "$log" 2>&1 || echo $? > "$log.status"; } &
  local job=$!
  tail -n +1 -F --pid=$job "$log" 2>/dev/null | grep --line-buffered -e '^integration_figures' -e '^Found .*unannotated' || true
  wait $job || true
  [ -f "$log.status" ] && status=$(cat "$log.status")
  if [ "$status" -ne 0 ]; then
    [ "$status" -ne 124 ] || echo "integration_figures FAIL: $label: time-out after 1200 s"
    grep -e 'ERROR' -e '^Error' "$log" | head -n 5 || true
    fail "$label: OpenROAD exited with $status (see $log)"
  fi
}

# Trace the clock root, SRAM clocks, crossing delays and div_sync
say "tracing $database"
session structure FIGURES_STEP=structure FIGURES_ODB="$database" FIGURES_LIBRARIES="${liberty[TT]}" \
  FIGURES_OUT="$work/structure.txt" FIGURES_NETLIST="$written_netlist"
python3 "$here/integration_figures.py" structure "$work" "$out" --source "$database" \
  --tree-log "$build/tlc/logs/asap7/tlc/base/4_1_cts.log" ||
  fail "the clock root, SRAM clock, crossing delay or div_sync figures"

# Time div_sync at each corner, one corner a session
end=$(awk -F '\t' '$1 == "div_sync_end" { print $2 "\t" $4 "\t" $5 }' "$work/structure.txt")
IFS=$'\t' read -r flop data_pin clock_pin <<< "$end"
[ -n "$flop" ] && [ -n "$data_pin" ] && [ -n "$clock_pin" ] || fail "no div_sync register in $work/structure.txt"
for corner in SS TT FF; do
  say "$corner: timing $flop"
  session timing_$corner FIGURES_STEP=timing FIGURES_CORNER=$corner FIGURES_ODB="$database" \
    FIGURES_LIBRARIES="${liberty[$corner]}" FIGURES_PARASITICS="${parasitics[$corner]}" \
    FIGURES_FLOP="$flop" FIGURES_DATA_PIN="$data_pin" FIGURES_CLOCK_PIN="$clock_pin" \
    FIGURES_OUT="$work/timing_$corner.txt"
done
python3 "$here/integration_figures.py" timing "$work" "$out" --source "$timing_label" ||
  fail "the div_sync timing figures"

# Trace the scan chains of the netlist
say "tracing the scan chains of $netlist"
[ -f "$netlist" ] || fail "netlist $netlist not found"
status=0
(cd "$root" && timeout 600 python3 tests/scan_shift/scan_chains.py "$netlist" \
  --liberty-folder "$platform/lib/NLDM" --work "$work/scan") > "$work/scan.log" 2>&1 || status=$?
grep -e '^scan_shift' "$work/scan.log" || true
[ "$status" -ne 124 ] || fail "the scan chain trace timed out after 600 s"
[ "$status" -eq 0 ] || fail "the scan chain trace exited with $status (see $work/scan.log)"
python3 "$here/integration_figures.py" chains "$work" "$out" --source "$netlist" ||
  fail "the scan chain figures"

say "tables in $out: $(cd "$out" && echo *.txt)"
