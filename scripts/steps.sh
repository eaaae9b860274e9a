# One step: its command, a log of its own in $steps_dir, and a line in the summary.
step() {
  local name=$1
  shift
  local log=$steps_dir/$name.log
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    outcome=pass
  else
    outcome=FAIL
    failed=1
  fi
  printf '%-28s %-5s %5d s  %s\n' "$name" "$outcome" $(( $(date +%s) - start )) "$(tail -1 "$log" | cut -c1-90)" | tee -a "$steps_dir/summary.txt"
}

# A sign-off run passes only on SIGNOFF PASS.
signoff_level() {
  local level=$1 out=$2
  shift 2
  local verdict=$steps_dir/verdict_$(basename "$out").txt
  signoff run "signoff/$level.toml" -j "$SIGNOFF_CORES" --out "$out" "$@" | tee "$verdict"
  tail -1 "$verdict" | grep -q "^SIGNOFF PASS"
}
