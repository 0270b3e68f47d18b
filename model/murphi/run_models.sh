#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD_DIR:-$repo/build/model_checking}
threads=4
time_limit=300
breaks=false
only=""

while [ $# -gt 0 ]; do
  case $1 in
    --breaks) breaks=true ;;
    --only) only=$2; shift ;;
    --threads) threads=$2; shift ;;
    --time-limit) time_limit=$2; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc coreutils)" >&2
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# name, model, constant settings, expected outcome ("pass" or a message the
# counterexample must contain)
checks=(
  "pipeline_2bank_w2|posterior_pipeline.m||pass"
  "pipeline_4bank_w2|posterior_pipeline.m|BANKS=4|pass"
  "pipeline_2bank_w1|posterior_pipeline.m|WINDOWS=1 COLUMNS=6 SCOREBOARD_SIZE=5|pass"
  "pipeline_2bank_w1_latency3|posterior_pipeline.m|WINDOWS=1 COLUMNS=5 LOOP_LATENCY=3|pass"
  "messages_2bank|bank_messages.m||pass"
  "messages_4bank|bank_messages.m|BANKS=4|pass"
)
if $breaks; then
  checks=(
    "break_pipeline_inflight|posterior_pipeline.m|BREAK_INFLIGHT_STALL=true|read returns the latest value of its window"
    "break_pipeline_collision_stall|posterior_pipeline.m|BREAK_COLLISION_STALL=true|a colliding write-back finds a free collision register"
    "break_pipeline_bubbles|posterior_pipeline.m|WINDOWS=1 COLUMNS=6 SCOREBOARD_SIZE=5 BREAK_BUBBLES=true|one row-window at a time in phase 2"
    "break_pipeline_invalidate|posterior_pipeline.m|WINDOWS=1 COLUMNS=5 LOOP_LATENCY=3 BREAK_INVALIDATE=true|invariant \"latest written value visible\" failed"
    "break_pipeline_scoreboard|posterior_pipeline.m|SCOREBOARD_SIZE=2|deadlock"
    "break_messages_invalidate|bank_messages.m|BREAK_INVALIDATE=true|invariant \"latest written value visible\" failed"
    "break_messages_early_retire|bank_messages.m|BREAK_EARLY_RETIRE=true|write-back of a window not in flight"
    "break_messages_late_select|bank_messages.m|BREAK_LATE_SELECT=true|read returns the latest value of its window"
  )
fi

# counterexamples in full, with the columns unpermuted, and from a single
# thread so that each run finds the same shortest trace
trace_options=""
if $breaks; then
  trace_options="--symmetry-reduction off --counterexample-trace full"
  threads=1
fi

failures=0
ran=0
summary=$out/summary$($breaks && echo _breaks).txt
printf "%-32s %10s %12s %8s %8s  %s\n" check states rules search wall result > "$summary"

for check in "${checks[@]}"; do
  IFS='|' read -r name model settings expect <<< "$check"
  if [ -n "$only" ] && [ "$only" != "$name" ]; then continue; fi
  ran=$((ran + 1))
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  source=$dir/${model%.m}.m
  log=$dir/verifier.log
  result=""

  # constants
  if [ ! -f "$here/$model" ]; then
    result="FAIL (missing $model)"
  else
    cp "$here/$model" "$source"
    for setting in $settings; do
      constant=${setting%%=*}
      value=${setting#*=}
      if [ "$(grep -c "^  $constant: .*;" "$source")" != 1 ]; then
        result="FAIL (constant $constant not found once)"
        break
      fi
      sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
    done
  fi

  # generate, compile, run
  if [ -z "$result" ]; then
    start=$(date +%s%N)
    if ! rumur --threads "$threads" --deadlock-detection stuttering --colour off $trace_options \
         --output "$dir/verifier.c" "$source" > "$dir/rumur.log" 2>&1; then
      result="FAIL (rumur, see $dir/rumur.log)"
    elif ! cc -O2 -mcx16 -o "$dir/verifier" "$dir/verifier.c" -lpthread > "$dir/cc.log" 2>&1; then
      result="FAIL (cc, see $dir/cc.log)"
    else
      timeout "$time_limit" "$dir/verifier" > "$log" 2>&1
      status=$?
      seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
      if [ $status = 124 ]; then
        result="FAIL (time-out after $time_limit s)"
      elif [ "$expect" = pass ]; then
        if [ $status = 0 ] && grep -q "No error found" "$log"; then
          result=pass
        else
          result="FAIL ($(grep -m1 -A2 'error trace for\|not hit' "$log" | tr -s '\t\n' '  '))"
        fi
      else
        if [ $status != 0 ] && grep -q "error trace for" "$log" && grep -qF "$expect" "$log"; then
          result="fails as expected: $expect"
        else
          result="FAIL (expected a counterexample with: $expect)"
        fi
      fi
    fi
  fi

  states=$(sed -n 's/^\t\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$log" 2>/dev/null | tail -1)
  rules=$(sed -n 's/^\t\([0-9]*\) states, \([0-9]*\) rules fired.*/\2/p' "$log" 2>/dev/null | tail -1)
  search=$(sed -n 's/^\t[0-9]* states, [0-9]* rules fired in \([0-9]*s\)\./\1/p' "$log" 2>/dev/null | tail -1)
  printf "%-32s %10s %12s %8s %8s  %s\n" "$name" "${states:--}" "${rules:--}" "${search:--}" "${seconds:--}s" "$result" \
    | tee -a "$summary"
  case $result in pass|fails*) ;; *) failures=$((failures + 1)) ;; esac
  unset seconds
done

if [ $ran = 0 ]; then
  echo "FAIL: no check named $only" >&2
  exit 1
fi
echo "summary in $summary"
[ $failures = 0 ]
