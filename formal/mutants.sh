#!/usr/bin/env bash
# Mutant survivor proofs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/formal}/mutants
cd "$root"

for tool in sby yosys yosys-smtbmc yosys-abc z3 python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$out"

# Write the mutated copies and the broken copies that each check must reject
echo "writing the mutated and broken copies to $out"
python3 - "$out" <<'PYTHON'
import sys

out = sys.argv[1]


def copy(source, name, module, old, new):
    text = open(source).read()
    if text.count(old) != 1:
        sys.exit(f"FAIL: {old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
    if module:
        text = text.replace(f"module {module}\n", f"module {module}_mutant\n", 1)
    open(f"{out}/{name}", "w").write(text)


# Invert bit 0 of the access_lane hold mux, and for the broken copy invert it at the load only
held_lane = ("    if (access_issue) begin\n"
             "      access_lane <= access_pending_address[9:7];\n"
             "    end\n")
copy("rtl/error_mapper.sv", "error_mapper_mutant.sv", "error_mapper", held_lane,
     "    access_lane <= (access_issue ? access_pending_address[9:7] : access_lane) ^ 3'b001;\n")
copy("rtl/error_mapper.sv", "error_mapper_broken.sv", "error_mapper", held_lane,
     held_lane.replace("[9:7];", "[9:7] ^ 3'b001;"))

# Reset bundle_toggle to 1, and for the broken copy flip it in every reset cycle
toggle_reset = "      bundle_toggle <= 1'b0;\n"
copy("rtl/event_builder.sv", "event_builder_mutant.sv", "event_builder", toggle_reset,
     "      bundle_toggle <= 1'b1;\n")
copy("rtl/event_builder.sv", "event_builder_broken.sv", "event_builder", toggle_reset,
     "      bundle_toggle <= !bundle_toggle;\n")

# Take rst_log one clk_flit edge late
copy("rtl/clock_reset.sv", "clock_reset_broken.sv", None, "    rst_log <= rst_lane;\n",
     "    rst_log <= rst_flit;\n")

# Hold bit 28 of MAP_DATA_HI at 0
block_end = ("        default: begin\n"
             "          if (!request_sync) begin\n"
             "            state <= IDLE;\n"
             "            acknowledge <= 1'b0;\n"
             "          end\n"
             "        end\n"
             "      endcase\n"
             "    end\n")
copy("rtl/register_bank.sv", "register_bank_mutant.sv", None, block_end,
     block_end + "    map_data_high[28] <= 1'b0;\n")
PYTHON

for job in access_lane bundle_toggle map_data_high; do
  sed -e "s#^copies/#$out/#" -e "s#^rtl/#$root/rtl/#" -e "s#^formal/#$root/formal/#" \
      "formal/$job.sby" > "$out/$job.sby"
done

# Run one task and hold it to the expected end
# A task expected to fail must fail on the named assertion of the named file.
failed=0
run() {
  local job=$1 task=$2 expect=$3 file=${4:-} pattern=${5:-}
  local log="$out/${job}_$task.out"
  local status=0
  local line
  echo "running $job $task (expected: $expect)"
  sby -f --prefix "$out/$job" "$out/$job.sby" "$task" > "$log" 2>&1 || status=$?
  grep -E "summary: (engine|successful|  failed|  reached)|DONE" "$log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] //' || true
  if [ "$expect" = PASS ]; then
    if [ "$status" -ne 0 ] || ! grep -q "DONE (PASS" "$log"; then
      echo "FAIL: $job $task did not pass (sby status $status)"
      failed=1
    fi
    return
  fi
  line=$(grep -n -F "$pattern" "formal/$file" | head -1 | cut -d: -f1)
  if [ "$status" -ne 2 ] || [ -z "$line" ] || ! grep -q "failed assertion .* at $file:$line\\." "$log"; then
    echo "FAIL: $job $task did not fail on '$pattern' (sby status $status)"
    failed=1
  fi
}

# Prove the access_lane mutant equivalent under the register bank
run access_lane prove PASS
run access_lane broken FAIL access_lane_miter.sv "assert (mutant_data == reference_data);"

# Prove the reset order, then the bundle_toggle mutant equivalent under it
run bundle_toggle order PASS
run bundle_toggle order_cover PASS
run bundle_toggle order_broken FAIL reset_order_proof.sv "assert (ordered);"
run bundle_toggle prove PASS
run bundle_toggle broken FAIL bundle_toggle_miter.sv "assert (new_bundle[0] == new_bundle[1]);"

# Check MAP_DATA_HI with any counter value, which the testbench cannot reach
run map_data_high prove PASS
run map_data_high mutant FAIL map_data_high_proof.sv "assert (acknowledge_read_data == high_answer);"

if [ "$failed" -ne 0 ]; then
  echo "FAIL: mutant survivor proofs"
  exit 1
fi
echo "PASS: access_lane and bundle_toggle mutants equivalent, MAP_DATA_HI proved, every broken copy rejected"
