#!/bin/bash
set -uo pipefail

usage() {
  echo "usage: eqcheck.sh --design JSON --netlist FILE --work DIR --lib FILE [--lib FILE].."
  echo "         [--macro-lib PATTERN] [--remove-port NAME].. [--hold NAME=VALUE].. [--threads N] [--wall S]"
  echo "  PATTERN names a macro's Liberty file with % for the macro. A macro of the design"
  echo "  description without one is boxed from its own RTL (a partition at the top)."
  exit 6
}

fail() {
  echo "eqcheck step: $*"
  exit 6
}

# ARGUMENTS
design= netlist= work= macro_lib= threads=4 wall=600
libs=() remove_ports=() holds=()
while (( $# )); do
  case $1 in
    --design)      design=$2 ;;
    --netlist)     netlist=$2 ;;
    --work)        work=$2 ;;
    --lib)         libs+=("$2") ;;
    --macro-lib)   macro_lib=$2 ;;
    --remove-port) remove_ports+=("$2") ;;
    --hold)        holds+=("$2") ;;
    --threads)     threads=$2 ;;
    --wall)        wall=$2 ;;
    *)             usage ;;
  esac
  (( $# >= 2 )) || usage
  shift 2
done
[[ -n $design && -n $netlist && -n $work && ${#libs[@]} -gt 0 ]] || usage

tools_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
project=$(cd "$tools_dir/.." && pwd)
synth=${SYNTH:-/usr/local/bin/gatesyn}
equiv=${EQUIV:-/usr/local/bin/eqcheck}

# INPUTS
for tool in "$synth" "$equiv" python3; do
  command -v "$tool" > /dev/null || fail "tool $tool is missing"
done
[[ -f $design ]] || fail "design description $design is missing"
[[ -s $netlist ]] || fail "netlist $netlist is missing or empty"
for lib in "${libs[@]}"; do
  [[ -f $lib ]] || fail "library $lib is missing"
done

read_design() {
  python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"])
print(" ".join(design["files"]))
print(" ".join(clock["port"] for clock in design["clocks"]))
print(" ".join(design.get("macros", [])))
EOF
}
{ read -r top; read -ra sources; read -ra clocks; read -ra macros; } < <(read_design)
[[ -n ${top:-} ]] || fail "design description $design is unreadable"
(( ${#sources[@]} )) || fail "no RTL files in $design"
(( ${#clocks[@]} )) || fail "no clocks in $design"
for source in "${sources[@]}"; do
  [[ -f $project/$source ]] || fail "RTL file $source is missing"
done

# Macros with a Liberty file are library cells, the others boxes from RTL.
boxes=()
for macro in "${macros[@]}"; do
  boxes+=(--blackbox "$macro")
  if [[ -n $macro_lib && -f ${macro_lib//%/$macro} ]]; then
    libs+=("${macro_lib//%/$macro}")
  elif ! grep -qE "^\s*module\s+$macro\b" "${sources[@]/#/$project/}"; then
    fail "macro $macro has neither a Liberty file nor RTL"
  fi
done

# WORK FOLDER
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

# REFERENCE
start=$(date +%s%N)
ref_args=(--top "$top" --threads "$threads" --findings "$work/in/ref.findings" -o "$work/in/ref.v")
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for port in "${remove_ports[@]}"; do
  ref_args+=(--remove-port "$port")
done
(cd "$project" && "$synth" ref "${ref_args[@]}" "${boxes[@]}" "${sources[@]}") > "$work/ref.log" 2>&1 \
  || { tail -5 "$work/ref.log"; fail "reference not written"; }
[[ -s $work/in/ref.v && -f $work/in/ref.v.boxes ]] || fail "reference not written"
ref_time=$(( ($(date +%s%N) - start) / 1000000 ))
printf "reference: %s written in %d ms, findings:" "$top" "$ref_time"
awk '{ count[$1]++ } END { for (kind in count) printf " %s %d", kind, count[kind]; print "" }' "$work/in/ref.findings"

# NETLIST
# The reference leaves out the ports given, so the netlist's copy does too.
# Their drivers stay behind as unread logic.
python3 - "$netlist" "$work/in/net.v" "$top" "${remove_ports[@]}" <<'EOF' || fail "netlist copy not written"
import re, sys
source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
header = re.search(r"^\s*module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.MULTILINE | re.DOTALL)
if not header:
    sys.exit(f"module {top} not found")
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"port {port} not found")
    names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                          r"\1wire\2%s;" % port, text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"output {port} not declared")
open(target, "w").write(text)
EOF

# JOB
quote() {
  local list= item
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "$list"
}

constants=$(IFS=,; echo "${holds[*]}" | sed -e 's/=/: /g' -e 's/,/, /g')
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$(quote "${libs[@]}")|" -e "s|@CLOCKS@|$(quote "${clocks[@]}")|" \
    -e "s|@CONSTANTS@|$constants|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$tools_dir/eqcheck.job" > "$work/job.yaml" || fail "job not written"

# CHECK
# The exit is the checker's own, so only 0 passes. A missing input or a failed
# step before the check gives 6, and an answer that cannot be read 7.
start=$(date +%s%N)
(cd "$work" && "$equiv" --config job.yaml) > "$work/run.log" 2>&1
status=$?
check_time=$(( ($(date +%s%N) - start) / 1000000 ))
verdict=$(grep -m1 -oE "Verdict: .*" "$work/run.log")
if [[ -z $verdict ]]; then
  tail -5 "$work/run.log"
  echo "eqcheck step: no verdict (exit $status) after $check_time ms"
  exit 7
fi
echo "$verdict"
printf "check: %s exit %d in %d ms, log %s\n" "$top" "$status" "$check_time" "$work/eqcheck.log"
if [[ $verdict != *"(exit $status)"* ]] || { (( status == 0 )) && [[ $verdict != "Verdict: EQUIVALENT (exit 0)"* ]]; }; then
  echo "eqcheck step: the verdict does not match exit $status"
  exit 7
fi
if (( status == 0 )); then
  compared=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["counted"]["outputs_compared"])' \
               "$work/report.json" 2> /dev/null)
  (( ${compared:-0} > 0 )) || { echo "eqcheck step: a pass with no output compared"; exit 7; }
fi
exit $status
