#!/bin/bash
set -uo pipefail

usage() {
  echo "usage: base_equiv.sh --level NAME --commit REV --work DIR --lib FILE [--lib FILE].."
  echo "         [--macro-lib PATTERN] [--change FILE OLD NEW] [--threads N] [--wall S]"
  echo "  The level's RTL at REV is synthesized and proved against the work tree's RTL."
  echo "  --change replaces OLD by NEW, exactly once, in the copy of FILE taken from REV."
  exit 6
}

fail() {
  echo "base equivalence step: $*"
  exit 6
}

# ARGUMENTS
level= commit= work= macro_lib= threads=4 wall=600
change_file= change_old= change_new=
libs=()
while (( $# )); do
  case $1 in
    --level)     level=$2 ;;
    --commit)    commit=$2 ;;
    --work)      work=$2 ;;
    --lib)       libs+=("$2") ;;
    --macro-lib) macro_lib=$2 ;;
    --threads)   threads=$2 ;;
    --wall)      wall=$2 ;;
    --change)
      (( $# >= 4 )) || usage
      change_file=$2 change_old=$3 change_new=$4
      shift 2
      ;;
    *)           usage ;;
  esac
  (( $# >= 2 )) || usage
  shift 2
done
[[ -n $level && -n $commit && -n $work && ${#libs[@]} -gt 0 ]] || usage

tools_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
project=$(cd "$tools_dir/.." && pwd)
synth=${SYNTH:-/usr/local/bin/gatesyn}

for tool in "$synth" git python3; do
  command -v "$tool" > /dev/null || fail "tool $tool is missing"
done
[[ -f $project/designs/$level.json ]] || fail "design description designs/$level.json is missing"

# RELEASE SOURCES
# The files come from the design description of the same revision.
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
release=$work/release
rm -rf "$release" "$work/release.v" "$work/synth.log"
mkdir -p "$release/designs"
git -C "$project" show "$commit:designs/$level.json" > "$release/designs/$level.json" 2> /dev/null \
  || fail "designs/$level.json is not in $commit"

read_design() {
  python3 - "$release/designs/$level.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"])
print(" ".join(design["files"]))
print(" ".join(design.get("macros", [])))
EOF
}
{ read -r top; read -ra sources; read -ra macros; } < <(read_design)
[[ $top == "$level" ]] || fail "the top of designs/$level.json in $commit is ${top:-unreadable}"
(( ${#sources[@]} )) || fail "no RTL files in designs/$level.json of $commit"

for source in "${sources[@]}"; do
  mkdir -p "$release/$(dirname "$source")"
  git -C "$project" show "$commit:$source" > "$release/$source" 2> /dev/null || fail "$source is not in $commit"
done
printf "release: %s at %s, %d files\n" "$level" "$(git -C "$project" rev-parse --short "$commit")" "${#sources[@]}"

# DELIBERATE CHANGE
if [[ -n $change_file ]]; then
  python3 - "$release/$change_file" "$change_old" "$change_new" <<'EOF' || fail "change not made"
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{old!r} occurs {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
EOF
  echo "changed: $change_file, '$change_old' to '$change_new'"
fi

# SYNTHESIS
# Macros with a Liberty file are cells; the others (the partition at the top)
# stay boxes, as in the reference.
synth_args=(--top "$top" --threads "$threads" --same-polarity -I "$release/rtl" -o "$work/release.v")
for lib in "${libs[@]}"; do
  synth_args+=(--lib "$lib")
done
for macro in "${macros[@]}"; do
  if [[ -n $macro_lib && -f ${macro_lib//%/$macro} ]]; then
    synth_args+=(--lib "${macro_lib//%/$macro}")
  else
    synth_args+=(--blackbox "$macro")
  fi
done
start=$(date +%s%N)
(cd "$release" && "$synth" "${synth_args[@]}" "${sources[@]}") > "$work/synth.log" 2>&1 \
  || { tail -5 "$work/synth.log"; fail "release netlist not written"; }
[[ -s $work/release.v ]] || fail "release netlist not written"
printf "synthesis: %s in %d ms\n" "$top" $(( ($(date +%s%N) - start) / 1000000 ))

# CHECK
# The reference is the work tree's RTL, so only exit 0 passes.
check_args=(--design "$project/designs/$level.json" --netlist "$work/release.v" --work "$work/eqcheck"
            --macro-lib "$macro_lib" --threads "$threads" --wall "$wall")
for lib in "${libs[@]}"; do
  check_args+=(--lib "$lib")
done
"$tools_dir/eqcheck.sh" "${check_args[@]}"
