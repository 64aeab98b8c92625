#!/bin/bash
# Equivalence of a netlist with the RTL
set -eo pipefail

work=$(realpath -m "$WORK_DIR")
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $LIB_FILES; do
  libs+=(--lib "$(realpath "$lib")")
done
boxes=()
for box in $BOXES; do
  boxes+=(--blackbox "$box")
done

# Take the scan outputs off both sides: the reference has no chains, and
# scan_en is held at 0 below.
remove=()
if [ "${SCAN:-0}" = 1 ]; then
  remove=(--remove-port scan_out)
fi

echo "equiv: reference of $TOP"
gatesyn ref --top "$TOP" "${libs[@]}" "${boxes[@]}" "${remove[@]}" \
  --threads "$THREADS" --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $RTL_FILES

echo "equiv: candidate $NETLIST"
if [ "${SCAN:-0}" = 1 ]; then
  python3 "$root/tools/drop_port.py" scan_out < "$NETLIST" > "$work/in/net.v"
else
  cp "$NETLIST" "$work/in/net.v"
fi
cp -r "$HINTS" "$work/in/hints"

# Where the RTL leaves a value open (a read past an end, an undriven bit),
# the reference holds x there, and any value of the netlist may stand.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equiv: the reference leaves values open at $(grep -cE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt") places:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/  /'
fi

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  printf "liberty_files: ["
  sep=""
  for lib in $LIB_FILES; do
    printf "%s'%s'" "$sep" "$(realpath "$lib")"
    sep=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  printf "clock: ["
  sep=""
  for clock in $CLOCKS; do
    printf "%s'%s'" "$sep" "$clock"
    sep=", "
  done
  echo "]"
  if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "$RESETS" ]; then
    printf "reset: {"
    sep=""
    for reset in $RESETS; do
      printf "%s%s: 0" "$sep" "$reset"
      sep=", "
    done
    echo "}"
    echo "reset_cycles: $RESET_CYCLES"
  fi
  if [ "${SCAN:-0}" = 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "hints: ['in/hints']"
  echo "budget_wall_s: $EQUIV_WALL"
  echo "threads: $THREADS"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

echo "equiv: running in $work"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equiv: $TOP equivalent" ;;
  1) echo "equiv: $TOP NOT equivalent" ;;
  2) echo "equiv: $TOP no answer, which fails the check" ;;
  *) echo "equiv: $TOP not checked, exit $status" ;;
esac
exit $status
