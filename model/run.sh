#!/bin/bash
# usage: model/run.sh [name ...]   (default: every model and every known counterexample)
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=2
mkdir -p "$build"

# name, source, switch settings, expected result (pass, or the property that must fail)
cases="
messages            messages        -                                           pass
messages_prefetch   messages        CHECK_PREFETCH_DATA=true                    prefetch_data_current
messages_eco        messages        CHECK_PREFETCH_DATA=true,DROP_LATE_PREFETCH=true pass
messages_spine      messages        SPINE_IN_ORDER=false                        demand_data_current
messages_a1         messages        CHECK_PREFETCH_DATA=true,DROP_LATE_PREFETCH=true,STEPPING_A1=true,CHECK_PREFETCH_OFF=true,ENABLE_WRITES=1,CHECK_LIVENESS=false pass
messages_a1_writes  messages        CHECK_PREFETCH_DATA=true,DROP_LATE_PREFETCH=true,STEPPING_A1=true,CHECK_PREFETCH_OFF=true,ENABLE_WRITES=2,COMMANDS=0 pass
messages_a1_gate    messages        CHECK_PREFETCH_DATA=true,DROP_LATE_PREFETCH=true,CHECK_PREFETCH_OFF=true,ENABLE_WRITES=1 prefetch_install_follows_ctl_prefetch_at_entry
messages_a1_turn    messages        CHECK_PREFETCH_DATA=true,DROP_LATE_PREFETCH=true,STEPPING_A1=true,GATE_AT_ENTRY=false,CHECK_PREFETCH_OFF=true,ENABLE_WRITES=2,COMMANDS=0 prefetch_install_follows_ctl_prefetch_at_entry
messages_discard    messages        DISCARD_BY_COUNT=false                      demand_data_current
pipeline            slice_pipeline  -                                           pass
pipeline_prefetch   slice_pipeline  CHECK_PREFETCH_DATA=true                    prefetch_fill_installed_after_inv_ack
pipeline_eco        slice_pipeline  CHECK_PREFETCH_DATA=true,DROP_LATE_PREFETCH=true pass
pipeline_match      slice_pipeline  FILL_CLEARS_MATCH=false                     output_translated_under_another_entry
pipeline_ready      slice_pipeline  READY_COUNTS_QUEUES=false                   stream_accepted_past_its_depth
pipeline_errors     slice_pipeline  WALK_ERRORS=true,PREFETCH_ENABLE=false      pass
pipeline_fault      slice_pipeline  WALK_ERRORS=true,PREFETCH_ENABLE=false,FAULT_EPOCH_AT_FILL=false fault_output_after_inv_ack_decided_before_the_clearing_edge
"

selected=" ${*:-} "
failures=0

while read -r name source switches expected; do
  [ -z "$name" ] && continue
  if [ "$selected" != "  " ] && [[ "$selected" != *" $name "* ]]; then
    continue
  fi

  model=$build/$name.m
  cp "$here/$source.m" "$model"
  if [ "$switches" != "-" ]; then
    for setting in ${switches//,/ }; do
      sed -i "s/^\(  ${setting%%=*}: \).*;/\1${setting#*=};/" "$model"
      grep -q "^  ${setting%%=*}: ${setting#*=};" "$model" || { echo "$name: no switch ${setting%%=*}"; failures=$((failures + 1)); continue 2; }
    done
  fi

  log=$build/$name.log
  if ! rumur --threads $threads --deadlock-detection stuck --pack-state off --set-capacity 2000000000 \
         "$model" -o "$build/$name.c" > "$log" 2>&1 \
     || ! cc -std=c11 -O2 -mcx16 "$build/$name.c" -o "$build/$name" -lpthread >> "$log" 2>&1; then
    echo "$name: FAIL (does not build, see $log)"
    failures=$((failures + 1))
    continue
  fi

  start=$(date +%s)
  timeout $limit "$build/$name" >> "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | awk '{print $1}' | tail -1)
  failed=$(grep -A2 'error trace for' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
  failed_key=$(echo "$failed" | tr 'A-Z' 'a-z' | sed 's/[^a-z0-9]\{1,\}/_/g')

  if [ $status -eq 124 ]; then
    result="FAIL (time limit of $limit s)"
  elif [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      result=pass
    else
      result="FAIL ($failed)"
    fi
  elif [ $status -ne 0 ] && [[ "$failed_key" == *"$expected"* ]]; then
    result="pass (known counterexample: $failed)"
  else
    result="FAIL (expected $expected, got ${failed:-no error})"
  fi

  case $result in FAIL*) failures=$((failures + 1)) ;; esac
  printf '%-18s %-10s %6s s  %s\n' "$name" "${states:-?} states" "$seconds" "$result"
done <<< "$cases"

if [ $failures -ne 0 ]; then
  echo "$failures model run(s) failed"
  exit 1
fi
