#!/bin/sh
# Break one rule in the copied RTL in folder $2.
set -e
case "$1" in
  same_flow_merge)
    # the dequeue ignores the enqueue of its own window
    sed -i 's/if (deq_takes_enq) begin/if (1'"'"'b0) begin/' "$2/dpe_queue_lists.sv"
    ;;
  writer_first)
    # the writer takes the bank from the reader
    sed -i 's/assign stage_written\[b\] = stage_valid\[b\] \&\& !reading\[b\];/assign stage_written[b] = stage_valid[b];/' "$2/dpe_queue_banks.sv"
    sed -i 's/assign address = reading\[b\] ? read_cell : stage_cell\[b\];/assign address = stage_valid[b] ? stage_cell[b] : read_cell;/' "$2/dpe_queue_banks.sv"
    sed -i 's/\.we(!reading\[b\]),/.we(stage_valid[b]),/' "$2/dpe_queue_banks.sv"
    ;;
  ready_waits_for_cell)
    # the writer waits for a free cell even inside one
    sed -i 's/enq_ready <= enable \&\& (cell_next_ready || !needs_cell_next);/enq_ready <= enable \&\& cell_next_ready;/' "$2/dpe_queue_write.sv"
    ;;
  enqueue_ignores_dequeue)
    # an enqueue reads the flow table under the window before's dequeue
    sed -i 's/assign enq_input = enq_takes_result ? result_state : table_data;/assign enq_input = table_data;/' "$2/dpe_queue_lists.sv"
    ;;
  successor_stale)
    # an enqueue no longer refreshes the successor register
    sed -i 's/successor <= enq_frame;/successor <= successor;/' "$2/dpe_queue_lists.sv"
    ;;
esac

# stop when the pattern no longer matches the RTL
root=$(dirname "$0")/../../..
changed=0
for file in "$2"/dpe_queue*.sv; do
  if ! cmp -s "$file" "$root/rtl/slice/$(basename "$file")"; then
    changed=1
  fi
done
if [ $changed = 0 ]; then
  echo "mutant $1 changed nothing"
  exit 1
fi
