#!/bin/bash
set -u -o pipefail
cd "$(dirname "$0")/.."

make_command=${CHECK_MAKE:-make --no-print-directory -f Makefile -f scripts/checks.mk}
threads=${NUM_CORES:-4}
work=build/checks/cases
# CHECK_TEST_LEVELS limits the run to the cases of the levels it names (make
# signoff the base's, make signoff-2p the derivative's); CI runs all three.
all_levels="tmu_channel decorah_tmu decorah_tmu_2p"
levels=${CHECK_TEST_LEVELS:-$all_levels}
for level in $levels; do
  case " $all_levels " in *" $level "*) ;; *) echo "unknown level in CHECK_TEST_LEVELS: $level"; exit 1 ;; esac
done
rm -rf "$work"
mkdir -p "$work"

# GOOD INPUTS
# Copied first, so that a rebuild during the run changes nothing here.
declare -A built
for level in $all_levels; do
  mkdir -p "$work/$level"
  built[$level]=1
  for file in floorplan.def globalplace.def placed.def pin_order.txt scan_chains.txt; do
    if [ -f "build/$level/$file" ]; then
      cp "build/$level/$file" "$work/$level/$file"
    else
      built[$level]=0
    fi
  done
done

passed=0
failed=0

# CASES
# Level, case, the one check that must fail or "pass", and what makes the
# input: a generator case on the placed DEF (def:CASE), on the floorplan DEF
# (floorplan:CASE), on the pin order file (pins:CASE) or on the partition's
# DEF for the top (partition:CASE), or make settings (set:NAME=VALUE ...).
# Global placement is checked as CI sees it, without cells in the halos.
cases=(
  "tmu_channel good          pass"
  "tmu_channel good_global   pass        set:CHECK_STAGE=globalplace CHECK_DEF=$work/tmu_channel/globalplace.def"
  "tmu_channel utilization   utilization floorplan:utilization"
  "tmu_channel halo_cell     keep-outs   def:halo_cell CASE_MACRO=u_table.u_ram.u_macro"
  "tmu_channel halo_blockage keep-outs   def:halo_blockage"
  "tmu_channel pin_side      pins        def:pin_side"
  "tmu_channel pin_order     pins        def:pin_order"
  "tmu_channel pin_file      pins        pins:pin_file"
  "tmu_channel pin_file_line pins        pins:pin_file_line"
  "tmu_channel no_floorplan  utilization set:CHECK_FLOORPLAN_DEF=$work/none/floorplan.def"
  "tmu_channel table_orient  macros      def:table_orient"
  "tmu_channel fall_west     macros      def:fall_west"
  "tmu_channel chain_short   chains      def:chain_short"
  "tmu_channel lockup_bypass chains      def:lockup_bypass"
  "tmu_channel chain_setting chains      set:SCAN_CHAIN_COUNT=5"
  "tmu_channel layer_setting layers      set:MAX_ROUTING_LAYER=TopMetal1"
  "tmu_channel supply_layer  layers      def:supply_layer"
  "tmu_channel truncated     inputs      def:truncated"
  "tmu_channel not_built     built       set:CHECK_DEF=$work/none/placed.def"
  "decorah_tmu good          pass"
  "decorah_tmu good_pair     pass        set:CHECK_PARTITION_DEF=$work/tmu_channel/placed.def"
  "decorah_tmu halo_cell     keep-outs   def:halo_cell CASE_MACRO=u_buffer.u_ram_low.u_macro"
  "decorah_tmu pin_shift     pins-under  def:pin_shift"
  "decorah_tmu partition_pin pins-under  partition:partition_pin"
  "decorah_tmu sram_turn     macros      def:sram_turn"
  "decorah_tmu channel_wide  channels    def:channel_wide"
  "decorah_tmu lockup_bypass chains      def:lockup_bypass"
  "decorah_tmu supply_layer  layers      def:supply_layer"
  "decorah_tmu_2p good       pass"
  "decorah_tmu_2p lane_turn  macros      def:lane_turn"
)

for entry in "${cases[@]}"; do
  read -r level name expected recipe extra <<< "$entry"
  recipe=${recipe:-}
  extra=${extra:-}
  good="$work/$level"
  label=$(printf "%-12s %-14s" "$level" "$name")
  want=$([ "$expected" = pass ] && echo "passes" || echo "fails $expected")

  case " $levels " in *" $level "*) ;; *) continue ;; esac
  if [ "${built[$level]}" != 1 ]; then
    echo "MISS $label $want: $level is not built"
    failed=$((failed + 1))
    continue
  fi

  # The top is judged on its own abstract, and against the partition's DEF
  # only in the good_pair and partition_pin cases, so that a partition
  # rebuilt since the top's views were written fails one case alone.
  inputs=(CHECK_DEF="$good/placed.def" CHECK_FLOORPLAN_DEF="$good/floorplan.def"
          CHECK_PIN_ORDER="$good/pin_order.txt" CHECK_PARTITION_DEF=none)
  settings=()
  kind=${recipe%%:*}
  case_name=${recipe#*:}
  case $kind in
    def|floorplan|pins|partition)
      case $kind in
        def)       source_file="$good/placed.def";                      output="$work/$name.$level.def" ;;
        floorplan) source_file="$good/floorplan.def";                   output="$work/$name.$level.def" ;;
        pins)      source_file="$good/pin_order.txt";                   output="$work/$name.$level.txt" ;;
        partition) source_file="$work/tmu_channel/placed.def";          output="$work/$name.$level.def" ;;
      esac
      generator_level=$([ "$kind" = partition ] && echo tmu_channel || echo "$level")
      pin_order=$([ "$kind" = def ] && echo "$good/pin_order.txt" || echo "")
      if ! $make_command check-case LEVEL="$generator_level" NUM_CORES="$threads" CASE="$case_name" \
           CASE_IN="$source_file" CASE_OUT="$output" CASE_CHAINS="$good/scan_chains.txt" \
           CASE_PIN_ORDER="$pin_order" $extra \
           > "$work/$name.$level.make" 2>&1; then
        echo "MISS $label $want: its input could not be made (see $work/$name.$level.make)"
        failed=$((failed + 1))
        continue
      fi
      case $kind in
        def)       inputs[0]=CHECK_DEF="$output"
                   [ -f "$output.pins" ] && inputs[2]=CHECK_PIN_ORDER="$output.pins" ;;
        floorplan) inputs[1]=CHECK_FLOORPLAN_DEF="$output" ;;
        pins)      inputs[2]=CHECK_PIN_ORDER="$output" ;;
        partition) inputs[3]=CHECK_PARTITION_DEF="$output" ;;
      esac
      ;;
    set)
      settings=("$case_name" $extra)
      ;;
  esac

  log="$work/$name.$level.log"
  $make_command check-floorplan LEVEL="$level" NUM_CORES="$threads" CHECK_LOG="$log" \
    "${inputs[@]}" "${settings[@]}" > "$work/$name.$level.out" 2>&1
  status=$?
  failing=$(grep -oE "^FAIL [a-z-]+" "$log" 2>/dev/null | cut -d' ' -f2 | tr '\n' ' ' | sed 's/ $//')
  verdict=$(grep -E "^FLOORPLAN CHECKS $level: (PASS|FAIL)" "$log" 2>/dev/null)

  if [ -z "$verdict" ]; then
    outcome="gave no verdict"
    right=0
  elif [ "$expected" = pass ]; then
    outcome=$([ -z "$failing" ] && echo "passed" || echo "failed $failing")
    right=$([ $status -eq 0 ] && [ -z "$failing" ] && echo 1 || echo 0)
  else
    outcome=$([ -z "$failing" ] && echo "passed" || echo "failed $failing")
    right=$([ $status -ne 0 ] && [ "$failing" = "$expected" ] && echo 1 || echo 0)
  fi
  if [ "$right" = 1 ]; then
    echo "ok   $label $want: $outcome"
    passed=$((passed + 1))
  else
    echo "MISS $label $want: $outcome (see $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed (cases of $levels)"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
