#!/usr/bin/env bash
# Restart-slot bench run
# Builds the testbench on the RTL and runs the restarts case, whose slots of a
# delay word, a hop and an NCO word each carry a large error. The sign-off's
# bench takes twelve runs from design.json, and runs this one only inside its
# coverage and mutants checks; this script gives the run its own verdict.
# --self-test builds the bench on a copy of the RTL whose restart clears the
# tap lines at edge 11 and requires the run to fail there.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/scripts/restarts
self_test=0
for argument in "$@"; do
  case "$argument" in
    --self-test) self_test=1 ;;
    *)
      echo "usage: tests/restarts/run.sh [--self-test]"
      exit 2
      ;;
  esac
done

fail() {
  echo "restarts FAIL: $*"
  exit 1
}

# Check the tools and files
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
version=$(verilator --version 2>&1 | sed -n 1p)
[[ $version =~ ^Verilator\ 5\. ]] || fail "Verilator 5 needed, found '$version'"
for file in tb/tlc_tb.sv tb/kit_cells.sv design.json rtl/basis_unit.sv tests/cases/restarts/stimulus.hex \
    tests/cases/restarts/expected.hex tests/cases/restarts/phases.hex; do
  [ -f "$file" ] || fail "$file missing"
done
rm -rf "$work"
mkdir -p "$work"

# List the RTL and the macro models of design.json, taken from folder $1
sources() {
  python3 -c 'import json; design = json.load(open("design.json"))
print("\n".join(design["files"] + [macro["model"] for macro in design["macros"]]))' | sed "s|^rtl/|$1/|"
}

# Build the bench on an RTL folder and run the case
run() {
  local rtl=$1
  local folder=$2
  mkdir -p "$folder"
  if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O1 -j 8 \
      -DFUNCTIONAL --x-initial unique --x-assign unique --top-module tlc_tb -Mdir "$folder/obj" -o bench \
      -I"$rtl" $(sources "$rtl") tb/kit_cells.sv tb/tlc_tb.sv > "$folder/build.log" 2>&1; then
    grep -e '%Error' "$folder/build.log" | head -n 20 || tail -n 20 "$folder/build.log"
    fail "verilator could not build the bench from $rtl"
  fi
  if ! timeout 300 "$folder/obj/bench" +verilator+seed+1 +test=restarts +period_ns=1 > "$folder/run.log" 2>&1; then
    tail -n 5 "$folder/run.log"
    fail "the bench on $rtl crashed or timed out"
  fi
}

if [ "$self_test" = 1 ]; then
  # Clear the tap lines at edge 11, before the pass reads u(n)
  mkdir -p "$work/early_rtl"
  cp -r rtl/. "$work/early_rtl/"
  sed -i 's/if (rst || (tap_shift \&\& taps_clear)) begin/if (rst || (!tap_shift \&\& taps_clear)) begin/' \
    "$work/early_rtl/basis_unit.sv"
  cmp -s rtl/basis_unit.sv "$work/early_rtl/basis_unit.sv" && fail "self-test: the early clear could not be put in"
  run "$work/early_rtl" "$work/early"
  last=$(grep -v "^- " "$work/early/run.log" | tail -n 1)
  echo "early clear: $last"
  [[ $last == "BENCH FAIL"* ]] || fail "self-test: the run did not fail with the tap lines cleared at edge 11"
  grep -c '^ERROR' "$work/early/run.log" | sed 's/^/errors printed: /'
  echo "restarts SELF-TEST PASS: the run fails when the restart clears u(n) before the update"
  exit 0
fi

run rtl "$work/rtl"
last=$(grep -v "^- " "$work/rtl/run.log" | tail -n 1)
echo "$last"
grep -q "^BENCH FAIL" "$work/rtl/run.log" && fail "the bench printed BENCH FAIL; see $work/rtl/run.log"
[ "$last" = "BENCH PASS" ] || fail "the run's last line is not BENCH PASS; see $work/rtl/run.log"
echo "restarts PASS: $(sed -n 1p "$work/rtl/run.log")"
