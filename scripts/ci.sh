#!/bin/bash
# CI steps

cd "$(dirname "$0")/.."
logs=${BUILD:-build}/ci
mkdir -p "$logs"
threads=${THREADS:-8}
passed=0
failed=0
skipped=0
failures=()

# A step that fails is a listed miss, and counts as skipped, only when
# signoff/pending has a row for it whose bound its figures keep to
listed() {
  grep -qE "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# Run one step, keep its log, and count it. Returns the step's verdict.
step() {
  local name=$1
  shift
  echo "ci: $name started $(date +%T)"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed $(date +%T)"
    return 0
  fi
  echo "ci: $name FAILED $(date +%T), last lines of $logs/$name.log:"
  tail -n 20 "$logs/$name.log" | sed 's/^/    /'
  if ! listed "$name"; then
    failed=$((failed + 1))
    failures+=("$name")
  elif NAME=$name LOG=$logs/$name.log tclsh scripts/listed_miss.tcl > "$logs/$name.bound.log" 2>&1; then
    skipped=$((skipped + 1))
    echo "ci: $name is a listed miss within its bound: $(grep -E "^$name[[:space:]]" signoff/pending | sed -E 's/^\S+\s+//')"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name is listed, but its figures are beyond its bound or cannot be read:"
    sed 's/^/    /' "$logs/$name.bound.log"
  fi
  return 1
}

# A step that cannot run fails. No stage has a figure that a bound can
# hold, so no stage is a listed miss, and neither is a step behind one.
not_run() {
  local name=$1 cause=$2
  failed=$((failed + 1))
  failures+=("$name")
  echo "ci: $name not run, behind ${cause:-a missing stage}"
}

# Print a step's figures, which its check writes on lines of its own name
figures() {
  local name=$1 pattern=$2
  grep -E "^$pattern: " "$logs/$name.log" | sed 's/^/    /'
}

step tools make tools_check
step test make -k test THREADS=$threads
step bench make bench
step mac-views make mac_views
step listed-miss-case make listed_miss_case

# Each level runs stage by stage as far as the flow goes. The top takes the
# partition's views from the last partition stage that was reached.
declare -A database=([place]=3_place [cts]=4_cts [route]=5_route [final]=6_final)
view_stage=""
partition_stopped=""
for block in txd_port zofingen_txd; do
  options=(B=$block THREADS=$threads)
  checks=(route-drc route-nets slack floorplan-check scan-check early equiv)
  if [ $block = txd_port ]; then
    checks+=(scan-check-case)
  fi
  if [ $block = zofingen_txd ]; then
    if [ -z "$view_stage" ]; then
      step "$block-synth" make "${options[@]}" synth
      for name in floorplan place cts route final "${checks[@]}"; do
        not_run "$block-$name" "$partition_stopped"
      done
      continue
    fi
    options+=(VIEW_STAGE=$view_stage)
    echo "ci: $block takes the partition's views from $view_stage"
  fi

  reached=""
  stopped=""
  for stage in synth floorplan place cts route final; do
    if [ -n "$stopped" ]; then
      not_run "$block-$stage" "$stopped"
      continue
    fi
    if step "$block-$stage" make "${options[@]}" $stage; then
      reached=$stage
    else
      stopped=$block-$stage
    fi
  done

  if [ $block = txd_port ]; then
    partition_stopped=$stopped
  fi
  last=${database[$reached]:-}
  if [ -z "$last" ]; then
    for name in "${checks[@]}"; do
      not_run "$block-$name" "$stopped"
    done
    continue
  fi
  if [ $block = txd_port ]; then
    view_stage=$last
  fi

  # router violations, open nets and final slack, as far as the flow got
  if [ "$reached" = route ] || [ "$reached" = final ]; then
    step "$block-route-drc" make "${options[@]}" route_drc
    figures "$block-route-drc" route_drc
    step "$block-route-nets" make "${options[@]}" route_nets
    figures "$block-route-nets" route_nets
  else
    not_run "$block-route-drc" "$stopped"
    not_run "$block-route-nets" "$stopped"
  fi
  if [ "$reached" = final ]; then
    step "$block-slack" make "${options[@]}" slack
    figures "$block-slack" final_slack
  else
    not_run "$block-slack" "$stopped"
  fi

  # floorplan, scan and constraints of the placed design
  step "$block-floorplan-check" make "${options[@]}" floorplan_check
  step "$block-scan-check" make "${options[@]}" scan_check
  if [ $block = txd_port ]; then
    step "$block-scan-check-case" make "${options[@]}" scan_check_case
  fi
  step "$block-early" make "${options[@]}" early

  # equivalence of the last netlist
  echo "ci: $block checks the netlist of $last"
  step "$block-equiv" make "${options[@]}" equiv EQ_STAGE=$last
done

if [ $failed -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed, $skipped skipped"
[ $failed -eq 0 ]
