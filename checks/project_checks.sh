#!/usr/bin/env bash
# Runs the project's checks of make signoff, given as name:target pairs, and reports each with its time.
# Checks run side by side, up to JOBS at once, except that the gate-level simulations and chain file checks, the
# bump checks, the view checks and the metal revision's checks each run one after another within their group,
# since they share build products and stage stamps.
# A failing check whose name is listed in signoff/pending is reported and passed over.
set -u
out=${PROJECT_CHECK_DIR:-build/project_checks}
jobs=${JOBS:-5}
make=${MAKE:-make}
rm -rf "$out"
mkdir -p "$out"

run_group() {
  local check name target start status
  for check in "$@"; do
    name=${check%%:*}
    target=${check#*:}
    start=$(date +%s)
    if $make --no-print-directory "$target" > "$out/$name.log" 2>&1; then
      status=pass
    else
      status=fail
    fi
    echo "$name $target $status $(( $(date +%s) - start ))" > "$out/$name.status"
  done
}
export -f run_group
export out make

declare -A groups
for check in "$@"; do
  target=${check#*:}
  case $target in
    netsim-*|check-chain-file*) group=netsim ;;
    check-bumps*) group=bumps ;;
    check-views*|views-ocv-gap*) group=views ;;
    rev2-*|slice-rev2-*|top-rev2-*|rev2_1-*|slice-rev2_1-*|top-rev2_1-*) group=metal ;;
    *) group=${check%%:*} ;;
  esac
  groups[$group]="${groups[$group]:-} $check"
done
for group in "${!groups[@]}"; do
  echo "${groups[$group]}"
done | xargs -P "$jobs" -I {} bash -c 'run_group {}'

failed=0
for check in "$@"; do
  name=${check%%:*}
  if [ ! -f "$out/$name.status" ]; then
    echo "== $name: FAIL, no result"
    failed=1
    continue
  fi
  read -r _ target status seconds < "$out/$name.status"
  if [ "$status" = pass ]; then
    echo "== $name: pass ($seconds s)"
  elif grep -q "^$name " signoff/pending; then
    echo "== $name: fails, listed in signoff/pending ($seconds s, $out/$name.log)"
  else
    echo "== $name: FAIL ($seconds s, $out/$name.log)"
    failed=1
  fi
done
exit $failed
