#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# The base top's package unless HANDOFF_TOP names the derivative.
top=${HANDOFF_TOP:-decorah_tmu}
case $top in
  decorah_tmu)    flat_name=flat_timing ;    work=build/handoff_cases ;;
  decorah_tmu_2p) flat_name=flat_timing_2p ; work=build/handoff_cases_2p ;;
  *) echo "HANDOFF_TOP is $top, not decorah_tmu or decorah_tmu_2p"; exit 1 ;;
esac
export HANDOFF_TOP=$top
rm -rf "$work"
mkdir -p "$work"
passed=0
missed=0

: "${HANDOFF_PNR:?HANDOFF_PNR is not set; run make test-handoff}"
: "${HANDOFF_STA:?HANDOFF_STA is not set; run make test-handoff}"
read -r -a layout_tool <<< "$HANDOFF_PNR"
read -r -a sta <<< "$HANDOFF_STA"

# CASE TREES
# A case's build folder links to the real one. open_path turns the folders on
# the way to one path into real folders of links, so that a single file can be
# broken without touching the real build.
new_case() {
  local name=$1
  mkdir -p "$work/$name/build"
  for entry in tmu_channel $top signoff $flat_name ${flat_name}_166mhz; do
    ln -s "$PWD/build/$entry" "$work/$name/build/$entry"
  done
}

open_path() {
  local case=$1 path=$2 folder=$work/$1/build part
  for part in $(dirname "$path" | tr / ' '); do
    [ "$part" = . ] && continue
    folder=$folder/$part
    if [ -L "$folder" ]; then
      local target
      target=$(readlink -f "$folder")
      rm "$folder"
      mkdir "$folder"
      for entry in "$target"/* "$target"/.[!.]*; do
        [ -e "$entry" ] && ln -s "$entry" "$folder/"
      done
    fi
  done
  rm -f "$work/$case/build/$path"
}

# A private copy of a file in the case, to be broken in place.
own_copy() {
  local case=$1 path=$2
  open_path "$case" "$path"
  cp "build/$path" "$work/$case/build/$path"
}

# The real layouts may be newer than their sign-off run. Each case records
# the checksums of its own files in its copy of the sign-off reports, so that
# only the fault a case puts in can stop the hand-off.
record_inputs() {
  local case=$1 level
  for level in tmu_channel $top tmu_channel_166mhz ${top}_166mhz; do
    own_copy "$case" "signoff/${level}_full/report.json"
    python3 - "$work/$case/build" "$work/$case/build/signoff/${level}_full/report.json" <<'EOF'
import hashlib, json, sys
build, path = sys.argv[1:]
report = json.load(open(path))
for name in report["inputs"]:
    if name.startswith("build/"):
        with open(build + name[len("build"):], "rb") as data:
            report["inputs"][name] = hashlib.sha256(data.read()).hexdigest()
json.dump(report, open(path, "w"))
EOF
  done
}

expect() {
  local name=$1 want=$2 pattern=$3
  local log=$work/$name.log
  HANDOFF_BUILD=$work/$name/build HANDOFF_OUT=$work/$name/handoff RUN=case_$name \
    scripts/handoff.sh > "$log" 2>&1
  status=$?
  judge "$name" $status "$want" "$pattern" "$log"
}

judge() {
  local name=$1 status=$2 want=$3 pattern=$4 log=$5 got
  if [ "$status" -eq 0 ]; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ] && grep -qE -- "$pattern" "$log"; then
    echo "ok   $name: $got, $(grep -m1 -E -- "$pattern" "$log")"
    passed=$((passed + 1))
  else
    echo "MISS $name: $got, expected $want with '$pattern' (see $log)"
    tail -3 "$log" | sed 's/^/     /'
    missed=$((missed + 1))
  fi
}

# GOOD TREE
# The whole hand-off must pass on the good tree, or the faults below prove
# nothing.
new_case good
record_inputs good
expect good pass '^HANDOFF PASS$'

# MISSING VIEWS
new_case missing_view
record_inputs missing_view
open_path missing_view tmu_channel/views/tmu_channel_typ.lib
open_path missing_view signoff/${top}_full/parasitics/fast_1p32V_m40C.spef
: > "$work/missing_view/build/signoff/${top}_full/parasitics/fast_1p32V_m40C.spef"
expect missing_view fail 'view tmu_channel_typ.lib is missing'
judge missing_view_empty $status fail "view ${top}_fast.spef is missing or empty" "$work/missing_view.log"

# LAYOUT NEWER THAN ITS SIGN-OFF RUN
new_case changed_gds
record_inputs changed_gds
own_copy changed_gds tmu_channel/final.gds
printf '\0\0\0\0' >> "$work/changed_gds/build/tmu_channel/final.gds"
expect changed_gds fail 'tmu_channel/final.gds is not the file that sign-off read'

# FLAT TIMING OF OTHER PARASITICS
new_case stale_flat
record_inputs stale_flat
own_copy stale_flat $flat_name/inputs/${top}_slow.spef
sed -i '3s/.*/*DATE "earlier"/' "$work/stale_flat/build/$flat_name/inputs/${top}_slow.spef"
expect stale_flat fail "the flat timing at 7.5 ns timed another ${top}_slow.spef"

# GRADES FROM TWO BUILDS
new_case two_builds
record_inputs two_builds
own_copy two_builds signoff/tmu_channel_166mhz_full/layout/final.v
echo "// another build" >> "$work/two_builds/build/signoff/tmu_channel_166mhz_full/layout/final.v"
expect two_builds fail "the two grades' sign-off runs of tmu_channel hold different layout/final.v"

# PIN ORDER
# Two neighbours on the south edge trade places in the file only.
new_case pin_swap
record_inputs pin_swap
own_copy pin_swap tmu_channel/pin_order.txt
sed -i 's/^south 0 sample\[127\] /south 0 SWAP /; s/^south 1 sample\[126\] /south 1 sample[127] /; s/^south 0 SWAP /south 0 sample[126] /' \
  "$work/pin_swap/build/tmu_channel/pin_order.txt"
expect pin_swap fail 'sample\[127\] is at [0-9.]+ on south Metal2 in pin_order.txt, at [0-9.]+ on south'

# A pin that the file leaves out, and a line that is not understood.
new_case pin_missing
record_inputs pin_missing
own_copy pin_missing $top/pin_order.txt
sed -i '/ ring_clk /d; 2s/ Metal2$/ Metal2 extra/' "$work/pin_missing/build/$top/pin_order.txt"
expect pin_missing fail 'final.def has pin ring_clk, which pin_order.txt leaves out'
judge pin_unparsed $status fail 'pin_order.txt line 2 is not understood' "$work/pin_missing.log"

# SDC
# The written SDC of the good case is checked again in fresh sessions after
# each fault is put into a copy: a helper sourced, a path of this machine, a
# program named, a clock changed and the reference registers dropped from the
# port delays. Then the good SDC is held against broken copies of sign-off's
# record, and a session of the layout tool must refuse to write it at all.
level=tmu_channel
mode=func
corner=slow_1p08V_125C
signoff=build/signoff/${level}_full
good_sdc=$work/good/handoff/${level}_$mode.sdc
sdc_check() {
  local name=$1 want=$2 pattern=$3
  local step=${case_step:-check} written=${case_written:-$work/sdc/$name.sdc}
  local report=${case_report:-$signoff/report.json}
  local signed=${case_signed:-$signoff/timing/$mode/$corner/effective.sdc}
  local -a timer=("${sta[@]}")
  [ -n "${case_layout_tool:-}" ] && timer=("${layout_tool[@]}")
  HANDOFF_STEP=$step HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
    HANDOFF_LIBS="$HANDOFF_KIT_LIBS" HANDOFF_DB=$signoff/layout/final.odb \
    HANDOFF_SPEF=$signoff/parasitics/$corner.spef HANDOFF_SDC=constraints/$level.sdc \
    HANDOFF_WRITTEN=$written HANDOFF_RECORD=$work/good/handoff.logs/${level}_$mode.record \
    HANDOFF_REPORT=$report HANDOFF_SIGNED_SDC=$signed \
    HANDOFF_HEADER=case "${timer[@]}" scripts/handoff_sdc.tcl > "$work/sdc_$name.log" 2>&1
  judge "sdc_$name" $? "$want" "$pattern" "$work/sdc_$name.log"
}

if [ -s "$good_sdc" ]; then
  mkdir -p "$work/sdc"
  cp "$good_sdc" "$work/sdc/unchanged.sdc"
  sdc_check unchanged pass "^HANDOFF SDC $level $mode: PASS"

  { echo "source /opt/signoff/sdc.tcl"; cat "$good_sdc"; } > "$work/sdc/sourced.sdc"
  sdc_check sourced fail 'line 1 runs source'

  sed 's|^current_design .*|&\nset_load 0.01 [get_ports {/work/main/build/x}]|' "$good_sdc" > "$work/sdc/path.sdc"
  sdc_check path fail 'names the path /work'

  sed 's|^current_design .*|# generated-by: timer 1.0\n&|' "$good_sdc" > "$work/sdc/program.sdc"
  sdc_check program fail 'names the program that wrote it'

  sed 's/-name clk -period 7.500000/-name clk -period 8.000000/' "$good_sdc" > "$work/sdc/period.sdc"
  sdc_check period fail 'gives other clocks or another worst slack'

  sed -E '/^set_output_delay/s/ -reference_pin \[get_pins \{[^}]*\}\]//' "$good_sdc" > "$work/sdc/reference.sdc"
  sdc_check reference fail 'gives other clocks or another worst slack'

  # SIGN-OFF'S RECORD
  # The layout tool's reference register in place of sign-off's, one load
  # changed, and a slack figure that is not the good SDC's or is missing.
  signed=$signoff/timing/$mode/$corner/effective.sdc
  cp "$good_sdc" "$work/sdc/good.sdc"
  python3 - "$signed" "$work/sdc/signed_reference.sdc" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
first = re.search(r"-clock \[get_clocks \{clk\}\].*?-reference_pin \[get_pins \{([^}]*)\}\]", text).group(1)
open(sys.argv[2], "w").write(text.replace("{" + first + "}", "{u_regs.first_fail[5]$_DFF_PP1_/CLK}"))
EOF
  case_written=$work/sdc/good.sdc case_signed=$work/sdc/signed_reference.sdc \
    sdc_check signed_reference fail 'reference clk sign-off: u_regs\.first_fail\[5\].*DIFFERS'

  sed 's/^set_load -pin_load 40\.000000 \[get_ports {rec_valid}\]/set_load -pin_load 41.000000 [get_ports {rec_valid}]/' \
    "$signed" > "$work/sdc/signed_load.sdc"
  case_written=$work/sdc/good.sdc case_signed=$work/sdc/signed_load.sdc \
    sdc_check signed_load fail '1 of [0-9]+ commands differ from signed_load\.sdc'

  python3 - "$signoff/report.json" "$work/sdc/report_slack.json" "$work/sdc/report_missing.json" <<'EOF'
import json, sys
source, slack, missing = sys.argv[1:]
report = json.load(open(source))
items = report["checks"]["slack"]["items"]
for item in items:
    if item["name"] == "output_setup/func/slow_1p08V_125C":
        item["text"] = "1.7229 ns" + item["text"][item["text"].index(" ns") + 3:]
json.dump(report, open(slack, "w"))
report["checks"]["slack"]["items"] = [item for item in items if item["name"] != "output_hold/func/slow_1p08V_125C"]
json.dump(report, open(missing, "w"))
EOF
  case_written=$work/sdc/good.sdc case_report=$work/sdc/report_slack.json \
    sdc_check signed_slack fail 'output setup +written +[0-9.]+ +sign-off +1\.7229 .*DIFFERS'
  case_written=$work/sdc/good.sdc case_report=$work/sdc/report_missing.json \
    sdc_check signed_missing fail 'gives no output_hold/func/slow_1p08V_125C'

  # A layout tool's session
  case_step=write case_layout_tool=1 sdc_check layout_tool fail "lacks OpenSTA's set_input_delay_cmd"
else
  echo "MISS sdc: the good case wrote no $level $mode SDC to break"
  missed=$((missed + 1))
fi

echo "HANDOFF CASES $top: $passed passed, $missed failed"
[ $missed -eq 0 ]
