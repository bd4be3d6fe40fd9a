#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : proofs behind the mutant survivors of the mutant record
# ----------------------------------------------------------------------------

out=${1:-build/formal}
status=0
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Paths in the .sby files are taken from this folder
cd "$(dirname "$0")"
for proof in store_return_kind row_pair store_flush_overlap store_prefetch_cut; do
  if ! tasks=$(sby --dumptasks "$proof.sby"); then
    echo "$proof: task list unreadable"
    status=1
    continue
  fi

  # A file without tasks runs as one proof
  for task in ${tasks:-none}; do
    if [ "$task" = none ]; then
      name=$proof
      task=
    else
      name=${proof}_$task
    fi
    rm -f "$out/$name.log"
    sby -f -d "$out/$name" "$proof.sby" $task > "$out/$name.log" 2>&1

    # Only a closing PASS counts, so UNKNOWN, FAIL, ERROR and a lost log fail
    if [ -f "$out/$name.log" ] && tail -n 1 "$out/$name.log" | grep -q "DONE (PASS"; then
      echo "$name: proved"
    else
      echo "$name: not proved, see $out/$name.log"
      status=1
    fi
  done
done
exit $status
