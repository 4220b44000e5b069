#!/bin/sh
cd "$(dirname "$0")"
out=../../build/tests/formal
mkdir -p "$out"
tasks="${*:-linestore_queue:prove linestore_queue:reach linestore_queue:gaps old_fifo_push:prove old_fifo_push:unqualified
  store_gate:prove store_gate:reach store_gate:unloaded store_gate:shift store_gate:undefined
  map_addr:prove map_addr:reach map_addr:unqualified}"
failed=0

for item in $tasks; do
  proof=${item%%:*}
  task=${item#*:}
  rm -rf "$out/${proof}_$task"
  if sby -f "$proof.sby" -d "$out/${proof}_$task" "$task" > "$out/${proof}_$task.log" 2>&1; then
    echo "PASS  $proof $task"
  else
    echo "FAIL  $proof $task: $(grep -h 'DONE' "$out/${proof}_$task.log" | tail -1)"
    failed=1
  fi
done

exit $failed
