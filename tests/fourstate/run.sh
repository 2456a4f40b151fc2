#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/scripts/fourstate
seed=1
self_test=0

# First div_sync pulse at the earliest, a middle and the latest allowed edge
sync_edges=(2 40 76)

# Read the options
for argument in "$@"; do
  case "$argument" in
    --seed=*) seed=${argument#--seed=} ;;
    --self-test) self_test=1 ;;
    *)
      echo "usage: tests/fourstate/run.sh [--seed=N] [--self-test]"
      exit 2
      ;;
  esac
done
[[ $seed =~ ^[1-9][0-9]*$ ]] || { echo "fourstate FAIL: the seed must be a positive whole number"; exit 2; }

fail() {
  echo "fourstate FAIL: $*"
  exit 1
}

# Check the tools and files
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v python3 >/dev/null || fail "python3 not found"
version=$(iverilog -V 2>&1 | sed -n 1p)
[[ $version =~ version\ ([0-9]+) ]] && [ "${BASH_REMATCH[1]}" -ge 13 ] || fail "Icarus Verilog 13 needed, found '$version'"
for file in tb/kit_cells.sv tests/fourstate/fourstate_tb.sv tests/fourstate/icarus_copy.py design.json; do
  [ -f "$file" ] || fail "$file missing"
done
mkdir -p "$work"

# List the RTL and the macro models of design.json, taken from folder $1
sources() {
  python3 -c 'import json; design = json.load(open("design.json"))
print("\n".join(design["files"] + [macro["model"] for macro in design["macros"]]))' | sed "s|^rtl/|$1/|"
}

# Build the bench on a copy of an RTL folder
# The copy gets the Icarus workaround, and +timescale sets 1ns/1ps for the
# RTL, which has no timescale of its own.
build() {
  local rtl=$1
  local folder=$2
  mkdir -p "$folder"
  python3 tests/fourstate/icarus_copy.py "$rtl" "$folder/rtl"
  echo "+timescale+1ns/1ps" > "$folder/command.f"
  if ! timeout 300 iverilog -g2012 -c "$folder/command.f" -o "$folder/bench.vvp" -s fourstate_tb \
      $(sources "$folder/rtl") tb/kit_cells.sv tests/fourstate/fourstate_tb.sv \
      > "$folder/build.log" 2>&1; then
    cat "$folder/build.log"
    echo "fourstate FAIL: iverilog could not build the bench from $rtl"
    return 1
  fi
}

# Run the bench once and decide from its own summary
simulate() {
  local folder=$1
  local sync=$2
  local log="$folder/run_sync$sync.log"
  local status=0
  timeout 120 vvp -n "$folder/bench.vvp" +sync="$sync" +seed="$seed" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "fourstate FAIL: time-out after 120 s with div_sync at edge $sync"
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    echo "fourstate FAIL: vvp exited with $status with div_sync at edge $sync"
    return 1
  fi
  if grep -q -e '^ERROR' -e 'FAIL' "$log" || ! grep -q '^fourstate: [0-9]* passed, 0 failed$' "$log"; then
    return 1
  fi
}

# Plant one fault in a copy of the RTL and expect the check to name the signal
plant() {
  local name=$1
  local file=$2
  local original=$3
  local faulty=$4
  local signal=$5
  local folder="$work/selftest/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/source"
  if ! grep -qF "$original" "$folder/source/$file"; then
    echo "self-test: cannot plant $name, '$original' is not in rtl/$file"
    return 1
  fi
  ORIGINAL=$original FAULTY=$faulty perl -pi -e 's/\Q$ENV{ORIGINAL}\E/$ENV{FAULTY}/' "$folder/source/$file"
  build "$folder/source" "$folder" || return 1
  if simulate "$folder" 40; then
    echo "self-test: fault $name in rtl/$file was not detected"
    return 1
  fi
  if ! grep -q "^ERROR.*: $signal is unknown" "$folder/run_sync40.log"; then
    echo "self-test: fault $name failed the run but did not name $signal"
    grep -m 3 -e '^ERROR' -e 'FAIL' "$folder/run_sync40.log" || true
    return 1
  fi
  echo "self-test: fault $name detected: $(grep -m 1 "^ERROR.*: $signal is unknown" "$folder/run_sync40.log")"
}

if [ "$self_test" -eq 1 ]; then
  detected=0
  missed=0

  # Drop the count load in reset, so the divider never leaves X
  if plant divider_load clock_divider.sv "if (rst && sync_captured)" "if (1'b0)" "dut.u_clocks.count"; then
    detected=$((detected + 1))
  else
    missed=$((missed + 1))
  fi

  # Drop the reset of the flag that marks the active set as owned
  if plant owned_reset hop_control.sv "active_owned <= 1'b0;" "" "dut.u_hop.active_owned"; then
    detected=$((detected + 1))
  else
    missed=$((missed + 1))
  fi

  echo "fourstate self-test: $detected passed, $missed failed"
  [ "$missed" -eq 0 ]
  exit
fi

# Build on the RTL as it stands
revision=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
git diff --quiet HEAD -- rtl design.json 2>/dev/null || revision="$revision with local changes"
echo "fourstate: RTL of commit $revision"
echo "fourstate: building with Icarus ($version)"
build rtl "$work" || exit 1

# Run each first pulse position
passed=0
failed=0
for sync in "${sync_edges[@]}"; do
  echo "fourstate: run with the first div_sync pulse ending at core edge $sync"
  if simulate "$work" "$sync"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -e '^ERROR' -e 'FAIL' -e '^fourstate:' "$work/run_sync$sync.log" | head -n 40
done
echo "fourstate: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
