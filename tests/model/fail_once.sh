#!/usr/bin/env bash
# Reference model test sensitivity
set -u

MODEL_BUILD=${MODEL_BUILD:-build/model}
runner=$MODEL_BUILD/test_model
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
caught=0
missed=0

if [ ! -x "$runner" ]; then
  echo "missing $runner, build it with make model-test"
  echo "0 passed, 1 failed"
  exit 1
fi

# Give "faults" as the argument to plant the model faults alone, without the case-file part.
if [ "${1:-}" != faults ]; then
  # corrupt one expected value at a time
  for case_file in tests/cases/model/*.case; do
    name=$(basename "$case_file")
    for line in $(grep -n '^expect_' "$case_file" | cut -d: -f1); do
      rm -rf "$work/cases"
      cp -r tests/cases/model "$work/cases"
      # A delivery name is replaced by another one, any other value has its last digit stepped.
      awk -v target="$line" 'NR == target {
          token = $NF
          if (token == "fcs_error") $NF = "oversize"
          else if (token == "oversize") $NF = "too_long"
          else if (token == "too_long") $NF = "fcs_error"
          else {
            digit = index("0123456789abcdef", tolower(substr(token, length(token), 1)))
            $NF = substr(token, 1, length(token) - 1) substr("123456789abcdef0", digit, 1)
          }
        } { print }' "$case_file" > "$work/cases/$name"

      "$runner" "$work/cases" > "$work/log"
      failures=$(grep -c '^FAIL' "$work/log")
      if [ "$failures" -eq 1 ] && grep -q "^FAIL  $name:$line " "$work/log"; then
        caught=$((caught + 1))
        echo "caught  $name:$line"
      else
        missed=$((missed + 1))
        echo "MISSED  $name:$line ($failures failures)"
      fi
    done
  done

  # change one byte of a generated case file, which its generator must see
  rm -rf "$work/cases"
  cp -r tests/cases/model "$work/cases"
  sed -i '0,/^expect_frame/s/^expect_frame 02/expect_frame 03/' "$work/cases/vxlan_ipv4.case"
  if python3 tests/cases/model/vxlan_cases.py --check "$work/cases" > "$work/log"; then
    missed=$((missed + 1))
    echo "MISSED  edited vxlan_ipv4.case"
  else
    caught=$((caught + 1))
    echo "caught  edited vxlan_ipv4.case by vxlan_cases.py --check"
  fi

  rm -rf "$work/cases"
  cp -r tests/cases/model "$work/cases"
  sed -i '0,/^expect_packet 0x92/s/^expect_packet 0x92/expect_packet 0x93/' "$work/cases/jumbo_receive.case"
  if python3 tests/cases/model/jumbo_cases.py --check "$work/cases" > "$work/log"; then
    missed=$((missed + 1))
    echo "MISSED  edited jumbo_receive.case"
  else
    caught=$((caught + 1))
    echo "caught  edited jumbo_receive.case by jumbo_cases.py --check"
  fi
fi

# plant faults in copies of the model, one name and one sed expression each
names=(
  "PSH kept on every segment"
  "fragment sum not checked exactly"
  "header length plus MSS limit one byte high"
  "fragment length 0 not read as 65,536"
  "short frame not padded"
  "identification not stepped"
  "outer identification not stepped"
  "outer checksum summed over the template's checksum"
  "UDP length from the wrong base"
  "UDP checksum copied"
  "MSS of 50 or less gives an inner MSS of 1"
  "shipping image encapsulates"
  "shipping image ignores reserved bits"
  "shipping image ignores bit 10"
  "upgrade ignores reserved bits"
  "bits 31:30 not reserved"
  "bit 10 with bit 9 accepted"
  "outer flags and offset copied"
  "jumbo template limit one byte high"
  "jumbo image keeps the 2,044-byte template limit"
  "untagged jumbo template limit of 9,018 bytes"
  "runt delivered"
  "jumbo receive limit one byte high"
  "oversize frame with a bad FCS counted as an FCS error"
  "packets split at 2,048 bytes"
  "more bit set on the last packet"
  "length bits 13:12 left out of the packet header"
  "jumbo image does not encapsulate"
  "jumbo image rejects bit 10"
  "UDP checksum of zero sent as zero"
  "bit 11 accepted before release 4.0"
  "release 4.0 does not read bit 11"
  "UDP flow sent with TCP fields"
  "smallest UDP header of 54 bytes"
  "UDP header needs 20 bytes"
  "UDP length without the UDP header"
  "UDP checksum field summed as copied"
  "UDP pseudo-header with protocol 6"
  "UDP checksum over the header alone"
  "release 4.0 keeps the 1,522-byte receive limit"
  "release 4.0 keeps the 2,044-byte template limit"
  "encapsulated UDP rejected"
  "IPv6 payload length counts the UDP header twice"
  "UDP header length only has to hold the UDP header"
)
mutants=(
  "s/if (!last) flags &= uint8_t(~(kPush | kFinish));/if (!last) flags \&= uint8_t(~kFinish);/"
  "s/return sum == descriptor.total_length;/return sum >= descriptor.total_length;/"
  "s/header_length + mss > template_limit(image, /header_length + mss > 1 + template_limit(image, /"
  "s/length == 0 ? kMaximumSend : length/length/"
  "s/if (frame.size() < kMinimumFrame) frame.resize(kMinimumFrame, 0);//"
  "s/(descriptor.ip_id + k) \& 0xFFFF/descriptor.ip_id/"
  "s/put16(frame, kOuterIpStart + 4, (descriptor.ip_id + k) \& 0xFFFF);/put16(frame, kOuterIpStart + 4, descriptor.ip_id);/"
  "s/put16(frame, kOuterIpStart + 10, 0);//"
  "s/put16(frame, kOuterUdpStart + 4, 16 + inner_length);/put16(frame, kOuterUdpStart + 4, 8 + inner_length);/"
  "s/put16(frame, kOuterUdpStart + 6, 0);//"
  "s/return mss > kOuterLength ? mss - kOuterLength : 0;/return mss > kOuterLength ? mss - kOuterLength : 1;/"
  "s/return image != Image::Shipping \&\& /return /"
  "s/if (flow_template.words\[0\] & template_reserved_bits(image)) return false;/if (image == Image::Upgrade \&\& (flow_template.words[0] \& template_reserved_bits(image))) return false;/"
  "s/if (image == Image::Shipping) reserved |= kEncapsulateBit;//"
  "s/  return reserved;/  return image == Image::Upgrade ? 0u : reserved;/"
  "s/kReservedBits = 0xC000F000u;/kReservedBits = 0x0000F000u;/"
  "s/if (template_encapsulated(flow_template, image) \&\& (flow_template.words\[0\] \& kVlanBit)) return false;//"
  "s/put16(frame, kOuterIpStart + 6, 0x4000);//"
  "s/return vlan ? kJumboFrame : kJumboUntagged;/return vlan ? kJumboFrame + 1 : kJumboUntagged + 1;/"
  "s/if (image < Image::Jumbo) return kMaximumFrame;/return kMaximumFrame;/"
  "s/return vlan ? kJumboFrame : kJumboUntagged;/return kJumboFrame;/"
  "s/if (!fcs_good || frame.size() < kRuntFrame) {/if (!fcs_good) {/"
  "s/image >= Image::Jumbo ? kJumboFrame : kMaximumReceive/image >= Image::Jumbo ? kJumboFrame + 1 : kMaximumReceive/"
  "s/if (frame.size() > receive_limit(image)) {/if (fcs_good \&\& frame.size() > receive_limit(image)) {/"
  "s/(length + kPacketFrameBytes - 1) \/ kPacketFrameBytes/(length + 2047) \/ 2048/;s/k \* kPacketFrameBytes/k * 2048/;s/std::min<size_t>(kPacketFrameBytes,/std::min<size_t>(2048,/"
  "s/bool more = k + 1 < count;/bool more = true;/"
  "s/uint64_t((length >> 12) \& 3) << 24 | //"
  "s/return image != Image::Shipping \&\& /return image == Image::Upgrade \&\& /"
  "s/if (image == Image::Shipping) reserved |= kEncapsulateBit;/if (image != Image::Upgrade) reserved |= kEncapsulateBit;/"
  "s/checksum == 0 ? 0xFFFF : checksum/checksum/"
  "s/if (image < Image::Udp) reserved |= kUdpBit;//"
  "s/return image >= Image::Udp \&\& (flow_template.words\[0\] \& kUdpBit);/return false;/"
  "s/const bool udp = template_udp(flow_template, image);/const bool udp = false;/"
  "s/kMinimumUdpHeader = 42;/kMinimumUdpHeader = 54;/"
  "s/return layout.l4_start + kUdpHeader == header_length;/return layout.l4_start + kTcpHeader <= header_length;/"
  "s/put16(frame, layout.l4_start + 4, l4_length);/put16(frame, layout.l4_start + 4, length);/"
  "s/put16(frame, layout.l4_start + 6, 0);//"
  "s/pseudo_header_sum(frame, layout.ip_start, ipv6, l4_length, 17)/pseudo_header_sum(frame, layout.ip_start, ipv6, l4_length, 6)/"
  "s/add_bytes(sum, frame, layout.l4_start, frame.size())));/add_bytes(sum, frame, layout.l4_start, header_length)));/"
  "s/image >= Image::Jumbo ? kJumboFrame : kMaximumReceive/image == Image::Jumbo ? kJumboFrame : kMaximumReceive/"
  "s/if (image < Image::Jumbo) return kMaximumFrame;/if (image != Image::Jumbo) return kMaximumFrame;/"
  "s/\& (flow_template.words\[0\] \& kVlanBit)) return false;/\& (flow_template.words[0] \& (kVlanBit | kUdpBit))) return false;/"
  "s/put16(frame, layout.ip_start + 4, l4_length);/put16(frame, layout.ip_start + 4, l4_header_length + l4_length);/"
  "s/return layout.l4_start + kUdpHeader == header_length;/return layout.l4_start + kUdpHeader <= header_length;/"
)
if [ "${#names[@]}" -ne "${#mutants[@]}" ]; then
  echo "fault names and expressions differ in count"
  echo "0 passed, 1 failed"
  exit 1
fi
for index in "${!mutants[@]}"; do
  mkdir -p "$work/mutant$index"
  cp model/*.h model/*.cpp "$work/mutant$index/"
  sed -i "${mutants[$index]}" "$work/mutant$index/tso_model.cpp"
  if cmp -s model/tso_model.cpp "$work/mutant$index/tso_model.cpp"; then
    missed=$((missed + 1))
    echo "MISSED  mutant $index (${names[$index]}) did not apply"
    continue
  fi

  if ! g++ -std=c++17 -O2 -I"$work/mutant$index" tests/model/test_model.cpp "$work/mutant$index/tso_model.cpp" \
       "$work/mutant$index/tso_case.cpp" -o "$work/mutant$index/test_model"; then
    missed=$((missed + 1))
    echo "MISSED  mutant $index (${names[$index]}) does not build"
    continue
  fi

  "$work/mutant$index/test_model" tests/cases/model > "$work/log"
  failures=$(grep '^FAIL' "$work/log" | cut -c7- | cut -d: -f1 | sort -u | tr '\n' ' ')
  if [ -n "$failures" ]; then
    caught=$((caught + 1))
    echo "caught  mutant $index (${names[$index]}) by $failures"
  else
    missed=$((missed + 1))
    echo "MISSED  mutant $index (${names[$index]})"
  fi
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
