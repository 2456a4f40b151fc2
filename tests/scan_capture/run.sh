#!/usr/bin/env bash
# Scan capture simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/scan_capture
netlist=build/tlc/6_final.v
seed=1
pattern_mask=3
spacing=4
self_test=0

# Read the options
for argument in "$@"; do
  case "$argument" in
    --seed=*) seed=${argument#--seed=} ;;
    --self-test) self_test=1 ;;
    -*)
      echo "usage: tests/scan_capture/run.sh [NETLIST] [--seed=N] [--self-test]"
      exit 2
      ;;
    *) netlist=$argument ;;
  esac
done
[[ $seed =~ ^[1-9][0-9]*$ ]] || { echo "scan_capture FAIL: the seed must be a positive whole number"; exit 2; }

fail() {
  echo "scan_capture FAIL: $*"
  exit 1
}

# Check the tools and files
for tool in python3 yosys iverilog vvp timeout sha256sum gzip; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | sed -n 1p)
[[ $version =~ version\ ([0-9]+) ]] && [ "${BASH_REMATCH[1]}" -ge 12 ] ||
  fail "Icarus Verilog 12 or later needed, found '$version'"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty_folder=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -d "$liberty_folder" ] || fail "$liberty_folder missing"
for file in design.json tb/kit_cells.sv tests/scan_shift/scan_chains.py tests/scan_shift/plant_fault.py \
    tests/scan_capture/capture_setup.py tests/scan_capture/capture_fault.py tests/scan_capture/reference.tcl \
    tests/scan_capture/scan_capture_tb.sv; do
  [ -f "$file" ] || fail "$file missing"
done
mkdir -p "$work"

# List the RTL and the macro models of design.json
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
macro_models=$(python3 -c 'import json; print(" ".join(m["model"] for m in json.load(open("design.json"))["macros"]))')
for file in $rtl_files $macro_models; do
  [ -f "$file" ] || fail "$file of design.json missing"
done

# Read the RTL into the reference
reference() {
  local folder=$work/reference
  local key
  key=$( (cat $rtl_files $macro_models tb/kit_cells.sv tests/scan_capture/reference.tcl; yosys -V) |
    sha256sum | cut -c1-64)
  if [ -f "$folder/key" ] && [ "$(cat "$folder/key")" = "$key" ] && [ -f "$folder/reference.json" ] &&
      [ -f "$folder/reference.v" ] && [ -f "$folder/merged.json" ]; then
    echo "scan_capture: RTL reference up to date"
    return 0
  fi
  echo "scan_capture: reading the RTL into the reference with Yosys"
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! REFERENCE_TOP=$top REFERENCE_OUT=$folder REFERENCE_FILES=$rtl_files REFERENCE_MACROS=$macro_models \
      timeout 900 yosys -q -l "$folder/yosys.log" -c tests/scan_capture/reference.tcl > /dev/null 2>&1; then
    grep -m 5 -i error "$folder/yosys.log" || tail -n 5 "$folder/yosys.log"
    echo "scan_capture FAIL: Yosys could not read the RTL"
    return 1
  fi
  echo "$key" > "$folder/key"
}

# Build the cell models from the Liberty files that the setup chose
# The kit's clock gate has only a state table, so it comes from
# tb/kit_cells.sv, and Yosys drops every module that file defines.
models() {
  local folder=$1
  local models=$work/models
  local kit_modules
  kit_modules=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/kit_cells.sv | tr '\n' ' ')
  if [ -z "$kit_modules" ]; then
    echo "scan_capture FAIL: tb/kit_cells.sv defines no module"
    return 1
  fi
  local key
  key=$( (cat "$folder/liberty.txt" tb/kit_cells.sv; yosys -V) | sha256sum | cut -c1-64)
  if [ -f "$models/key" ] && [ "$(cat "$models/key")" = "$key" ] && [ -f "$models/cells.v" ]; then
    echo "scan_capture: cell models up to date"
    return 0
  fi
  echo "scan_capture: building the cell models with Yosys from $(wc -l < "$folder/liberty.txt") Liberty files"
  rm -rf "$models"
  mkdir -p "$models/lib"
  local script=$models/models.ys
  : > "$script"
  local library
  while read -r library; do
    case "$library" in
      *.gz) gzip -dc "$library" > "$models/lib/$(basename "$library" .gz)" ;;
      *) cp "$library" "$models/lib/" ;;
    esac
    echo "read_liberty -ignore_miss_func $models/lib/$(basename "$library" .gz)" >> "$script"
  done < "$folder/liberty.txt"
  printf 'delete %s\nopt -purge\nwrite_verilog -noattr %s\n' "$kit_modules" "$models/cells.v" >> "$script"
  if ! timeout 600 yosys -q -l "$models/yosys.log" -s "$script" > /dev/null 2>&1; then
    grep -m 5 -i error "$models/yosys.log" || tail -n 5 "$models/yosys.log"
    echo "scan_capture FAIL: Yosys could not build the cell models"
    return 1
  fi
  echo "$key" > "$models/key"
}

# Set up, build and simulate one netlist in a folder
check() {
  local source=$1
  local folder=$2
  local mask=$3
  rm -rf "$folder"
  mkdir -p "$folder"
  echo "scan_capture: netlist $source"
  if [ ! -f "$source" ]; then
    echo "scan_capture FAIL: netlist $source not found"
    return 1
  fi
  reference || return 1

  # Trace the chains and match them to the RTL registers
  local status=0
  timeout 900 python3 tests/scan_capture/capture_setup.py "$source" --liberty-folder "$liberty_folder" \
    --reference "$work/reference/reference.json" --reference-verilog "$work/reference/reference.v" \
    --merged "$work/reference/merged.json" --work "$folder" || status=$?
  if [ "$status" -eq 124 ]; then
    echo "scan_capture FAIL: the setup timed out after 900 s"
    return 1
  fi
  [ "$status" -eq 0 ] || return 1
  models "$folder" || return 1

  # Compile
  echo "scan_capture: compiling $source and the reference with $version"
  if ! timeout 900 iverilog -g2012 -I "$folder" -o "$folder/bench.vvp" -s scan_capture_tb \
      tests/scan_capture/scan_capture_tb.sv "$work/models/cells.v" "$folder/physical.v" tb/kit_cells.sv \
      $macro_models "$work/reference/reference.v" "$source" > "$folder/compile.log" 2>&1; then
    grep -m 10 -e error -e sorry "$folder/compile.log" || tail -n 10 "$folder/compile.log"
    echo "scan_capture FAIL: iverilog could not build the testbench"
    return 1
  fi
  if [ -s "$folder/compile.log" ]; then
    head -n 5 "$folder/compile.log"
    echo "scan_capture FAIL: iverilog reported $(wc -l < "$folder/compile.log") lines, see $folder/compile.log"
    return 1
  fi

  # Simulate
  local limit=1500
  echo "scan_capture: simulating with seed $seed, time limit $limit s"
  rm -f "$folder/vvp.status"
  { timeout "$limit" vvp -n "$folder/bench.vvp" +seed="$seed" +patterns="$mask" +spacing="$spacing" \
      +folder="$folder" 2>&1
    echo $? > "$folder/vvp.status"; } | tee "$folder/simulation.log"
  status=$(cat "$folder/vvp.status" 2>/dev/null || echo missing)
  if [ "$status" = 124 ]; then
    echo "scan_capture FAIL: the simulation timed out after $limit s"
    return 1
  fi
  if [ "$status" != 0 ]; then
    echo "scan_capture FAIL: vvp exited with $status"
    return 1
  fi

  # Judge from the summary lines, and refuse any line that the testbench did not print
  local stray
  stray=$(grep -v -E '^(scan_capture: |ERROR: |tests/scan_capture/scan_capture_tb.sv:[0-9]+: \$finish called at )' \
    "$folder/simulation.log" || true)
  if [ -n "$stray" ]; then
    echo "$stray" | head -n 5
    echo "scan_capture FAIL: the simulation printed lines that the testbench does not print"
    return 1
  fi
  local summary
  summary=$(grep -E '^scan_capture: patterns [0-9]+, compared [0-9]+, mismatched [0-9]+, unknown [0-9]+, undefined [0-9]+, undecided [0-9]+$' \
    "$folder/simulation.log" || true)
  if [ -z "$summary" ]; then
    echo "scan_capture FAIL: the simulation ended without its summary"
    return 1
  fi
  local count compared mismatched unknown undefined undecided
  read -r count compared mismatched unknown undefined undecided < <(echo "$summary" | tr -cs '0-9' ' ')
  local outputs gates
  outputs=$(sed -n 's/^scan_capture: \([0-9]*\) outputs differed from the RTL after capture$/\1/p' \
    "$folder/simulation.log")
  gates=$(sed -n 's/^scan_capture: clock gates with their enable low at a capture with rst_n high: \([0-9]*\)$/\1/p' \
    "$folder/simulation.log")
  if [ -z "$outputs" ] || [ -z "$gates" ]; then
    echo "scan_capture FAIL: the simulation ended without its summary"
    return 1
  fi
  local chains flops
  chains=$(sed -n 's/^localparam int CHAINS = \([0-9]*\);/\1/p' "$folder/chains.svh")
  flops=$(python3 -c 'import json, sys; print(sum(c["length"] for c in json.load(open(sys.argv[1]))))' \
    "$folder/chains.json")
  if [ "$mismatched" -ne 0 ] || [ "$undecided" -ne 0 ] || [ "$outputs" -ne 0 ]; then
    echo "scan_capture FAIL: $mismatched captured bits differ from the RTL, $undecided undecided, $outputs outputs differ"
    return 1
  fi
  if [ $((compared + undefined)) -ne $((count * flops)) ]; then
    echo "scan_capture FAIL: $compared bits compared and $undefined undefined, expected $count patterns of $flops flip-flops"
    return 1
  fi
  if [ $((mask & 1)) -ne 0 ] && [ "$gates" -eq 0 ]; then
    echo "scan_capture FAIL: no clock gate had its enable low at a capture, so the test enable was not exercised"
    return 1
  fi
  echo "scan_capture: PASS, every captured bit of $flops flip-flops in $chains chains matches the RTL" \
    "($compared compared, $undefined undefined by the RTL)"
}

# Plant one fault in a copy of the netlist and expect the given message
plant() {
  local kind=$1
  local expected=$2
  local folder=$work/selftest/$kind
  rm -rf "$folder"
  mkdir -p "$folder"
  local faulty=$folder/netlist.v
  if [ "$kind" = missing ]; then
    faulty=$folder/absent.v
  elif [ "$kind" = construct ]; then
    if ! python3 tests/scan_shift/plant_fault.py construct "$netlist" "$work/selftest/reference/chains.json" \
        "$faulty" > "$folder/plant.log" 2>&1; then
      echo "self-test: cannot plant $kind"
      return 1
    fi
  elif ! python3 tests/scan_capture/capture_fault.py "$kind" "$netlist" --liberty-folder "$liberty_folder" \
      --output "$faulty" > "$folder/plant.log" 2>&1; then
    cat "$folder/plant.log"
    echo "self-test: cannot plant $kind"
    return 1
  fi
  if check "$faulty" "$folder/run" 1 > "$folder/check.log" 2>&1; then
    echo "self-test: fault $kind was not detected"
    return 1
  fi
  if ! grep -q -E "$expected" "$folder/check.log"; then
    echo "self-test: fault $kind failed the check, but without '$expected'"
    grep -m 3 FAIL "$folder/check.log" || true
    return 1
  fi
  echo "self-test: fault $kind detected: $(grep -m 1 -E "$expected" "$folder/check.log")"
  if [ -f "$folder/plant.log" ]; then
    sed -n 's/^\(plant: .*\)/self-test: \1/p' "$folder/plant.log" | head -n 3
  fi
  grep -m 1 -E '^scan_capture: pattern release: ' "$folder/check.log" | sed 's/^/self-test: /' || true
}

# Check the netlist on the release pattern, then the faults, the two
# simulated ones side by side
if [ "$self_test" -eq 1 ]; then
  echo "scan_capture self-test: checking the reference netlist $netlist on the release pattern"
  mkdir -p "$work/selftest"
  check "$netlist" "$work/selftest/reference" 1 > "$work/selftest.log" 2>&1 || {
    grep FAIL "$work/selftest.log" || true
    fail "the self-test needs a netlist that passes, and $netlist does not"
  }
  grep -E '^scan_capture: (pattern|PASS)' "$work/selftest.log"
  echo "scan_capture self-test: the reference netlist passes"
  faults=(
    "missing|netlist .* not found"
    "construct|'reg' is not read by the scan trace"
    "gate|^ERROR: pattern release"
    "bypass|^ERROR: pattern release"
  )
  for fault in "${faults[@]}"; do
    kind=${fault%%|*}
    echo "scan_capture self-test: planting fault $kind"
    plant "$kind" "${fault#*|}" > "$work/selftest/$kind.log" 2>&1 &
    if [ "$kind" != gate ]; then
      wait $! || true
    fi
  done
  wait
  detected=0
  missed=0
  for fault in "${faults[@]}"; do
    kind=${fault%%|*}
    cat "$work/selftest/$kind.log"
    if grep -q "^self-test: fault $kind detected" "$work/selftest/$kind.log"; then
      detected=$((detected + 1))
    else
      missed=$((missed + 1))
    fi
  done
  echo "scan_capture self-test: $detected passed, $missed failed"
  [ "$missed" -eq 0 ] || fail "the self-test missed $missed faults"
  echo "scan_capture self-test: PASS"
  exit 0
fi

check "$netlist" "$work/run" "$pattern_mask" || exit 1
