#!/bin/bash
# Runs the project's own checks as make targets. A check passes, or fails
# with findings that are all listed in signoff/pending as TARGET.WORD (the
# first word after "fail:"), in which case it stays open. Anything else, a
# crash or an unlisted finding, fails. A listed row whose check ran and did
# not find it fails too, so that no stale row stays behind.
set -uo pipefail

pending=signoff/pending
logs=${CI_CHECK_LOGS:-build/ci_checks}
mkdir -p "$logs"
status=0

listed() {
  [[ -f $pending ]] && grep -q "^$1[[:space:]]" "$pending"
}

for target in "$@"; do
  log=$logs/$target.log
  if make --no-print-directory "$target" > "$log" 2>&1; then
    verdict=pass
    findings=""
  else
    verdict=fail
    findings=$(sed -n 's/^fail: \([A-Za-z_]*\).*/\1/p' "$log" | sort -u)
  fi
  cat "$log"

  if [[ $verdict == fail ]]; then
    if [[ -z $findings ]]; then
      echo "ci: $target failed without a finding"
      status=1
      continue
    fi
    for word in $findings; do
      if listed "$target.$word"; then
        echo "ci: $target.$word is open, listed in $pending"
      else
        echo "ci: $target.$word fails and is not listed"
        status=1
      fi
    done
  fi

  if [[ -f $pending ]]; then
    for key in $(awk -v prefix="$target." 'index($1, prefix) == 1 { print $1 }' "$pending"); do
      if ! grep -qx "${key#"$target."}" <<< "${findings:-}"; then
        echo "ci: $key is listed in $pending but $target does not find it"
        status=1
      fi
    done
  fi
done

exit $status
