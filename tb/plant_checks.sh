#!/bin/bash
# Runs each planted fault of tb/reset_checks.sv and tb/far_reset_monitor.svh on the ASIC view
# as last built and passes only if the run fails with the message of the check that the fault
# must trip, or, for a transfer planted at the bound of a bridge check, shows no message of
# the reset checks.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

# The runs stop at a time-out shortly after the point where the check must fire, because the
# script's own checks fail from there on and would wait out their polls.
# run_plant leaves the run's exit status in status, its output in log and the simulation's
# log in sim_log, which is removed first so that a run that never starts finds none.
run_plant() {
  local fault=$1 case_name=$2 limit_us=$3
  log=build/tb/asic/plant-$fault.txt
  sim_log=build/tb/asic/plant-$fault.log
  rm -f "$sim_log"
  tb/run.sh --view asic --no-build --run "plant-$fault" --data-limit 512 \
    "tests/cases/$case_name.traffic" +plant="$fault" +timeout_us="$limit_us" > "$log" 2>&1
  status=$?
}

plant() {
  local fault=$1 case_name=$2 limit_us=$3 message=$4
  local checker=${5:-"ERROR reset_checks:"}
  local log sim_log status
  run_plant "$fault" "$case_name" "$limit_us"
  if [ $status -ne 0 ] && grep -q "$checker .*$message" "$sim_log"; then
    echo "PASS plant $fault on $case_name: $(grep -m1 "$checker" "$sim_log")"
    passed=$((passed + 1))
  else
    echo "FAIL plant $fault on $case_name: exit $status, no '$message' from '$checker'"
    tail -5 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

plant tail_copy reset_rx 600 "tail copy of queue"
plant head_copy reset_rx 600 "head copy of queue .* is more than three cycles late"
plant far_reset model_reset_posted 600 "sees stg_far_reset"
plant far_post  plant_far_post 600 "posts a capsule that waited"
plant mac_fifo  reset_rx 300 "MAC FIFO 0 written while a side is in reset"
plant stg_ready model_reset_posted 300 "staging request of requester 5 accepted during a reset"
plant bridge    reset_usb 300 "bridge took a byte while its domain is in reset"
plant tx_pins   reset_tx 300 "transmit pins .* while the transmit domain is in reset"
plant first_late reset_tx 300 "first access after the transmit reset came"
plant first_frame reset_rx 300 "did not start in the first receive cycle"

# A transfer at the bound of a bridge check must not trip it: the run must show the planted
# transfer and no message of the reset checks, whatever else fails.
allowed() {
  local fault=$1 case_name=$2 limit_us=$3 marker=$4
  local log sim_log status
  run_plant "$fault" "$case_name" "$limit_us"
  if grep -q "reset_checks: planted transfer at $marker" "$sim_log" 2> /dev/null &&
     ! grep -q "ERROR reset_checks:" "$sim_log"; then
    echo "PASS plant $fault on $case_name: transfer at $marker taken without a reset check message (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL plant $fault on $case_name: exit $status, no planted transfer at $marker or a reset check message"
    grep -m3 "ERROR reset_checks:" "$sim_log" 2> /dev/null | sed 's/^/    /'
    tail -5 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

plant bridge_take_late       reset_core_bytes 300 "bridge took a byte at usb_clk edge 8 after host_rst_n fell"
plant bridge_send_late       reset_core_bytes 300 "bridge sent a byte at usb_clk edge 8 after host_rst_n fell"
plant bridge_fifo_write_late reset_core_bytes 300 "bridge receive FIFO written at usb_clk edge 5 after host_rst_n fell"
plant bridge_fifo_read_late  reset_core_bytes 300 "bridge transmit FIFO read at usb_clk edge 5 after host_rst_n fell"
plant host_link_read_late    reset_usb 300 "bridge receive FIFO read at core_clk edge 4 after usb_dom_rst_n fell"
plant host_link_write_late   reset_usb 300 "bridge transmit FIFO written at core_clk edge 4 after usb_dom_rst_n fell"
plant host_link_read_reset   reset_core_bytes 300 "bridge receive FIFO read while its side is in reset"
allowed bridge_take_last       reset_core_bytes 300 "usb_clk edge 7"
allowed bridge_fifo_write_last reset_core_bytes 300 "usb_clk edge 4"
allowed host_link_read_last    reset_usb 300 "core_clk edge 3"

monitor="far-side reset monitor: ERROR:"
plant far_late     reset_sdram 300 "stg_far_reset still low" "$monitor"
plant far_drop     reset_sdram 300 "stg_far_reset fell while the SDRAM domain is in reset" "$monitor"
plant far_spurious reset_sdram 300 "stg_far_reset rose although sdram_rst_n did not fall" "$monitor"
plant far_taken    reset_sdram 300 "staging request of requester 5 taken" "$monitor"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
