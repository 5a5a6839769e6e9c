#!/usr/bin/env bash
# Runs eqcheck on one netlist copy under EQ_DIR/in: tools/eqcheck.sh NAME equal|different
set -euo pipefail

name=$1
expect=$2
: "${EQ_EXE:=eqcheck}"
for variable in EQ_DIR EQ_TOP EQ_LIBERTY EQ_CLOCKS EQ_HELD EQ_STAGES EQ_BUDGET_S EQ_THREADS; do
  if [[ -z ${!variable:-} ]]; then
    echo "eqcheck.sh: $variable is not set" >&2
    exit 1
  fi
done
case $expect in
  equal|different) ;;
  *) echo "eqcheck.sh: expect equal or different, not '$expect'" >&2; exit 1 ;;
esac

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one level below.
work=$(cd "$EQ_DIR" && pwd -P)
for input in "$work/in/reference.v" "$work/in/reference.v.boxes" "$work/in/$name.v" "$EQ_STAGES/hints.lec"; do
  if [[ ! -s $input ]]; then
    echo "eqcheck.sh: missing input $input" >&2
    exit 1
  fi
done

# Synthesis stages as hints
# Hard links, since the check takes no symbolic link and the copy is large.
rm -rf "$work/in/stages"
cp -al "$EQ_STAGES" "$work/in/stages" 2>/dev/null || cp -a "$EQ_STAGES" "$work/in/stages"

quote_list() {
  local item out=()
  for item in "$@"; do
    out+=("'$item'")
  done
  local IFS=,
  echo "${out[*]}"
}

constants=()
for pair in $EQ_HELD; do
  constants+=("${pair%%=*}: ${pair#*=}")
done

job=$work/$name.yaml
sed -e "s|@NETLIST@|$name|g" \
    -e "s|@TOP@|$EQ_TOP|g" \
    -e "s|@LIBERTY@|$(quote_list $EQ_LIBERTY)|" \
    -e "s|@CLOCKS@|$(quote_list $EQ_CLOCKS)|" \
    -e "s|@CONSTANTS@|$(IFS=,; echo "${constants[*]}")|" \
    -e "s|@BUDGET@|$EQ_BUDGET_S|" \
    -e "s|@THREADS@|$EQ_THREADS|" \
    "$(dirname "$0")/eqcheck_job.yaml" > "$job"
if grep -q @ "$job"; then
  echo "eqcheck.sh: $job has unfilled fields" >&2
  exit 1
fi

# Check
# The outer time-out only catches a run that ignores its own budget.
rm -f "$work/$name.json" "$work/$name.log"
start=$(date +%s)
set +e
(cd "$work" && timeout $((EQ_BUDGET_S + 300)) "$EQ_EXE" --config "$name.yaml" > "$name.out" 2>&1)
status=$?
set -e
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/$name.out" | tail -n 1 || true)
echo "eqcheck $name: exit $status after $seconds s at $EQ_THREADS threads"
echo "  ${verdict:-no verdict line in $work/$name.out}"

# Only exit 0 proves the netlist equal. The bad copy must be found different
# (exit 1), since a run without an answer (exit 2) shows nothing.
if [[ $expect == equal ]]; then
  [[ $status -eq 0 ]] && exit 0
  echo "eqcheck $name: not proved equal" >&2
else
  [[ $status -eq 1 ]] && exit 0
  echo "eqcheck $name: a difference was expected and none was found" >&2
fi
exit 1
