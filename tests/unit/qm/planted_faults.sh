#!/bin/sh
# Planted faults for the queue manager test
#
# Each fault is planted in a copy of rtl/qm and the unit test must fail on it.
# Usage: planted_faults.sh [build folder] [package file]

here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../../.." && pwd)
build=${1:-$repository/build/unit/qm}/faults
package=${2:-$repository/rtl/common/tso_pkg.sv}
caught=0
missed=0

plant() {
  name=$1 file=$2 original=$3 fault=$4
  echo "fault $name: $file"
  rm -rf "$build/$name"
  mkdir -p "$build/$name/rtl"
  cp "$repository"/rtl/qm/*.sv "$build/$name/rtl/"
  if ! python3 - "$build/$name/rtl/$file" "$original" "$fault" <<'PY'
import sys
path, original, fault = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, fault))
PY
  then
    echo "  line not found, counted as missed"
    missed=$((missed + 1))
    return
  fi
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module queue_manager_tb \
    --Mdir "$build/$name/obj" "$package" "$build/$name"/rtl/*.sv "$here/queue_manager_tb.sv" > "$build/$name/build.log" 2>&1
  "$build/$name/obj/Vqueue_manager_tb" > "$build/$name/test.log" 2>&1
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$build/$name/test.log")
  echo "  $summary"
  case "$summary" in
    *" 0 failed"|"") echo "  not caught"; missed=$((missed + 1)) ;;
    *) caught=$((caught + 1)) ;;
  esac
}

plant doorbell queue_descriptor_port.sv \
  "write_index == 5'd4 + {1'b0, building_count}" \
  "write_index == 5'd3 + {1'b0, building_count}"
plant resend queue_status_keeper.sv \
  "sent_pointer[p] <= (host_status_valid[p] && found[p]) ? match_next[p] : oldest[p];" \
  "sent_pointer[p] <= oldest[p];"
plant retire queue_posted_decoder.sv \
  "DECODE_BURST_ACK: if (sram_write_ack_pulse) state <= DECODE_HEADER;" \
  "DECODE_BURST_ACK: state <= DECODE_HEADER;"
plant packing queue_host_arbiter.sv \
  "request_take = request_count > 5'd8 ? 4'd8 : request_count[3:0];" \
  "request_take = request_count > 5'd9 ? 4'd9 : request_count[3:0];"
plant drain queue_host_arbiter.sv \
  "if (state == SEND_FRAME && !(word_taken && word_last)) state <= SEND_DRAIN;" \
  "if (state == SEND_FRAME && !(word_taken && word_last)) state <= SEND_IDLE;"
plant credit queue_host_arbiter.sv \
  "frame_ok   = candidate_valid && credit_free >= {7'd0, candidate_need};" \
  "frame_ok   = candidate_valid && credit_free >= {7'd0, candidate_need} - 9'd1;"
plant halves queue_posted_decoder.sv \
  "assign halves       = (first_word ? first_halves : 2'b11) & (posted_last ? last_halves : 2'b11);" \
  "assign halves       = (first_word ? first_halves : 2'b11);"
plant abort_order queue_descriptor_port.sv \
  "abort_valid = in_flight == 5'd0;" \
  "abort_valid = 1'b1;"
plant counter_pending queue_register_file.sv \
  "register_read_data <= read_base + {15'd0, read_amount};" \
  "register_read_data <= read_base;"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
