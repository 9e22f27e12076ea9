#!/bin/sh
# Murphi models of the session protocol and the context pipeline.
# Needs the Debian package rumur and a C compiler; installs nothing.
# usage: model/run.sh [work directory]

set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${1:-$(mktemp -d)}
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}
mkdir -p "$work"

if ! command -v rumur > /dev/null; then
  echo "model: rumur not found, install the Debian package rumur"
  exit 1
fi

status=0

# build one verifier and run it under the time limit
check() {
  name=$1
  source=$2
  expect=$3
  rumur --threads "$threads" --deadlock-detection stuck --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1 || {
    echo "$name: FAIL (rumur)"
    status=1
    return
  }
  cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || {
    echo "$name: FAIL (compile)"
    status=1
    return
  }
  start=$(date +%s)
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$work/$name.log" | awk '{print $1}')
  if [ "$code" -eq 124 ]; then
    echo "$name: FAIL (time-out after $seconds s)"
    status=1
  elif [ "$expect" = pass ]; then
    if [ "$code" -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
      echo "$name: pass, $states states in $seconds s"
    else
      echo "$name: FAIL, $(grep -m1 -E 'failed|[Ee]rror:' "$work/$name.log")"
      status=1
    fi
  else
    if grep -q "$expect" "$work/$name.log"; then
      echo "$name: counterexample as expected ($expect), $states states in $seconds s"
    else
      echo "$name: FAIL, expected the counterexample '$expect'"
      status=1
    fi
  fi
}

# run an edited copy of a model
variant() {
  name=$1
  model=$2
  edit=$3
  expect=$4
  sed "$edit" "$here/$model.m" > "$work/$name.m"
  if cmp -s "$here/$model.m" "$work/$name.m"; then
    echo "$name: FAIL, edit '$edit' changed nothing"
    status=1
    return
  fi
  check "$name" "$work/$name.m" "$expect"
}

check session_protocol "$here/session_protocol.m" pass
check context_pipeline "$here/context_pipeline.m" pass
variant context_pipeline_depth2 context_pipeline \
  's/WINDOW_DEPTH: 3;/WINDOW_DEPTH: 2;/' \
  pass
# clears from the APB core through HD's operation register, at depth 2 for the time limit
core='s/WINDOW_DEPTH: 3;/WINDOW_DEPTH: 2;/; s/CORE_OPERATIONS: false;/CORE_OPERATIONS: true;/'
variant context_pipeline_core context_pipeline "$core" pass

# each rule turned off must give its counterexample
variant separate_framing_report session_protocol \
  's/REPORT_IN_COMPLETED_MESSAGE: true;/REPORT_IN_COMPLETED_MESSAGE: false;/' \
  "second output in one beat"
variant older_entry_kept context_pipeline \
  's/REUSE_SESSION_ENTRY: true;/REUSE_SESSION_ENTRY: false;/' \
  "CS takes a stale window entry"
variant read_without_next_advance context_pipeline \
  's/READ_ADVANCE_CYCLES: 3;/READ_ADVANCE_CYCLES: 1;/' \
  "CS takes"
variant read_without_third_advance context_pipeline \
  's/READ_ADVANCE_CYCLES: 3;/READ_ADVANCE_CYCLES: 2;/' \
  "CS takes SRAM data of another session"
variant awaited_entry_replaced context_pipeline \
  's/KEEP_AWAITED_ENTRIES: true;/KEEP_AWAITED_ENTRIES: false;/' \
  "CS takes stale SRAM data"
variant no_read_after_operation context_pipeline \
  's/READ_AFTER_OPERATION: true;/READ_AFTER_OPERATION: false;/' \
  "CS takes SRAM data of another session"
variant write_on_read_bank context_pipeline \
  's/WRITE_OFF_READ_BANK: true;/WRITE_OFF_READ_BANK: false;/' \
  "bank read and written in one cycle"
variant stall_on_dirty_entries context_pipeline \
  's/RESERVE_ENTRIES: true;/RESERVE_ENTRIES: false;/; s/WINDOW_DEPTH: 3;/WINDOW_DEPTH: 2;/' \
  "no clean window entry for the aligner result"
variant valid_taken_again context_pipeline \
  "$core; s/IGNORE_VALID_WHEN_TAKEN: true;/IGNORE_VALID_WHEN_TAKEN: false;/" \
  "HD's register holds the operation that the core presents or has just withdrawn"
variant withdraw_watched_one_cycle context_pipeline \
  "$core; s/WITHDRAW_WATCH_CYCLES: 2;/WITHDRAW_WATCH_CYCLES: 1;/" \
  "withdrawn operation dropped after it was issued"

echo "logs in $work"
exit $status
