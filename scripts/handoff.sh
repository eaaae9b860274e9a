#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

run=${RUN:-unrecorded}
build=${HANDOFF_BUILD:-build}
read -r -a timer <<< "${HANDOFF_PNR:?HANDOFF_PNR is not set; run make handoff}"
read -r -a sta <<< "${HANDOFF_STA:?HANDOFF_STA is not set; run make handoff}"
read -r -a kit_lefs <<< "${HANDOFF_KIT_LEFS:?HANDOFF_KIT_LEFS is not set; run make handoff}"
read -r -a kit_libs <<< "${HANDOFF_KIT_LIBS:?HANDOFF_KIT_LIBS is not set; run make handoff}"
modes=(func shift mbist)

# TOP
# The base top and the two-port derivative share the partition. Each top's
# package is named after it, with its own flat timing.
top=${HANDOFF_TOP:-decorah_tmu}
case $top in
  decorah_tmu)    product="Decorah-TMU" ;    flat_name=flat_timing ;    default_out=build/handoff ;;
  decorah_tmu_2p) product="Decorah-TMU-2P" ; flat_name=flat_timing_2p ; default_out=build/handoff_2p ;;
  *) echo "handoff: HANDOFF_TOP is $top, not decorah_tmu or decorah_tmu_2p"; echo "HANDOFF FAIL"; exit 1 ;;
esac
out=${HANDOFF_OUT:-$default_out}
levels=(tmu_channel "$top")
declare -A sdc=([tmu_channel]=constraints/tmu_channel.sdc [$top]=constraints/decorah_tmu.sdc)

# GRADES
# One build of each level is signed off as the 133 MHz part and as the
# 166 MHz grade. Each grade has its own sign-off runs, constraints and flat
# timing; the layouts, netlists and parasitics are the same files.
grades=(133mhz 166mhz)
declare -A suffix=([133mhz]= [166mhz]=_166mhz)
declare -A period=([133mhz]=7.5 [166mhz]=6.0)

# RELEASE
# A release names itself; a hand-off between releases is a development build.
release=${HANDOFF_RELEASE:-development build}
declare -A flat=([133mhz]=$build/$flat_name [166mhz]=$build/${flat_name}_166mhz)

fail() {
  echo "handoff: $*"
  echo "HANDOFF FAIL"
  exit 1
}

commit=$(git rev-parse HEAD)
if git diff --quiet HEAD --; then
  tree="clean"
else
  tree="with uncommitted changes to tracked files"
fi
header="Hand-off run $run, release $release, commit $commit, tree $tree"

# The package is built beside the old one and takes its place only when every
# check has passed, so a failed run never leaves a half-written package.
stage=$out.partial
logs=$out.logs
rm -rf "$stage" "$logs"
mkdir -p "$stage" "$logs"
trap 'rm -rf "$stage"' EXIT

# VIEWS
# Each line is a source and its name in the package. Sign-off's parasitics
# are named by corner: the slow one is the max RC extraction and the fast one
# the min RC one.
views=()
for level in "${levels[@]}"; do
  signoff=$build/signoff/${level}_full
  views+=("$build/$level/final.gds $level.gds")
  views+=("$signoff/layout/final.def $level.def")
  views+=("$build/$level/views/$level.lef $level.lef")
  for corner in slow typ fast; do
    views+=("$build/$level/views/${level}_$corner.lib ${level}_$corner.lib")
  done
  views+=("$signoff/layout/final.v $level.v")
  views+=("$signoff/parasitics/slow_1p08V_125C.spef ${level}_slow.spef")
  views+=("$signoff/parasitics/fast_1p32V_m40C.spef ${level}_fast.spef")
  views+=("doc/images/$level.png $level.png")
  for grade in "${grades[@]}"; do
    views+=("$build/signoff/$level${suffix[$grade]}_full/report.json $level${suffix[$grade]}_signoff.json")
  done
done
views+=("doc/budgets.rst budgets.rst")
for grade in "${grades[@]}"; do
  for mode in "${modes[@]}"; do
    for corner in slow fast; do
      for report in setup hold; do
        views+=("${flat[$grade]}/$mode/$corner/$report.rpt flat_timing${suffix[$grade]}_${mode}_${corner}_$report.rpt")
      done
    done
  done
  views+=("${flat[$grade]}/summary.txt flat_timing${suffix[$grade]}_summary.txt")
done

# Inputs that are read but not handed over.
inputs=()
for level in "${levels[@]}"; do
  inputs+=("$build/$level/final.def" "$build/$level/pin_order.txt" "${sdc[$level]}")
  for grade in "${grades[@]}"; do
    signoff=$build/signoff/$level${suffix[$grade]}_full
    inputs+=("$signoff/report.json" "$signoff/layout/final.def" "$signoff/layout/final.odb" "$signoff/layout/final.v"
             "$signoff/parasitics/slow_1p08V_125C.spef" "$signoff/parasitics/fast_1p32V_m40C.spef")
    for mode in "${modes[@]}"; do
      inputs+=("$signoff/timing/$mode/slow_1p08V_125C/effective.sdc")
    done
  done
done
for grade in "${grades[@]}"; do
  for name in tmu_channel.v $top.v tmu_channel_slow.spef tmu_channel_fast.spef \
              ${top}_slow.spef ${top}_fast.spef; do
    inputs+=("${flat[$grade]}/inputs/$name")
  done
done

# MISSING VIEWS
# Every view and input is looked for before anything is written, so that one
# run names all that is missing.
missing=0
for view in "${views[@]}"; do
  set -- $view
  if [ ! -s "$1" ]; then
    echo "handoff: view $2 is missing or empty ($1)"
    missing=$((missing + 1))
  fi
done
for input in "${inputs[@]}"; do
  if [ ! -s "$input" ]; then
    echo "handoff: input $input is missing or empty"
    missing=$((missing + 1))
  fi
done
if [ $missing -gt 0 ]; then
  [ -s "${flat[133mhz]}/summary.txt" ] || echo "handoff: make flat-timing writes the flat timing reports"
  fail "$missing views or inputs are missing"
fi

# SIGN-OFF RECORD
# Sign-off records the checksum of every file it read. The layouts, the
# partition's views in the top and the constraints must still be those
# files, or the package would mix two runs.
changed=()
for level in "${levels[@]}"; do
  for grade in "${grades[@]}"; do
    tclsh scripts/handoff_signed.tcl "$build/signoff/$level${suffix[$grade]}_full/report.json" "$build" \
      || changed+=("$level${suffix[$grade]}")
  done
done
[ ${#changed[@]} -eq 0 ] || fail "inputs of ${changed[*]} changed after sign-off; repeat the sign-off or restore them"

# ONE BUILD
# Both grades' sign-off runs must have judged the same netlist and extracted
# the same parasitics, since one set is handed over for both. A SPEF's date
# line is the only line that may differ.
for level in "${levels[@]}"; do
  for file in layout/final.v parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef; do
    cmp -s <(grep -v '^\*DATE ' "$build/signoff/${level}_full/$file") \
           <(grep -v '^\*DATE ' "$build/signoff/${level}_166mhz_full/$file") \
      || fail "the two grades' sign-off runs of $level hold different $file"
  done
done

# FLAT TIMING INPUTS
# The flat timing keeps a copy of what it timed, which must be the netlists
# and parasitics handed over.
for grade in "${grades[@]}"; do
  for level in "${levels[@]}"; do
    signoff=$build/signoff/$level${suffix[$grade]}_full
    for pair in "layout/final.v $level.v" "parasitics/slow_1p08V_125C.spef ${level}_slow.spef" \
                "parasitics/fast_1p32V_m40C.spef ${level}_fast.spef"; do
      set -- $pair
      cmp -s "$signoff/$1" "${flat[$grade]}/inputs/$2" \
        || fail "the flat timing at ${period[$grade]} ns timed another $2 than $signoff/$1; run make flat-timing"
    done
  done
done

# PIN ORDER
for level in "${levels[@]}"; do
  lefs="${kit_lefs[*]}"
  [ "$level" = tmu_channel ] || lefs="$lefs $build/tmu_channel/views/tmu_channel.lef"
  log=$logs/${level}_pins.log
  HANDOFF_LEVEL=$level HANDOFF_LEFS="$lefs" HANDOFF_DEF=$build/$level/final.def \
    HANDOFF_PIN_ORDER=$build/$level/pin_order.txt HANDOFF_TABLE=$stage/${level}_pins.txt \
    HANDOFF_HEADER="$header" "${timer[@]}" scripts/handoff_pins.tcl > "$log" 2>&1 || true
  grep '^HANDOFF PINS' "$log" || tail -5 "$log"
  grep -q "^HANDOFF PINS $level: PASS" "$log" \
    || fail "the pin order of $level does not agree with its final DEF"
done

# SDC
# One session of sign-off's timer per level and mode reads what sign-off's
# own slow-corner session read, sources the project's constraints and writes
# them out. A second, fresh session reads the written file alone and must
# find the same clocks and worst slacks, sign-off's figures for them and the
# constraints that sign-off kept. Sign-off reads a level's own Liberty second,
# after the standard cells.
corner=slow_1p08V_125C
for level in "${levels[@]}"; do
  libs="${kit_libs[*]}"
  if [ "$level" != tmu_channel ]; then
    libs="${kit_libs[0]} $build/tmu_channel/views/tmu_channel_slow.lib ${kit_libs[*]:1}"
  fi
  for grade in "${grades[@]}"; do
    signoff=$build/signoff/$level${suffix[$grade]}_full
    name=$level${suffix[$grade]}
    for mode in "${modes[@]}"; do
      for step in write check; do
        log=$logs/${name}_${mode}_$step.log
        SIGNOFF_CLK_NS=${period[$grade]} HANDOFF_STEP=$step HANDOFF_LEVEL=$level HANDOFF_MODE=$mode \
          HANDOFF_CORNER=$corner HANDOFF_LIBS="$libs" \
          HANDOFF_DB=$signoff/layout/final.odb HANDOFF_SPEF=$signoff/parasitics/$corner.spef \
          HANDOFF_SDC=${sdc[$level]} HANDOFF_WRITTEN=$stage/${name}_$mode.sdc \
          HANDOFF_RECORD=$logs/${name}_$mode.record HANDOFF_HEADER="$header, clk ${period[$grade]} ns" \
          HANDOFF_REPORT=$signoff/report.json HANDOFF_SIGNED_SDC=$signoff/timing/$mode/$corner/effective.sdc \
          "${sta[@]}" scripts/handoff_sdc.tcl > "$log" 2>&1 || true
        if [ $step = check ]; then
          grep '^HANDOFF SDC' "$log" || tail -5 "$log"
        fi
        grep -qE "^HANDOFF SDC $level $mode: (WRITTEN|PASS)" "$log" || {
          [ $step = write ] && { grep '^HANDOFF SDC' "$log" || tail -5 "$log"; }
          fail "the SDC of $level at ${period[$grade]} ns in $mode failed at its $step step"
        }
      done
    done
  done
done

# COPY
for view in "${views[@]}"; do
  set -- $view
  cp "$1" "$stage/$2"
done

# MANIFEST
verdicts=""
for level in "${levels[@]}"; do
  for grade in "${grades[@]}"; do
    report=$build/signoff/$level${suffix[$grade]}_full/report.json
    verdict=$(tclsh scripts/handoff_signed.tcl -verdict "$report")
    verdicts="$verdicts${verdicts:+, }$(tclsh scripts/handoff_signed.tcl -name "$report") $verdict"
  done
done
manifest=$stage/MANIFEST.txt
{
  echo "$product hand-off"
  echo
  echo "run       $run"
  echo "release   $release"
  echo "top       $top (build/$top, sign-off build/signoff/${top}_full and build/signoff/${top}_166mhz_full)"
  echo "commit    $commit"
  echo "tree      $tree"
  echo "written   $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo "sign-off  $verdicts"
  echo
  printf '%-44s %10s  %-64s  %s\n' file bytes sha256 source
  for view in "${views[@]}"; do
    set -- $view
    printf '%-44s %10s  %-64s  %s\n' "$2" "$(stat -c %s "$stage/$2")" "$(sha256sum < "$stage/$2" | cut -d' ' -f1)" "$1"
  done
  for level in "${levels[@]}"; do
    for name in "${level}_pins.txt" "${level}_func.sdc" "${level}_shift.sdc" "${level}_mbist.sdc" \
                "${level}_166mhz_func.sdc" "${level}_166mhz_shift.sdc" "${level}_166mhz_mbist.sdc"; do
      case $name in
        *_pins.txt)    origin="scripts/handoff_pins.tcl from $build/$level/final.def" ;;
        *_166mhz_*)    origin="scripts/handoff_sdc.tcl from ${sdc[$level]}, clk 6.0 ns" ;;
        *)             origin="scripts/handoff_sdc.tcl from ${sdc[$level]}, clk 7.5 ns" ;;
      esac
      printf '%-44s %10s  %-64s  %s\n' "$name" "$(stat -c %s "$stage/$name")" "$(sha256sum < "$stage/$name" | cut -d' ' -f1)" "$origin"
    done
  done
} > "$manifest"

rm -rf "$out"
mv "$stage" "$out"
trap - EXIT
echo "handoff: $(find "$out" -maxdepth 1 -type f | wc -l) files in $out, run $run"
echo "HANDOFF PASS"
