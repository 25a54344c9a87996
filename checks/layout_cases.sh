#!/usr/bin/env bash
# Bad inputs for flow/check_layout.tcl; every case must make the check fail
set -uo pipefail
cd "$(dirname "$0")/.."

base="${LAYOUT_CASES_BASE:-build/flow/final.odb}"
export CHECK_PARASITICS="${LAYOUT_CASES_PARASITICS:-extracted}"
unset CHECK_DB CHECK_LIMITS CHECK_SKIP_CLOCK CHECK_CORNER CHECK_SCRATCH CHECK_KEEP
openroad="${OPENROAD:-openroad}"
scratch="$(mktemp -d /tmp/layout_cases.XXXXXX)"
trap 'rm -rf "$scratch"' EXIT
logs=build/layout_cases
mkdir -p "$logs"
missed=0
cases=0

# Prints the item's failing line and its notes; false if it has none
failed() {
  awk -v item="$1" '
    /^(PASS|FAIL)  / { name = substr($0, 7, 24); sub(/ +$/, "", name); show = ($1 == "FAIL" && name == item) }
    !/^(PASS|FAIL)  / && !/^      / { show = 0 }
    show { print; found = 1 }
    END { exit !found }' "$2"
}

# Stages replace their databases, so the cases work on a copy.
if [[ -f "$base" ]]; then
  cp "$base" "$scratch/base.odb"
  base="$scratch/base.odb"
fi

# The unedited base, so that a case is seen to change the outcome
base_log="$logs/base.log"
CHECK_DB="$base" OPENROAD="$openroad" "$openroad" -threads 3 -no_init -exit flow/check_layout.tcl > "$base_log" 2>&1
echo "base $base ($CHECK_PARASITICS parasitics)"
grep -E '^(PASS|FAIL)  ' "$base_log" | sed 's/^/     /'

selected=(tests/cases/layout_*)
if [[ -n "${LAYOUT_CASES:-}" ]]; then
  selected=()
  for name in $LAYOUT_CASES; do selected+=("tests/cases/$name"); done
fi

for dir in "${selected[@]}"; do
  name="$(basename "$dir")"
  cases=$((cases + 1))
  if [[ ! -f "$dir/expect" ]]; then
    echo "MISS $name: no expect file"
    missed=$((missed + 1))
    continue
  fi
  start=$SECONDS
  log="$logs/$name.log"
  settings=()
  if [[ -f "$dir/env" ]]; then
    while read -r line; do
      [[ -z "$line" || "$line" == \#* ]] && continue
      settings+=("${line//@case@/$dir}")
    done < "$dir/env"
  fi

  # A case may name its own database, which is copied like the base.
  database="$base"
  if [[ -f "$dir/base" ]]; then
    database="$scratch/$name.base.odb"
    cp "$(cat "$dir/base")" "$database" || { echo "MISS $name: no $(cat "$dir/base")"; missed=$((missed + 1)); continue; }
  fi

  # The edit works on a copy of the database in a session of its own.
  if [[ -f "$dir/edit.tcl" ]]; then
    source_database="$database"
    database="$scratch/$name.odb"
    if ! CASE_IN="$source_database" CASE_OUT="$database" env "${settings[@]}" \
        "$openroad" -threads 3 -no_init -exit "$dir/edit.tcl" > "$logs/$name.edit.log" 2>&1 \
        || [[ ! -s "$database" ]]; then
      echo "MISS $name: the edit failed"
      tail -n 10 "$logs/$name.edit.log"
      missed=$((missed + 1))
      continue
    fi
  fi

  CHECK_DB="$database" OPENROAD="$openroad" env "${settings[@]}" \
    "$openroad" -threads 3 -no_init -exit flow/check_layout.tcl > "$log" 2>&1
  status=$?

  # The check must exit non-zero, give a failing verdict and fail every
  # item that the case names. An item marked "measured:" must fail on its
  # figure, not because it could not be measured, and must not fail on its
  # figure on the base.
  faults=()
  [[ $status -ne 0 ]] || faults+=("exit status 0")
  grep -q '^check_layout: FAIL' "$log" || faults+=("no failing verdict")
  while read -r line; do
    [[ -z "$line" ]] && continue
    item="${line#measured: }"
    if ! failed "$item" "$log" > /dev/null; then
      faults+=("'$item' did not fail")
    elif [[ "$line" != "$item" ]]; then
      if failed "$item" "$log" | head -n 1 | grep -q ' not measured '; then
        faults+=("'$item' was not measured")
      elif [[ ! -f "$dir/base" ]] && failed "$item" "$base_log" | head -n 1 | grep -qv ' not measured '; then
        faults+=("'$item' fails on the base as well")
      fi
    fi
  done < "$dir/expect"

  if [[ ${#faults[@]} -eq 0 ]]; then
    echo "ok   $name ($((SECONDS - start)) s)"
    while read -r line; do
      [[ -z "$line" ]] && continue
      failed "${line#measured: }" "$log" | sed 's/^/     /'
    done < "$dir/expect"
  else
    echo "MISS $name ($((SECONDS - start)) s): ${faults[*]}"
    tail -n 30 "$log"
    missed=$((missed + 1))
  fi
  rm -f "$scratch/$name".*odb
done

if [[ $cases -eq 0 ]]; then
  echo "layout cases: none found"
  exit 1
fi
if [[ $missed -ne 0 ]]; then
  echo "layout cases: $missed of $cases missed"
  exit 1
fi
echo "layout cases: all $cases failed the check as expected"
