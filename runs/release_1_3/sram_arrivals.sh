#!/usr/bin/env bash
# Routed clock arrival of each SRAM clock pin in two final databases
# Usage: runs/release_1_3/sram_arrivals.sh OLD_ODB OLD_PARASITICS NEW_ODB NEW_PARASITICS
# Each PARASITICS is a sign-off's parasitics folder with SS.spef and
# FF.spef. Times each database in the functional mode at SS and at FF, one
# corner a session, through runs/hold_clock_1_2/sink_arrivals.tcl, and
# prints the late arrival of the ten SRAM clock pins side by side with the
# difference (new minus old; positive is later). Every pin must be found in
# both. The sessions' logs and tables go to build/release_1_3/sram_arrivals,
# or WORK_DIR.
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "sram_arrivals FAIL: $*" >&2
  exit 1
}
say() {
  echo "sram_arrivals: $*"
}

[ $# -eq 4 ] || fail "usage: runs/release_1_3/sram_arrivals.sh OLD_ODB OLD_PARASITICS NEW_ODB NEW_PARASITICS"
work=${WORK_DIR:-build/release_1_3/sram_arrivals}
command -v openroad >/dev/null || fail "openroad not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7
for file in "$1" "$1" "$2/SS.spef" "$2/FF.spef" "$3" "$4/SS.spef" "$4/FF.spef" "$platform/config.mk" \
    constraints/tlc_func.sdc runs/hold_clock_1_2/sink_arrivals.tcl; do
  [ -f "$file" ] || fail "$file missing"
done
mkdir -p "$work"
work=$(realpath "$work")
export FLOW_LIBRARY=$PWD/flow OBJECTS_DIR=$work/objects FLOW_HOME PLATFORM_DIR=$platform
mkdir -p "$OBJECTS_DIR"

# List the Liberty files of one corner, as runs/release_1_3/hold_kinds.sh
libraries() {
  local set
  case $1 in
    SS) set=WC ;;
    FF) set=BC ;;
  esac
  local files
  files=$(make -s --no-print-directory -f - PLATFORM_DIR="$platform" print <<MAKE
include $platform/config.mk
print:
	@echo \$(${set}_NLDM_LIB_FILES_T)
MAKE
  ) || fail "cannot read ${set}_NLDM_LIB_FILES_T from $platform/config.mk"
  [[ $files == *PLACEHOLDER* ]] || fail "${set}_NLDM_LIB_FILES_T is '$files'"
  local list="${files//PLACEHOLDER/L} ${files//PLACEHOLDER/SL}"
  local macro
  for macro in fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64; do
    list="$list $platform/lib/NLDM/$macro.lib"
  done
  local file
  for file in $list; do
    [ -f "$file" ] || fail "$1: $file missing"
  done
  echo "$list"
}

# One session a database and corner
for corner in SS FF; do
  for side in old new; do
    if [ $side = old ]; then odb=$1 spef=$2/$corner.spef; else odb=$3 spef=$4/$corner.spef; fi
    say "$side $corner: $odb"
    TLC_ODB=$(realpath "$odb") TLC_SPEF=$(realpath "$spef") TLC_SDC=$PWD/constraints/tlc_func.sdc TLC_MODE=func \
      TLC_CORNER=$corner TLC_LIBRARIES="$(libraries $corner)" TLC_OUT=$work/${side}_$corner.tsv \
      timeout 1800 openroad -no_init -no_splash -threads 4 -exit runs/hold_clock_1_2/sink_arrivals.tcl \
      > $work/${side}_$corner.log 2>&1 || fail "$side $corner: the session failed ($work/${side}_$corner.log)"
    grep -q 'wrote [0-9]* clock pins' $work/${side}_$corner.log || fail "$side $corner: no table"
  done
done

# The ten pins side by side
for corner in SS FF; do
  echo "== $corner: late arrival in ps, old, new, new minus old"
  awk -F'\t' -v corner=$corner '
    FNR == 1 { file++; next }
    $2 != "macro" { next }
    file == 1 { old[$1] = $9; next }
    { new[$1] = $9 }
    END {
      n = 0
      for (pin in old) {
        if (!(pin in new)) { print "sram_arrivals FAIL: " corner ": " pin " missing in the new database"; bad = 1; continue }
        printf "%-48s %8.1f %8.1f %+7.1f\n", pin, old[pin], new[pin], new[pin] - old[pin]
        n++
        if (new[pin] > old[pin]) later++
      }
      for (pin in new) if (!(pin in old)) { print "sram_arrivals FAIL: " corner ": " pin " missing in the old database"; bad = 1 }
      if (n != 10) { print "sram_arrivals FAIL: " corner ": " n " SRAM clock pins, 10 expected"; bad = 1 }
      printf "%s: %d of %d pins later\n", corner, later, n
      exit bad
    }' $work/old_$corner.tsv $work/new_$corner.tsv | sort || fail "$corner: comparison failed"
done
say "done"
