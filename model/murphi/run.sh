#!/bin/bash
# Runs the ordering models. Every configuration must end as listed: "pass" or
# the error that its rule breaker is built to show. Exits non-zero otherwise.
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$repo/build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"

if ! command -v rumur > /dev/null; then
  echo "FAIL rumur not found (apt-get install rumur)"
  exit 1
fi

# name, model, expected result, constants
configs=(
  "release         fsed_release   pass                                RESETS=0"
  "release_reset   fsed_release   pass                                RESETS=1 ROGUE_LINES=0"
  "any_value       fsed_release   obeys_the_sender_rule_dropped       SENDER_RULE=1 RESETS=0 ROGUE_LINES=0"
  "own_window      fsed_release   obeys_the_sender_rule_dropped       SENDER_RULE=2 RESETS=0 ROGUE_LINES=0"
  "drop_counted    fsed_release   deadlock                            DROP_COUNTED=true APB_RESETS=false RESETS=0"
  "hold_second     fsed_release   deadlock                            HOLD_SECOND=true APB_RESETS=false RESETS=0 ROGUE_LINES=0"
  "credit_inactive fsed_release   deadlock                            CREDIT_WHILE_INACTIVE=true ROGUE_LINES=0 TABLE_WRITES=false"
  "pipeline        fsed_pipeline  pass                                RESETS=0"
  "pipeline_reset  fsed_pipeline  pass                                RESETS=1 ROGUE_LINES=0"
  "count_at_lane   fsed_pipeline  table_write_meets                   COUNT_AT_LANE=true RESETS=0 ROGUE_LINES=0"
)

failures=0
for entry in "${configs[@]}"; do
  read -r name model expect settings <<< "$entry"
  if [ -n "${MODEL_ONLY:-}" ] && [ "$name" != "$MODEL_ONLY" ]; then
    continue
  fi
  source="$out/$name.m"
  cp "$here/$model.m" "$source"
  for setting in $settings; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: " "$source"; then
      echo "FAIL $name: no constant $key in $model.m"
      failures=$((failures + 1))
      continue 2
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
  done

  if ! rumur --threads "$threads" --pack-state off "$source" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: does not build, see $out/$name.rumur.log and $out/$name.cc.log"
    failures=$((failures + 1))
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo "^[[:space:]]*[0-9]+ states" "$out/$name.log" | tail -1 | tr -dc 0-9)

  if [ "$status" -eq 124 ]; then
    result="timeout"
  elif grep -q "No error found" "$out/$name.log" && [ "$status" -eq 0 ]; then
    result="pass"
  elif grep -q "error trace for the error" "$out/$name.log"; then
    result=$(grep -m1 -A2 "error trace for the error" "$out/$name.log" | tail -1 \
             | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: /assertion: /')
  elif grep -q "not hit" "$out/$name.log"; then
    result="cover not hit: $(grep "not hit" "$out/$name.log" | sed 's/^[[:space:]]*cover //; s/ not hit//' | paste -sd, -)"
  else
    result="no result (exit $status)"
  fi

  wanted=${expect//_/ }
  if { [ "$expect" = pass ] && [ "$result" = pass ]; } \
     || { [ "$expect" != pass ] && [[ "$result" == *"$wanted"* ]]; }; then
    verdict=ok
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf '%-4s %-16s %-14s %10s states %5ss  %s\n' "$verdict" "$name" "$model" "${states:-?}" "$seconds" "$result"
  if [ "$result" != pass ]; then
    grep -E '^Rule ".*fired\.$' "$out/$name.log" | sed -e 's/^Rule "\([^"]*\)"\(.*\) fired\.$/    \1\2/'
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "$failures configuration(s) failed"
  exit 1
fi
echo "all configurations as expected"
