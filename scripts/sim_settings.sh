# Sourced by the simulation scripts. Without SIM_RUN from make, the run
# script and its environment are read from the tool settings.
sim_settings() {
  local project=$1 settings
  if [ -z "${SIM_RUN:-}" ]; then
    settings=$(printf 'include %s\nsim-settings:\n\t@echo $(SIM_RUN) $(SIM_ENVIRONMENT)\n' "$project/tools/sim.mk" |
      make --no-print-directory -s -f - sim-settings) || fail "no simulator settings in $project/tools/sim.mk"
    read -r SIM_RUN sim_environment <<< "$settings"
  else
    sim_environment=""
  fi
  [ -x "$SIM_RUN" ] || fail "simulator run script $SIM_RUN not found"
}
