#!/usr/bin/env bash
# One step of the project's sign-off, and the summary of all steps

set -u

pending_file=${SIGNOFF_PENDING:-signoff/pending}

# Keys of the project's own open items: rows whose key has no colon
own_pending() {
  [ -f "${pending_file}" ] || return 0
  awk '!/^[[:space:]]*(#|$)/ && $1 !~ /:/ { print $1 }' "${pending_file}"
}

# Print every verdict in the order of the steps, then the totals
summary() {
  local folder=$1
  local passed=0
  local failed=0
  local file
  echo "=== sign-off summary"
  for file in "${folder}"/*.verdict; do
    [ -e "${file}" ] || continue
    local verdict
    verdict=$(head -n 1 "${file}")
    echo "  ${verdict}"
    case "${verdict}" in
      fail*) failed=$((failed + 1)) ;;
      *) passed=$((passed + 1)) ;;
    esac
  done
  if [ $((passed + failed)) -eq 0 ]; then
    echo "no step ran"
    failed=1
  fi
  echo "${passed} passed, ${failed} failed"
  [ "${failed}" -eq 0 ]
}

if [ "${1:-}" = "--summary" ]; then
  summary "$2"
  exit
fi

folder=$1
name=$2
shift 2
mkdir -p "${folder}"
index=$(printf '%02d' "$(find "${folder}" -name '*.verdict' | wc -l)")
log="${folder}/${index}_${name}.log"
verdict="${folder}/${index}_${name}.verdict"

# Run the step and keep its log
echo "=== ${name}: $*"
start=${SECONDS}
"$@" 2>&1 | tee "${log}"
status=${PIPESTATUS[0]}
took=$((SECONDS - start))

# Keys that the step judged; a step without check lines is judged under its own name
mapfile -t missed < <(sed -n 's/^check \([A-Za-z0-9_]*\) miss .*/\1/p' "${log}" | sort -u)
mapfile -t met < <(sed -n 's/^check \([A-Za-z0-9_]*\) pass .*/\1/p' "${log}" | sort -u)
if [ "${#missed[@]}" -eq 0 ] && [ "${#met[@]}" -eq 0 ]; then
  if [ "${status}" -eq 0 ]; then met=("${name}"); else missed=("${name}"); fi
fi
mapfile -t listed < <(own_pending)

is_listed() {
  local key
  for key in "${listed[@]}"; do
    [ "${key}" = "$1" ] && return 0
  done
  return 1
}

# A miss passes only under a pending row, and a row whose check passes must go
unexcused=()
excused=()
stale=()
for key in "${missed[@]}"; do
  if is_listed "${key}"; then excused+=("${key}"); else unexcused+=("${key}"); fi
done
for key in "${met[@]}"; do
  if is_listed "${key}"; then stale+=("${key}"); fi
done

if [ "${status}" -eq 0 ] && [ "${#missed[@]}" -gt 0 ]; then
  result="fail  ${name}: exit 0 with misses ${missed[*]}"
elif [ "${status}" -ne 0 ] && [ "${#missed[@]}" -eq 0 ]; then
  result="fail  ${name}: exit ${status} without a miss line"
elif [ "${#unexcused[@]}" -gt 0 ]; then
  result="fail  ${name}: missed ${unexcused[*]}"
elif [ "${#stale[@]}" -gt 0 ]; then
  result="fail  ${name}: ${stale[*]} passed but stands in ${pending_file}; remove the row"
elif [ "${#excused[@]}" -gt 0 ]; then
  result="pass  ${name}: pending ${excused[*]} (${pending_file})"
else
  result="pass  ${name}"
fi
echo "${result} (${took} s)" > "${verdict}"
echo "=== ${result} (${took} s)"
exit 0
