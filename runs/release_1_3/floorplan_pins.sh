#!/usr/bin/env bash
# Signal pin centres of a database against release 1.2's pin order
# Usage: runs/release_1_3/floorplan_pins.sh ODB
# Reads the centre of every signal pin of ODB (a floorplan or later
# database) and compares it with tests/views/release_1_2/tlc_pin_order.txt
# within 0.5 nm. Prints each pin that differs or is missing and fails if
# any does, or if fewer than 127 pins were compared. The pin order of the
# views is checked by tests/views and make compare-abstract; this one needs
# no routed database, so it can judge a floorplan stage.
set -euo pipefail
cd "$(dirname "$0")/../.."
fail() {
  echo "floorplan_pins FAIL: $*" >&2
  exit 1
}
[ $# -eq 1 ] || fail "usage: runs/release_1_3/floorplan_pins.sh ODB"
[ -f "$1" ] || fail "$1 missing"
reference=tests/views/release_1_2/tlc_pin_order.txt
[ -f "$reference" ] || fail "$reference missing"
command -v openroad >/dev/null || fail "openroad not found"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/pins.tcl" <<'TCL'
read_db $::env(PINS_ODB)
set out [open $::env(PINS_OUT) w]
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    puts $out [format "%s %.3f %.3f" [$bterm getName] \
      [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
}
close $out
TCL
PINS_ODB=$(realpath "$1") PINS_OUT=$work/pins.txt timeout 600 openroad -no_init -no_splash -exit "$work/pins.tcl" \
  > "$work/pins.log" 2>&1 || fail "openroad failed: $(tail -3 "$work/pins.log")"
[ -s "$work/pins.txt" ] || fail "no pins read from $1"
awk '
  FNR == NR {
    if ($0 ~ /^#/) next
    if (NF < 7) { print "floorplan_pins FAIL: unparsed reference line: " $0; bad = 1; next }
    x[$1] = $6; y[$1] = $7; next
  }
  { gx[$1] = $2; gy[$1] = $3 }
  END {
    n = 0; differ = 0
    for (pin in x) {
      if (!(pin in gx)) { print "missing " pin; differ++; continue }
      n++
      dx = gx[pin] - x[pin]; dy = gy[pin] - y[pin]
      if (dx > 0.0005 || dx < -0.0005 || dy > 0.0005 || dy < -0.0005) {
        printf "differs %s: %.3f %.3f, release 1.2 %.3f %.3f\n", pin, gx[pin], gy[pin], x[pin], y[pin]
        differ++
      }
    }
    printf "floorplan_pins: %d pins compared, %d differ\n", n, differ
    if (bad || differ > 0 || n < 127) { print "floorplan_pins FAIL"; exit 1 }
    print "floorplan_pins PASS"
  }' "$reference" "$work/pins.txt"
