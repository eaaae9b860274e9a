#!/bin/bash
set -u -o pipefail

simulator=${SIMULATOR:-poppy}
files=""
top=""
log=""
seed=1
threads=4
options=()

while [ $# -gt 0 ]; do
  case $1 in
    --files)   files=$2; shift 2 ;;
    --top)     top=$2; shift 2 ;;
    --log)     log=$2; shift 2 ;;
    --seed)    seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --define)  options+=("+define+$2"); shift 2 ;;
    --plusarg) options+=("$2"); shift 2 ;;
    # The kit's cell models run without their specify blocks, from X.
    --gates)   options+=(-nospecify); shift ;;
    *) echo "poppy_sim.sh: unknown argument $1"; exit 2 ;;
  esac
done

if [ -z "$files" ] || [ -z "$top" ] || [ -z "$log" ]; then
  echo "usage: poppy_sim.sh --files LIST.f --top MODULE --log FILE [--seed N] [--threads N] [--gates] [--define NAME] [--plusarg +NAME=VALUE]"
  exit 2
fi
if ! command -v "$simulator" > /dev/null; then
  echo "poppy_sim.sh: simulator $simulator not found"
  exit 2
fi
if [ ! -f "$files" ]; then
  echo "poppy_sim.sh: file list $files not found"
  exit 2
fi

# RUN
# Four states throughout. An $error or a failed assertion ends with exit 1.
"$simulator" sim -f "$files" --top "$top" --seed "$seed" --threads "$threads" --build-threads "$threads" \
  "${options[@]}" > "$log" 2>&1
