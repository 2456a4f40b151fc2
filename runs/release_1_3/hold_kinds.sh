#!/usr/bin/env bash
# Hold cells of a release 1.3 build by stage and by path served
# Usage: runs/release_1_3/hold_kinds.sh BUILD
# BUILD is the build folder of a one-call run, with tlc/ and signoff/tlc/
# as make signoff leaves them. Times the final database in each mode at SS
# and FF with the sign-off's SS extraction (ASAP7 has one set of extraction
# rules) through flow/report_hold_kinds.tcl, one corner a session, and
# prints each session's table. The sessions' logs and tables go to
# build/release_1_3/hold_kinds, or WORK_DIR.
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "hold_kinds FAIL: $*" >&2
  exit 1
}
say() {
  echo "hold_kinds: $*"
}

[ $# -eq 1 ] || fail "usage: runs/release_1_3/hold_kinds.sh BUILD"
[ -d "$1" ] || fail "build folder $1 missing"
run=$(realpath "$1")
work=${WORK_DIR:-build/release_1_3/hold_kinds}
odb=$run/tlc/6_final.odb
spef=$run/signoff/tlc/parasitics/SS.spef
stages=$run/tlc/results/asap7/tlc/base

command -v openroad >/dev/null || fail "openroad not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7
for file in "$platform/config.mk" "$odb" "$spef" "$run/tlc/5_route.odb" \
    "$stages/4_1_cts.odb" "$stages/4_2_shift.odb" "$stages/5_1_grt.odb" \
    constraints/tlc_func.sdc constraints/tlc_shift.sdc flow/report_hold_kinds.tcl flow/eco/session.tcl; do
  [ -f "$file" ] || fail "$file missing"
done
mkdir -p "$work"
work=$(realpath "$work")
export FLOW_LIBRARY=$PWD/flow OBJECTS_DIR=$work/objects FLOW_HOME PLATFORM_DIR=$platform

# List the Liberty files of one corner
# The design holds LVT cells and SLVT clock and ECO cells, and the
# platform's templates carry PLACEHOLDER where its config.mk puts the flavour.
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

# One session a mode and corner, two at a time
for mode in func shift; do
  pids=()
  for corner in SS FF; do
    say "$mode $corner"
    TLC_ODB=$odb TLC_SPEF=$spef TLC_SDC=$PWD/constraints/tlc_$mode.sdc TLC_MODE=$mode \
      TLC_LIBRARIES="$(libraries $corner)" TLC_OUT=$work/kinds_${mode}_$corner.tsv TLC_LAST_STAGE=eco \
      TLC_STAGES="tree_func $stages/4_1_cts.odb tree_shift $stages/4_2_shift.odb \
        global_route $stages/5_1_grt.odb route $run/tlc/5_route.odb" \
      timeout 3600 openroad -no_init -no_splash -threads 4 -exit flow/report_hold_kinds.tcl \
      > $work/kinds_${mode}_$corner.log 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait $pid || fail "$mode: a session failed (logs in $work)"
  done
  for corner in SS FF; do
    grep -q '^report_hold_kinds: wrote' $work/kinds_${mode}_$corner.log || fail "$mode $corner: no result"
    echo "== $mode $corner"
    grep -A 40 '^stage ' $work/kinds_${mode}_$corner.log
  done
done
say "done"
