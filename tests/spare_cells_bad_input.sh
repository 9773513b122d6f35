#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# LEF
# Sizes of the kit's cells, in um
mkdir "$work/lef"
while read -r master width; do
  printf 'MACRO %s\n  CLASS CORE ;\n  SIZE %s BY 0.27 ;\nEND %s\n\n' "$master" "$width" "$master"
done > "$work/lef/cells.lef" << 'EOF'
SDFHx1_ASAP7_75t_L 1.35
NAND2x1_ASAP7_75t_L 0.324
NOR2x1_ASAP7_75t_L 0.324
INVx1_ASAP7_75t_L 0.162
BUFx2_ASAP7_75t_L 0.27
DECAPx1_ASAP7_75t_L 0.216
TAPCELL_ASAP7_75t_L 0.108
DFFHQNx1_ASAP7_75t_L 1.08
EOF

# LAYOUT
# 1,950 flops on a 100 x 40 um field, a tap and a decap, and ten spare groups at x 10 to 90 and
# y 10 and 30 um. Each group is 2 flops, 4 two-input gates, 2 inverters and 2 delay cells.
awk 'BEGIN {
  for (x = 1; x < 100; x += 2)
    for (y = 1; y < 40; y++)
      printf "    - u_logic.r_%d_%d SDFHx1_ASAP7_75t_L + PLACED ( %d %d ) N ;\n", x, y, x * 1000, y * 1000
  print "    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;"
  print "    - FILLER_0_1 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 108 0 ) N ;"
  split("SDFHx1 SDFHx1 NAND2x1 NOR2x1 NAND2x1 NOR2x1 INVx1 INVx1 BUFx2 BUFx2", masters, " ")
  split("1350 1350 324 324 324 324 162 162 270 270", widths, " ")
  group = 0
  for (y = 10; y <= 30; y += 20)
    for (x = 10; x <= 90; x += 20) {
      left = x * 1000
      for (i = 1; i <= 10; i++) {
        printf "    - spare_g%02d_%s%d %s_ASAP7_75t_L + SOURCE DIST + PLACED ( %d %d ) FS ;\n", group, tolower(masters[i]), i, masters[i], left, y * 1000
        left += widths[i]
      }
      group++
    }
}' > "$work/components.txt"

layout() {
  printf 'VERSION 5.8 ;\nDESIGN pfe_top ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 102000 42000 ) ;\n'
  printf 'COMPONENTS %d ;\n' "$(wc -l < "$1")"
  cat "$1"
  printf 'END COMPONENTS\nEND DESIGN\n'
}
layout "$work/components.txt" > "$work/good.def"

# POWER REPORT
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > "$work/instances.tsv"
awk '{ printf "%s\t%s\t%s\t0.0\t1e-9\t%s\n", $2, $3, ($2 ~ /^spare_/) ? "0.0" : "1e-6", ($2 ~ /^spare_/) ? "1e-9" : "1.000001e-6" }' \
  "$work/components.txt" >> "$work/instances.tsv"

failures=0
run() {
  local layout=$1
  shift
  python3 scripts/spare_cells.py --def "$work/$layout" --lef-dir "$work/lef" "$@" > "$work/out.txt" 2> "$work/err.txt"
}

expect_failure() {
  local label=$1
  shift
  if run "$@"; then
    echo "FAIL: $label was accepted"
    failures=$((failures + 1))
  elif ! grep -q "spare_cells: FAIL" "$work/err.txt"; then
    echo "FAIL: $label stopped without a message"
    cat "$work/err.txt"
    failures=$((failures + 1))
  else
    echo "pass: $label rejected: $(cat "$work/err.txt")"
  fi
}

# GOOD LAYOUT
# The list must hold the first flop of group 0 at its centre, (10 + 1.35 / 2, 10 + 0.27 / 2) um.
if run good.def --power "$work/instances.tsv" --list "$work/spares.csv" \
    && grep -q "^pass: every spare-cell target is met" "$work/out.txt" \
    && grep -q "^spare_g00_sdfhx11,flop,SDFHx1_ASAP7_75t_L,10.6750,10.1350,FS$" "$work/spares.csv" \
    && test "$(wc -l < "$work/spares.csv")" = 101; then
  echo "pass: good layout accepted, 100 spares listed"
else
  echo "FAIL: good layout rejected"
  cat "$work/out.txt" "$work/err.txt"
  exit 1
fi

# BAD LAYOUTS
# Without group 9 (x 90, y 30) the north-east corner lacks spares. For the corner flop at
# (99.675, 39.135) um the flops nearest are at x 70.675 and 72.025 (y 30.135) and at 90.675 and
# 92.025 (y 10.135), the second of them 29.99 um away.
grep -v "^    - spare_g09_" "$work/components.txt" > "$work/hole.txt"
layout "$work/hole.txt" > "$work/hole.def"
expect_failure "layout with a corner lacking spares" hole.def
if ! grep -q "short: u_logic.r_99_39 at (99.67, 39.13) um, k-th nearest 29.99 um" "$work/out.txt"; then
  echo "FAIL: the corner flop is not reported short at 29.99 um"
  failures=$((failures + 1))
fi

grep -v "spare_" "$work/components.txt" > "$work/none.txt"
layout "$work/none.txt" > "$work/none.def"
expect_failure "layout without spares" none.def

awk '{ print } /^    - spare_g00_sdfhx11 / { for (i = 0; i < 40; i++) { $2 = "spare_extra" i; print } }' \
  "$work/components.txt" > "$work/crowded.txt"
layout "$work/crowded.txt" > "$work/crowded.def"
expect_failure "spares over 3% of the cell area" crowded.def
if ! grep -q "^FAIL: spare area 27.70 um2 of 738.48 um2" "$work/out.txt"; then
  echo "FAIL: the area of 140 spares is not reported as 27.70 of 738.48 um2"
  failures=$((failures + 1))
fi

sed 's/^\(    - spare_g03_sdfhx11 .*\) FS ;$/\1 ;/' "$work/good.def" > "$work/garbled.def"
expect_failure "component without orientation" garbled.def

sed 's/^COMPONENTS [0-9]* ;/COMPONENTS 9999 ;/' "$work/good.def" > "$work/miscounted.def"
expect_failure "component count unlike the header" miscounted.def

sed 's/^\(    - spare_g04_sdfhx11\) SDFHx1_ASAP7_75t_L/\1 SDFHx2_ASAP7_75t_L/' "$work/good.def" > "$work/unknown.def"
expect_failure "cell without a LEF macro" unknown.def

sed 's/^\(    - spare_g04_sdfhx11\) SDFHx1_ASAP7_75t_L/\1 DFFHQNx1_ASAP7_75t_L/' "$work/good.def" > "$work/kind.def"
expect_failure "spare of no spare kind" kind.def

grep -v "^spare_g07_invx17" "$work/instances.tsv" > "$work/short_power.tsv"
expect_failure "spare missing from the power report" good.def --power "$work/short_power.tsv"

head -c -20 "$work/instances.tsv" > "$work/truncated.tsv"
expect_failure "truncated power report" good.def --power "$work/truncated.tsv"

expect_failure "missing layout" absent.def

test "$failures" = 0
