#!/usr/bin/env bash
# ============================================================================
# run_proofs.sh  Equivalence proofs of mutant survivors
# ============================================================================

# Each proof has a task that must pass, a task with the environment's rule
# taken out that must fail, and a cover that must be reached. Anything else,
# an undecided proof included, fails the script.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/proofs}
cpus=${PROOF_CPUS:-14}

status=0
run() {
  local proof=$1 task=$2 expect=$3
  local work=$build/$proof
  mkdir -p "$work"
  cp "$root/tests/proofs/$proof/"*.sby "$root/tests/proofs/$proof/"*.sv "$work/"
  sed -i "s#\.\./\.\./\.\./#$root/#" "$work/"*.sby
  local result
  result=$(cd "$work" && taskset -c "$cpus" sby -f ./*.sby "$task" 2>&1 | grep -E "DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)" | tail -n 1 | sed -E 's/.*DONE \(([A-Z]+).*/\1/')
  [ -n "$result" ] || result=NONE
  if [ "$result" = "$expect" ]; then
    echo "proof $proof $task: $result as expected"
  else
    echo "proof $proof $task: $result, expected $expect"
    status=1
  fi
}

# Top mutant survivor 9: rdata_load of the register block
run reg_block_rdata prove PASS
run reg_block_rdata free_responses FAIL
run reg_block_rdata cover PASS

# Top mutant survivor 31: the line count's bits that the selector reads
run line_count_bits prove PASS
run line_count_bits no_reset FAIL
run line_count_bits cover PASS

# Bank mutant survivor 91: the reset term of the order bound's clear
run order_bound_reset prove PASS
run order_bound_reset no_reset FAIL
run order_bound_reset cover PASS

exit $status
