#!/usr/bin/env bash
# 20-reset simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/scripts/reset20
seed=1
self_test=0

# Read the options
for argument in "$@"; do
  case "$argument" in
    --seed=*) seed=${argument#--seed=} ;;
    --self-test) self_test=1 ;;
    *)
      echo "usage: tests/reset20/run.sh [--seed=N] [--self-test]"
      exit 2
      ;;
  esac
done
[[ $seed =~ ^[1-9][0-9]*$ ]] || { echo "reset20 FAIL: the seed must be a positive whole number"; exit 2; }

fail() {
  echo "reset20 FAIL: $*"
  exit 1
}

# Check the tools and files
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
version=$(verilator --version 2>&1 | sed -n 1p)
[[ $version =~ ^Verilator\ 5\. ]] || fail "Verilator 5 needed, found '$version'"
python3 -c "import numpy" 2>/dev/null || fail "python3 cannot import numpy, which the model needs"
for file in tb/kit_cells.sv model/tlc_model.py model/generate.py tests/reset20/reset20_tb.sv tests/reset20/traffic.py \
    design.json; do
  [ -f "$file" ] || fail "$file missing"
done
mkdir -p "$work"

# List the RTL and the macro models of design.json, taken from folder $1
sources() {
  python3 -c 'import json; design = json.load(open("design.json"))
print("\n".join(design["files"] + [macro["model"] for macro in design["macros"]]))' | sed "s|^rtl/|$1/|"
}

# Build the bench on an RTL folder
build() {
  local rtl=$1
  local folder=$2
  mkdir -p "$folder"
  if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -O1 -j 8 --top-module reset20_tb \
      -Mdir "$folder/obj" -o bench -I"$rtl" $(sources "$rtl") tb/kit_cells.sv tests/reset20/reset20_tb.sv \
      > "$folder/build.log" 2>&1; then
    grep -e '%Error' "$folder/build.log" | head -n 20 || tail -n 20 "$folder/build.log"
    echo "reset20 FAIL: verilator could not build the bench from $rtl"
    return 1
  fi
}

# Run the bench and decide from its own lines
simulate() {
  local folder=$1
  local status=0
  timeout 300 "$folder/obj/bench" +traffic="$work/traffic.hex" +seed="$seed" > "$folder/run.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "reset20 FAIL: time-out after 300 s"
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    echo "reset20 FAIL: the bench exited with $status"
    return 1
  fi
  [ "$(grep -c '^reset [0-9]*: .*: pass$' "$folder/run.log")" -eq 20 ] &&
    ! grep -q -e '^ERROR' -e 'FAIL' "$folder/run.log" &&
    grep -q '^reset20: 20 passed, 0 failed$' "$folder/run.log"
}

# Plant one fault in a copy of the RTL and expect the named check to fail
plant() {
  local name=$1
  local file=$2
  local original=$3
  local faulty=$4
  local check=$5
  local folder="$work/selftest/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  if ! grep -qF "$original" "$folder/rtl/$file"; then
    echo "self-test: cannot plant $name, '$original' is not in rtl/$file"
    return 1
  fi
  ORIGINAL=$original FAULTY=$faulty perl -pi -e 's/\Q$ENV{ORIGINAL}\E/$ENV{FAULTY}/' "$folder/rtl/$file"
  build "$folder/rtl" "$folder" || return 1
  if simulate "$folder"; then
    echo "self-test: fault $name in rtl/$file was not detected"
    return 1
  fi
  if ! grep -q "^ERROR.*: $check:" "$folder/run.log"; then
    echo "self-test: fault $name failed the run but not the check '$check'"
    grep -m 3 -e '^ERROR' -e 'FAIL' "$folder/run.log" || true
    return 1
  fi
  echo "self-test: fault $name detected: $(grep -m 1 "^ERROR.*: $check:" "$folder/run.log")"
  echo "self-test: $(grep "^reset20: [0-9]* passed" "$folder/run.log")"
}

# Generate the traffic with the model
echo "reset20: generating the traffic with model/tlc_model.py"
timeout 300 python3 tests/reset20/traffic.py "$work/traffic.hex" || fail "the traffic generator failed"

if [ "$self_test" -eq 1 ]; then
  detected=0
  missed=0

  # Drive clk_div2 from bit 0 without the inversion, so it rises where clk_div4 falls
  if plant divider_edge clock_divider.sv "assign div2_level = ~count[0];" "assign div2_level = count[0];" \
      "clk_div2 rises at this core edge"; then
    detected=$((detected + 1))
  else
    missed=$((missed + 1))
  fi

  # Keep the group valid bits through reset, so a reset in traffic loads a stale set
  if plant valid_reset hop_control.sv "group_valid <= '0;" "" "cleaned sample"; then
    detected=$((detected + 1))
  else
    missed=$((missed + 1))
  fi

  # Round the estimate at the wrong bit
  if plant rounding estimate_sum.sv "46'd1 << 21" "46'd1 << 20" "cleaned sample"; then
    detected=$((detected + 1))
  else
    missed=$((missed + 1))
  fi

  echo "reset20 self-test: $detected passed, $missed failed"
  [ "$missed" -eq 0 ]
  exit
fi

# Build and run on the RTL as it stands
revision=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
git diff --quiet HEAD -- rtl design.json 2>/dev/null || revision="$revision with local changes"
echo "reset20: RTL of commit $revision"
echo "reset20: building the bench with $version"
build rtl "$work" || exit 1
echo "reset20: running 20 resets with seed $seed"
status=0
simulate "$work" || status=$?
grep -e '^reset' -e '^ERROR' -e 'FAIL' "$work/run.log"
if [ "$status" -ne 0 ]; then
  grep -q '^reset20: [0-9]* passed, [0-9]* failed$' "$work/run.log" || echo "reset20 FAIL: the bench did not finish its 20 resets"
  exit 1
fi
