# Step runner shared by the CI and sign-off scripts

passed=0
failed=0
failed_steps=()

# Run one step into its own log and count it
step() {
  local name="$1"
  shift
  local log="$step_logs/$name.log"
  mkdir -p "$step_logs"
  echo "$step_prefix: step $name: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "$step_prefix: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "$step_prefix: step $name FAILED in $((SECONDS - start)) s; last lines of $log:"
  fi
  tail -n 12 "$log" | sed 's/^/    /'
}

# Print the closing count and fail if any step failed
finish() {
  echo "$step_prefix: failed steps: ${failed_steps[*]:-none}"
  echo "$step_prefix: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# Run a function that runs several steps, beside the next ones; wait_groups counts its steps
group_pids=()
group_names=()
background_group() {
  local name="$1"
  shift
  mkdir -p "$step_logs"
  rm -f "$step_logs/$name.counts"
  echo "$step_prefix: group $name started in the background: $*"
  (
    passed=0
    failed=0
    failed_steps=()
    "$@" > "$step_logs/$name.summary" 2>&1
    echo "$passed $failed ${failed_steps[*]}" > "$step_logs/$name.counts"
  ) &
  group_pids+=("$!")
  group_names+=("$name")
}

# Wait for the background groups, print their steps and add their counts; a group that left no count fails
wait_groups() {
  local index
  for index in "${!group_pids[@]}"; do
    local name="${group_names[$index]}"
    wait "${group_pids[$index]}"
    cat "$step_logs/$name.summary" 2>/dev/null
    local counts=()
    read -r -a counts 2>/dev/null < "$step_logs/$name.counts" || counts=()
    if [ "${#counts[@]}" -ge 2 ] && [[ "${counts[0]}" =~ ^[0-9]+$ ]] && [[ "${counts[1]}" =~ ^[0-9]+$ ]]; then
      passed=$((passed + counts[0]))
      failed=$((failed + counts[1]))
      failed_steps+=("${counts[@]:2}")
    else
      echo "$step_prefix: group $name left no count"
      failed=$((failed + 1))
      failed_steps+=("$name")
    fi
  done
  group_pids=()
  group_names=()
}

# Run one step beside the next ones; wait_steps counts it
background_step() {
  background_group "$1" step "$@"
}

wait_steps() {
  wait_groups
}
