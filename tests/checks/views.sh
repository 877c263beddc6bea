#!/bin/bash
# The hand-off views' three checks, scripts/check_views.py (the integrator's top), scripts/check_sdc.py (the
# shipped SDC standing alone) and scripts/check_lef.py (outline and pins against release 1.1), must each fail
# on a bad input made from the views of `make views`, for the reason given with the case.
# usage: tests/checks/views.sh  (also run by tests/checks/run.sh)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/checks/views
# the 1,000 MHz grade's views, which make views writes
views=${VIEWS:-$root/build/views/fennel_lfe_1000}
design=fennel_lfe
cd "$root"
wrong=0
. "$root/tests/checks/expect.sh"

for file in $design.lef $design.v ${design}_slow.lib ${design}_fast.lib ${design}_func_slow.sdc work/func_slow.ports; do
  if [ ! -s "$views/$file" ]; then
    echo "WRONG views: $views/$file is missing, run make views first"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# a copy of the views folder, each file a link, for a case that takes one file away or replaces it
copy_views() {
  local copy=$out/$1
  mkdir -p "$copy"
  for path in "$views"/*; do
    ln -s "$path" "$copy/$(basename "$path")"
  done
  echo "$copy"
}

# the slow model without the timing arcs of one data input
python3 - "$views/${design}_slow.lib" "$out/no_arcs.lib" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.find('pin("s_axis_tdata[17]") {')
end = text.find('\n    pin(', start + 1)
cut, count = re.subn(r"\n      timing\(\) \{.*?\n      \}", "", text[start:end], flags=re.S) if start >= 0 else ("", 0)
open(sys.argv[2], "w").write(text[:start] + cut + text[end:] if count else "")
PYTHON
expect_failure views_no_arcs "^check_views: s_axis_tdata\[17\] (setup|hold): unconstrained in the top" \
  python3 scripts/check_views.py --views "$views" --corner slow --liberty "$out/no_arcs.lib" --out "$out/views_no_arcs"

# a views folder without the LEF
copy=$(copy_views no_lef)
rm "$copy/$design.lef"
expect_failure views_no_lef "^check_views: the LEF view .* is missing or empty" \
  python3 scripts/check_views.py --views "$copy" --corner slow --out "$out/views_no_lef"

# the slow model read at the fast corner
expect_failure views_slow_at_fast "^check_views: .* (under|over) the block's" \
  python3 scripts/check_views.py --views "$views" --corner fast --liberty "$views/${design}_slow.lib" --out "$out/views_slow_at_fast"

# block figures with the 9 ps of common-path credit that no top gives, on s_axis_tready's setup
awk -F '\t' 'BEGIN { OFS = "\t" } $1 == "s_axis_tready" { $3 = $3 + 9 } { print }' \
  "$views/work/func_slow.ports" > "$out/credit.ports"
expect_failure views_figures_credit "^check_views: s_axis_tready setup: .* under the block's" \
  python3 scripts/check_views.py --views "$views" --corner slow --figures "$out/credit.ports" --out "$out/views_figures_credit"

# a shipped SDC without the delays of s_axis_tlast, in the integrator's check and in the SDC check
copy=$(copy_views no_tlast)
rm "$copy/${design}_func_slow.sdc"
grep -v -E "_delay .*\[get_ports \{s_axis_tlast\}\]" "$views/${design}_func_slow.sdc" > "$copy/${design}_func_slow.sdc"
expect_failure views_sdc_no_tlast "^check_views: s_axis_tlast: the shipped SDC gives None" \
  python3 scripts/check_views.py --views "$copy" --corner slow --out "$out/views_sdc_no_tlast"
expect_failure sdc_no_tlast "^check_sdc: .*: input s_axis_tlast has no input delay" \
  make -s check-sdc VIEWS_DIR="$views" CHECK_SDC="$copy/${design}_func_slow.sdc" CHECK_SDC_WORK="$out/sdc_no_tlast"

# a shipped SDC with a misspelt port
sed 's/{s_axis_tlast}/{s_axis_tlst}/' "$views/${design}_func_slow.sdc" > "$out/${design}_func_misspelt.sdc"
expect_failure sdc_misspelt_port "^check_sdc: .*port .s_axis_tlst. not found" \
  make -s check-sdc VIEWS_DIR="$views" CHECK_SDC="$out/${design}_func_misspelt.sdc" CHECK_SDC_WORK="$out/sdc_misspelt_port"

# the flow's own SDC, which reads other files and Tcl variables, shipped as it is
expect_failure sdc_flow_source "^check_sdc: constraints/func.sdc: line [0-9]+: a Tcl variable" \
  make -s check-sdc VIEWS_DIR="$views" CHECK_SDC=constraints/func.sdc CHECK_SDC_WORK="$out/sdc_flow_source"

# the LEF with one stream pin a track to the east
python3 - "$views/$design.lef" "$out/moved_pin.lef" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.find("PIN m_axis_tdata[5]\n")
match = re.compile(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;").search(text, start) if start >= 0 else None
if match:
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    moved = f"RECT  {x1 + 0.144:.3f} {y1:g} {x2 + 0.144:.3f} {y2:g} ;"
    text = text[:match.start()] + moved + text[match.end():]
open(sys.argv[2], "w").write(text if match else "")
PYTHON
expect_failure lef_moved_pin "^FAIL outline and pins: .*m_axis_tdata\[5\]" \
  python3 scripts/check_lef.py --lef "$out/moved_pin.lef" --def "$root/build/fennel_lfe/final/final.def" \
  --reference flow/outline.tsv

exit $wrong
